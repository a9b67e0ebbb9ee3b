# -----------------------------------------------------------------------------
# gray_bus.tcl
# Delay and bit-to-bit spread of every Gray pointer bus
# -----------------------------------------------------------------------------

set check_name   "Gray pointer buses"
set check_script [info script]
set delay_limit  600.0
set spread_limit 150.0

proc check_rows {} {
  global corner level delay_limit spread_limit

  # Capture flops by bus
  set buses {}
  foreach cell [get_cells -hierarchical *_gray_sync*] {
    set name [get_full_name $cell]
    if {[regexp {^(.*u_(wr|rd)_gray_sync)[./]meta(_reg)?\[(\d+)\]} $name -> bus kind -> bit]} {
      dict set buses $bus kind $kind
      dict set buses $bus bits $bit $cell
    }
  }

  set expected [expr {$level eq "dce_top" ? 32 : 4}]
  set expected [environment EXPECT_BUSES $expected]
  if {[dict size $buses] != $expected} {
    error "[dict size $buses] Gray buses found, $expected expected"
  }

  puts "HEAD"
  puts [format "HEAD %-6s %-48s %4s  %-40s %9s %10s" corner capture bit launch delay_ps arrival_ps]
  set summary {}
  set failed 0
  foreach bus [lsort [dict keys $buses]] {
    set kind [dict get $buses $bus kind]
    set arrivals {}
    set delays {}
    foreach bit [lsort -integer [dict keys [dict get $buses $bus bits]]] {
      set capture [dict get $buses $bus bits $bit]
      set data_pin [get_pins -of_objects $capture -filter "direction == input && name == D"]
      if {[llength $data_pin] != 1} {
        error "no D pin on [get_full_name $capture]"
      }

      # The bit must come from its pointer register alone, with no other
      # source, so that one edge moves exactly one bit.
      set path_end [find_timing_paths -to $data_pin -path_delay max -unconstrained]
      if {[llength $path_end] != 1} {
        error "no path to [get_full_name $data_pin]"
      }
      if {![$path_end is_path_delay]} {
        error "[get_full_name $data_pin] has no set_max_delay bound in the SDC"
      }
      set launch_pin [get_property $path_end startpoint]
      set launch [get_cells -of_objects $launch_pin]
      set launch_name [get_full_name $launch]
      if {![regexp "${kind}_gray" $launch_name] || [regexp {gray_sync} $launch_name]} {
        error "[get_full_name $data_pin] is launched by $launch_name, not by a ${kind}_gray register"
      }
      set sources [get_fanin -to $data_pin -startpoints_only -flat]
      if {[llength $sources] != 1} {
        error "[get_full_name $data_pin] has [llength $sources] sources"
      }

      # The path's data arrival leaves out the launch clock latency where the
      # SDC bound ignores it, and the source latency is then zero. The arrival
      # at the capture pin adds the latency of the launching clock pin back.
      set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
      set latency 0.0
      if {$::clock_tree_built} {
        set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
        set latency [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $latency] || abs($latency) > 1e20} {
          error "no clock arrival at $launch_name"
        }
      }
      set arrival [expr {$latency + $delay}]
      lappend arrivals $arrival
      lappend delays $delay
      puts [format "ROW %-6s %-48s %4d  %-40s %9.1f %10.1f" $corner $bus $bit $launch_name $delay $arrival]
    }
    set largest [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set verdict ok
    if {$largest > $delay_limit || $spread > $spread_limit} {
      set verdict OVER
      incr failed
    }
    lappend summary [format "ROW %-6s %-48s %4d  %12.1f %10.1f  %s" $corner $bus [llength $delays] $largest $spread $verdict]
  }

  puts "ROW"
  puts [format "ROW %-6s %-48s %4s  %12s %10s  %s" corner bus bits max_delay_ps spread_ps result]
  puts [format "ROW %-6s %-48s %4s  %12.1f %10.1f" $corner limit "" $delay_limit $spread_limit]
  foreach line $summary {
    puts $line
  }
  puts "ROW"
  return $failed
}

source [file join [file dirname [info script]] timing_setup.tcl]
