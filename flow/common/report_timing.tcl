# -----------------------------------------------------------------------------
# report_timing.tcl
# Setup and hold per clock and corner of one stage
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set corners $::env(CORNERS)
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed database is extracted once and the SPEF read for every corner,
# since one read without a corner leaves the fast corner's hold a few ps off.
if {$routed} {
  set spef_file $::env(REPORT_DIR)/[file rootname [file tail $::env(REPORT_DB)]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  set parasitics "global route"
} else {
  # Clock wires as the tree builder estimated them
  set_wire_rc -clock -layer M5
  set parasitics "placement"
}

proc annotate {} {
  global routed parasitics spef_file corners
  if {$routed} {
    foreach corner $corners {
      read_spef -corner $corner $spef_file
    }
  } elseif {$parasitics eq "global route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC places its port budgets at the mean register arrival, so the
# parasitics come first, and again after the SDC for its port loads.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
annotate
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
annotate

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/$::env(REPORT_NAME).rpt w]
set summary {}

proc path_levels {path_end} {
  set levels 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  return $levels
}

# Worst endpoint of each group, negative total and failing count
proc group_figures {path_ends} {
  set total 0.0
  set failing 0
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [sta::time_sta_ui [[lindex $path_ends 0] slack]] $total $failing]
}

set clock_names [lmap clock [all_clocks] {get_name $clock}]

puts $report "$::env(REPORT_NAME): [file tail $::env(REPORT_DB)], [file tail $::env(REPORT_SDC)], parasitics $parasitics"
puts $report ""

foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set path_ends [find_timing_paths -corner $corner -path_delay $side -sort_by_slack \
      -group_path_count 5000 -endpoint_path_count 1]

    set groups [dict create]
    foreach name $clock_names {
      dict set groups $name {}
    }
    dict set groups crossings {}
    foreach path_end $path_ends {
      if {[$path_end is_path_delay]} {
        dict lappend groups crossings $path_end
      } else {
        set clock [get_property $path_end endpoint_clock]
        if {$clock ne ""} {
          dict lappend groups [get_name $clock] $path_end
        }
      }
    }

    dict for {group members} $groups {
      if {$members eq {}} {
        continue
      }
      lassign [group_figures $members] worst total failing
      lappend summary [format "%-6s %-6s %-11s %9.1f %11.1f %7d" \
        $corner $check $group $worst $total $failing]

      puts $report "$corner $check, $group: worst [format %.1f $worst] ps, [llength $members] endpoints, $failing failing"
      foreach path_end [lrange $members 0 4] {
        puts $report [format "  %8.1f  %2d levels  %s -> %s" [sta::time_sta_ui [$path_end slack]] [path_levels $path_end] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      puts $report ""
    }
  }
}

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------

# Largest transition at a register clock pin, over the corners loaded
set largest 0.0
set largest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $largest} {
    set largest $slew
    set largest_pin [get_full_name $pin]
  }
}
lappend summary [format "%-6s %-6s %-11s %9.1f %11s %7s  %s" all slew clock_pins $largest "" "" $largest_pin]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set heading [format "%-6s %-6s %-11s %9s %11s %7s" corner check group worst_ps tns_ps failing]
puts $report $heading
puts $report [join $summary "\n"]
close $report

puts "report_timing: $::env(REPORT_NAME), parasitics $parasitics"
puts $heading
puts [join $summary "\n"]
