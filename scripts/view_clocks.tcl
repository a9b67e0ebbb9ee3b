# -----------------------------------------------------------------------------
# view_clocks.tcl
# Clocks that reach the partitions' outputs at the top, in one mode
# -----------------------------------------------------------------------------

# The partition views carry arcs from both their functional clock pins and
# their scan_clk pin, and each mode's SDC disables the arcs of the clocks
# that the partition's own clock muxes do not pass in that mode. Sign-off's
# crossing search applies the case analysis but not set_disable_timing, so
# it reads scan_clk on the partitions' pins in func mode, and the crossing
# entries of scheme other in signoff/dce_top.toml take those pins on trust.
# This check covers that trust: in the mode given, no partition output may
# launch, and no partition input may capture, on a clock outside the mode's
# set (func: any clock but scan_clk; shift: scan_clk alone).
#
# DB      the top's database
# LIBS    Liberty files, the partition's view among them (one corner)
# SDC     the mode's constraints
# MODE    func or shift

proc fail_now {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

foreach name {DB LIBS SDC MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail_now "MODE must be func or shift, not $mode"
}

suppress_message STA 1111
suppress_message STA 1212
foreach library $::env(LIBS) {
  if {![file readable $library]} {
    fail_now "cannot read Liberty $library"
  }
  read_liberty $library
}
if {![file readable $::env(DB)]} {
  fail_now "cannot read database $::env(DB)"
}
read_db $::env(DB)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail_now "constraints [file tail $::env(SDC)]: $message"
}
set_propagated_clock [all_clocks]

set partitions [get_cells -quiet -filter "ref_name == dce_port" *]
if {[llength $partitions] != 8} {
  fail_now "[llength $partitions] partition instances, 8 expected"
}

proc wrong_clocks {clocks} {
  if {$::mode eq "func"} {
    return [expr {"scan_clk" in $clocks}]
  }
  return [expr {$clocks ne {scan_clk}}]
}

# Launching clocks of the outputs
set checked 0
set wrong   0
set unclocked 0
foreach pin [get_pins -of_objects $partitions -filter "direction == output"] {
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  sta::redirect_string_begin
  sta::report_arrival $pin
  set text [sta::redirect_string_end]
  set clocks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) [\^v]\)} [string trim $line] -> clock]} {
      lappend clocks $clock
    } elseif {[string trim $line] ne ""} {
      fail_now "unparsed arrival line at [get_full_name $pin]: $line"
    }
  }
  set clocks [lsort -unique $clocks]
  incr checked
  if {$clocks eq {}} {
    incr unclocked
    continue
  }
  if {[wrong_clocks $clocks]} {
    incr wrong
    if {$wrong <= 10} {
      puts "wrong: [get_full_name $pin] carries [join $clocks +]"
    }
  }
}

# Capturing clocks of the inputs
set inputs_checked 0
set inputs_wrong   0
set inputs_unclocked 0
foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
  if {[get_nets -quiet -of_objects $pin] eq ""} continue
  set clocks {}
  foreach path [find_timing_paths -to $pin -group_path_count 100 -endpoint_path_count 100 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  incr inputs_checked
  if {$clocks eq {}} {
    incr inputs_unclocked
    continue
  }
  if {[wrong_clocks $clocks]} {
    incr inputs_wrong
    if {$inputs_wrong <= 10} {
      puts "wrong: [get_full_name $pin] captures on [join $clocks +]"
    }
  }
}

if {$checked == 0 || $inputs_checked == 0} {
  fail_now "no connected partition output or input"
}
set failed [expr {$wrong + $inputs_wrong}]
puts [format "%-22s %s" mode $mode]
puts [format "%-22s %d" outputs_checked $checked]
puts [format "%-22s %d" outputs_without_clock $unclocked]
puts [format "%-22s %d" outputs_wrong_clock $wrong]
puts [format "%-22s %d" inputs_checked $inputs_checked]
puts [format "%-22s %d" inputs_without_clock $inputs_unclocked]
puts [format "%-22s %d" inputs_wrong_clock $inputs_wrong]
puts [expr {$failed == 0 ? "PASS" : "FAIL"}]
exit [expr {$failed == 0 ? 0 : 1}]
