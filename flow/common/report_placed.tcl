# -----------------------------------------------------------------------------
# report_placed.tcl
# Cell classes, Vt share and timing of a placed level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

array set count {flops 0 gates 0 repeaters 0 logic 0 taps 0 slvt 0 lvt 0 rvt 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    incr count(taps)
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr count(flops)
  } elseif {[string match ICG* $name]} {
    incr count(gates)
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    incr count(repeaters)
  } else {
    incr count(logic)
  }
  switch -glob $name {
    *_ASAP7_75t_SL { incr count(slvt) }
    *_ASAP7_75t_L  { incr count(lvt) }
    *_ASAP7_75t_R  { incr count(rvt) }
  }
}
set cells [expr {$count(flops) + $count(gates) + $count(repeaters) + $count(logic)}]
set slvt_share [expr {100.0 * $count(slvt) / $cells}]

puts $report "Cells (taps left out)"
puts $report [format "  %-22s %8d" "cells" $cells]
puts $report [format "  %-22s %8d" "flops" $count(flops)]
puts $report [format "  %-22s %8d" "clock gates" $count(gates)]
puts $report [format "  %-22s %8d" "buffers and inverters" $count(repeaters)]
puts $report [format "  %-22s %8d" "other logic" $count(logic)]
puts $report [format "  %-22s %8d" "taps" $count(taps)]
puts $report [format "  %-22s %7.1f%%" "LVT" [expr {100.0 * $count(lvt) / $cells}]]
puts $report [format "  %-22s %7.1f%%" "RVT" [expr {100.0 * $count(rvt) / $cells}]]
puts $report [format "  %-22s %7.1f%%  (at most %s%%)" "SLVT" $slvt_share $::env(REPORT_SLVT_LIMIT)]
puts $report ""

# -----------------------------------------------------------------------------
# Timing per clock
# -----------------------------------------------------------------------------

# Worst paths by capture clock, with start, end, slack and logic levels.
# Paths under a set_max_delay are listed apart, since they are crossings.
set path_ends [find_timing_paths -sort_by_slack -group_path_count 400 -endpoint_path_count 1]

proc report_paths {report title path_ends count} {
  if {$path_ends eq {}} {
    return
  }
  puts $report "$title, worst setup slack [sta::format_time [[lindex $path_ends 0] slack] 1] ps"
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set points [get_property $path_end points]
    set levels 0
    foreach point [lrange $points 1 end] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [sta::format_time [$path_end slack] 1]
    puts $report [format "  %8s  %2d levels  %s -> %s" $slack $levels $start $end]
  }
  puts $report ""
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set selected {}
  foreach path_end $path_ends {
    if {![$path_end is_path_delay] && [get_name [get_property $path_end endpoint_clock]] eq $name} {
      lappend selected $path_end
    }
  }
  report_paths $report "Clock $name" $selected 8
}

set crossings {}
foreach path_end $path_ends {
  if {[$path_end is_path_delay]} {
    lappend crossings $path_end
  }
}
report_paths $report "Bounded crossings (set_max_delay)" $crossings 8

puts $report "Total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report

puts [format "report_placed: SLVT %.1f%% of %d cells" $slvt_share $cells]
if {$slvt_share > $::env(REPORT_SLVT_LIMIT)} {
  error [format "report_placed.tcl: SLVT share %.1f%% is over %s%%" $slvt_share $::env(REPORT_SLVT_LIMIT)]
}
