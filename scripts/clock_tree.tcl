# -----------------------------------------------------------------------------
# clock_tree.tcl
# Skew and insertion delay of every clock tree
# -----------------------------------------------------------------------------

set check_name   "Clock trees"
set check_script [info script]

# A net that drives this many clock pins directly has no tree above them
set unbuffered_fanout 200

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Pins from the clock's source port down to a sink, found by walking back
# through the drivers. The enable and test pins of clock gates are not
# followed, since they lead into data logic. Drivers are those of the flat
# net, so that the walk crosses a partition's pins in a linked hierarchy.
proc clock_path {pin source visited_name} {
  upvar 1 $visited_name visited
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [sta::net_driver_pins $net] {
    set driver_name [get_full_name $driver]
    if {$driver_name eq $source} {
      return [list $pin]
    }
    if {[string first / $driver_name] < 0} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[info exists visited([get_full_name $cell])]} {
      continue
    }
    set visited([get_full_name $cell]) 1
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $input name] in {ENA SE}} {
        continue
      }
      set upstream [clock_path $input $source visited]
      if {$upstream ne {}} {
        return [concat $upstream [list $pin]]
      }
    }
  }
  return {}
}

# Arrival where the clock enters a hardened partition, at the first pin
# inside it on the way to one of its sinks
proc entry_arrival {sink source prefix} {
  array set visited {}
  foreach pin [clock_path $sink $source visited] {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
      set value [get_property $pin arrival_max_rise]
      if {![finite $value]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      return $value
    }
  }
  error "no path from $source into $prefix"
}

# Scopes of one clock: label, instance prefix of the sinks, skew limit and
# insertion limit in ps, and the reference of the insertion (pin or entry)
proc clock_scopes {level clock} {
  if {$level eq "dce_port"} {
    switch -glob -- $clock {
      lane_?_clk { return [list [list $clock "" 80 350 pin]] }
      core_clk   { return [list [list $clock "" 100 250 pin]] }
    }
    return [list [list $clock "" {} {} pin]]
  }
  if {[regexp {^lane(\d+)_clk$} $clock -> lane]} {
    return [list [list $clock u_port[expr {$lane / 2}]/ 80 350 entry]]
  }
  if {$clock eq "core_clk"} {
    set scopes [list [list $clock "" 100 600 pin]]
    for {set port 0} {$port < 8} {incr port} {
      lappend scopes [list "$clock u_port$port" u_port$port/ {} 250 entry]
    }
    return $scopes
  }
  return [list [list $clock "" {} {} pin]]
}

# Each staging SRAM's clock must arrive no later than the earliest partition
# register that writes it (Design Review, finding S4): the stg_wr_* hold
# budget assumes the SRAM sees the edge first. Returns the number of SRAMs
# that are late.
proc sram_lead_rows {} {
  global corner
  set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  if {[llength $srams] != 32} {
    error "[llength $srams] staging SRAMs found, 32 expected"
  }

  puts "HEAD"
  puts [format "HEAD %-6s %-32s %9s %-9s %9s %9s  %-6s %s" \
    corner sram clock_ps registers first_ps lead_ps result first_register]
  set late 0
  set leads {}
  foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set clock_pin [get_pins $sram/wclk]
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    if {![finite $clock_arrival]} {
      error "no clock arrival at $sram/wclk"
    }

    # Write registers: startpoints of the write port's inputs inside a partition
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name !~ *clk && name !~ r*"]
    set registers {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
      set name [get_full_name $cell]
      if {[regexp {^u_port\d+/} $name] && [get_pins -quiet -of_objects $cell -filter "is_clock"] ne ""} {
        lappend registers $cell
      }
    }
    if {$registers eq {}} {
      error "no partition register writes $sram"
    }

    set first 1e30
    foreach cell $registers {
      set arrival [get_property [lindex [get_pins -of_objects $cell -filter "is_clock"] 0] arrival_max_rise]
      if {![finite $arrival]} {
        error "no clock arrival at [get_full_name $cell]"
      }
      if {$arrival < $first} {
        set first $arrival
        set first_name [get_full_name $cell]
      }
    }
    set lead [expr {$first - $clock_arrival}]
    lappend leads $lead
    set verdict ok
    if {$lead < 0} {
      set verdict LATE
      incr late
    }
    puts [format "ROW %-6s %-32s %9.1f %-9d %9.1f %9.1f  %-6s %s" $corner $sram $clock_arrival \
      [llength $registers] $first $lead $verdict $first_name]
  }
  puts [format "ROW %-6s SRAM lead over the first write register: %.1f to %.1f ps, %d late" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $late]
  return $late
}

proc check_rows {} {
  global corner level unbuffered_fanout

  set_propagated_clock [all_clocks]

  puts "HEAD"
  puts [format "HEAD %-6s %-17s %6s %9s %9s %8s %8s %9s  %-6s %s" \
    corner clock sinks min_ps max_ps skew_ps skew_max insert_max result latest_sink]
  set failed 0
  set measured 0
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    if {$clock eq "scan_clk"} {
      continue
    }
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
      error "clock $clock has [llength $sources] sources"
    }
    set source [get_full_name [lindex $sources 0]]

    # Register and SRAM clock pins. A hardened block read as a macro is
    # left out, since its clock pin is not a register.
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match dce_* $master]} {
        lappend sinks $pin
      }
    }
    if {$sinks eq {}} {
      error "clock $clock reaches no register"
    }

    set loads {}
    foreach pin $sinks {
      dict incr loads [get_full_name [get_nets -of_objects $pin]]
    }
    set widest [tcl::mathfunc::max {*}[dict values $loads]]
    if {$widest > $unbuffered_fanout} {
      error "clock $clock has a net with $widest clock pins: no clock tree is built"
    }

    foreach scope [clock_scopes $level $clock] {
      lassign $scope label prefix skew_limit insertion_limit reference

      # Skew is the latest late arrival less the earliest early arrival
      set earliest 1e30
      set latest -1e30
      set count 0
      foreach pin $sinks {
        if {![string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        set earliest [expr {min($earliest, $early)}]
        if {$late > $latest} {
          set latest $late
          set latest_pin $pin
        }
        incr count
      }
      if {$count == 0} {
        error "clock $clock reaches no register under $prefix"
      }

      # Sink arrivals count from the clock edge at the source pin
      set origin 0.0
      if {$reference eq "entry"} {
        set origin [entry_arrival $latest_pin $source $prefix]
      }
      set earliest [expr {$earliest - $origin}]
      set latest [expr {$latest - $origin}]
      set skew [expr {$latest - $earliest}]

      set verdict ok
      if {($skew_limit ne "" && $skew > $skew_limit) || ($insertion_limit ne "" && $latest > $insertion_limit)} {
        set verdict OVER
        incr failed
      }
      puts [format "ROW %-6s %-17s %6d %9.1f %9.1f %8.1f %8s %9s  %-6s %s" $corner $label $count \
        $earliest $latest $skew $skew_limit $insertion_limit $verdict [get_full_name $latest_pin]]
      incr measured
    }
  }
  if {$measured == 0} {
    error "no clock to measure"
  }
  if {$level eq "dce_top"} {
    incr failed [sram_lead_rows]
  }
  return $failed
}

source [file join [file dirname [info script]] timing_setup.tcl]
