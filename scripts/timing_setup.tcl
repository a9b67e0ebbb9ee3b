# -----------------------------------------------------------------------------
# timing_setup.tcl
# One corner of a database or netlist for the checks
# -----------------------------------------------------------------------------

# The calling check sets check_name and check_script and defines check_rows,
# which prints the rows of one corner and returns the number that failed.

proc fail_now {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home    [environment FLOW_HOME /opt/orfs/flow]
set platform_dir $flow_home/platforms/asap7

# -----------------------------------------------------------------------------
# Parent: one child session for each corner
# -----------------------------------------------------------------------------

# Each corner gets its own session, because pin arrivals read by property are
# the worst over every corner that is loaded.
set corners    [environment CORNERS "slow fast"]
set time_limit [environment CHECK_TIMEOUT 1500]

if {[environment CHECK_CORNER] eq ""} {
  set failed 0
  set ran    0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set command [list timeout $time_limit openroad -no_init -no_splash -threads 2 -exit $check_script]
    set status [catch {exec {*}$command 2>@1} output options]
    regsub {\n?child process exited abnormally$} $output {} output
    set verdict [lindex [split [string trimright $output] "\n"] end]
    foreach line [split $output "\n"] {
      if {[regexp {^(ROW|NOTE|HEAD|error:) ?(.*)$} $line -> kind text]} {
        if {$kind eq "HEAD" && $ran > 0} {
          continue
        }
        puts [expr {$kind eq "error:" ? "$corner error: $text" : $text}]
      }
    }
    if {$status != 0 || $verdict ne "PASS"} {
      if {$verdict ne "FAIL"} {
        puts "$corner: session ended without a verdict (status $status, last line '$verdict')"
      }
      incr failed
    }
    incr ran
  }
  if {$ran == 0} {
    fail_now "no corner given"
  }
  puts ""
  puts [format "%-16s %d" corners_checked $ran]
  puts [format "%-16s %d" corners_failed $failed]
  puts [expr {$failed == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failed == 0 ? 0 : 1}]
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
suppress_message STA 1111
suppress_message STA 1212
suppress_message ODB 0227

switch -- $corner {
  slow    { set kit_corner SS }
  fast    { set kit_corner FF }
  default { fail_now "unknown corner $corner (slow or fast)" }
}

set libraries [environment LIBS_[string toupper $corner]]
if {$libraries eq ""} {
  set nldm $platform_dir/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    lappend libraries \
      $nldm/asap7sc7p5t_AO_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${flavor}_${kit_corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${flavor}_${kit_corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
  }
}
# The staging SRAM has a typical view only, which serves both corners
set level [environment LEVEL dce_port]
if {$level eq "dce_top"} {
  lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}
lappend libraries {*}[environment EXTRA_LIBS]

foreach library $libraries {
  if {![file readable $library]} {
    fail_now "cannot read Liberty $library"
  }
  read_liberty $library
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set database  [environment DB]
set netlists  [environment NETLIST]
set spef_list [environment SPEF]

if {$database ne ""} {
  if {![file readable $database]} {
    fail_now "cannot read database $database"
  }
  read_db $database
  set source_name [file tail $database]
} elseif {$netlists ne ""} {
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$level eq "dce_top"} {
    read_lef $lef_dir/fakeregfile_128x64.lef
  }
  foreach lef [environment EXTRA_LEFS] {
    read_lef $lef
  }
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      fail_now "cannot read netlist $netlist"
    }
    read_verilog $netlist
  }
  # Hierarchical, so that a partition's parasitics can be read under its
  # instance (read_spef -path)
  link_design -hier $level
  set source_name [join [lmap netlist $netlists {file tail $netlist}] " + "]
} else {
  fail_now "neither DB nor NETLIST is set"
}

# The tree builder names its buffers clkbuf_*. With a tree, the SDC is read
# as the flow reads it after clock tree synthesis, with propagated clocks.
set tree_cells 0
foreach cell [get_cells -hierarchical clkbuf_*] {
  incr tree_cells
}
set ::clock_tree_built [environment CLOCK_TREE [expr {$tree_cells > 0 || $spef_list ne ""}]]

# The flow's own SDC leaves scan_mode free, so that scan_clk would reach
# every register. The functional constraints of the level are read instead.
set sdc [environment SDC [file normalize [file dirname [info script]]/../flow/$level/func.sdc]]
if {![file readable $sdc]} {
  fail_now "cannot read constraints $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  fail_now "constraints [file tail $sdc]: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc unplaced_instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr count
    }
  }
  return $count
}

if {$spef_list ne ""} {
  foreach item $spef_list {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance spef_file]} {
      set path_option [list -path $instance]
    } else {
      set spef_file $item
      set path_option {}
    }
    if {![file readable $spef_file]} {
      fail_now "cannot read SPEF $spef_file"
    }
    read_spef {*}$path_option $spef_file
  }
  set parasitics "read from SPEF"
} elseif {$database ne "" && [routed_net_count] > 0} {
  set work [environment CHECK_WORK build/checks]
  file mkdir $work
  set spef_file $work/[file rootname [file tail $database]]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routing"
} elseif {$database ne "" && [unplaced_instance_count] == 0} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement (no routing, no SPEF)"
} else {
  fail_now "no parasitics: the design is neither routed nor placed and no SPEF is given"
}

puts "HEAD $check_name of $level, $source_name, constraints [file tail $sdc]"
puts "NOTE $corner: parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}]"

# -----------------------------------------------------------------------------
# Rows of the corner
# -----------------------------------------------------------------------------

if {[catch {check_rows} failed_rows]} {
  fail_now $failed_rows
}
puts [expr {$failed_rows == 0 ? "PASS" : "FAIL"}]
exit [expr {$failed_rows == 0 ? 0 : 1}]
