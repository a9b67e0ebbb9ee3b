# -----------------------------------------------------------------------------
# eco_swap.tcl
# Hold repair by threshold-voltage swaps on routed cells
# -----------------------------------------------------------------------------

# The swaps keep every footprint and pin, so the routed wires stay as they
# are and no detailed route runs. A delay cell would need one, which swept
# the whole partition again for each of its iterations.

# Next slower flavour of a cell, SLVT to LVT to RVT
proc slower_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour]} {
    return ""
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster ${stem}$next] eq "NULL"} {
    return ""
  }
  return ${stem}$next
}

# Worst slow-corner setup slack through an output pin
proc setup_through {pin_name} {
  set path_end [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay max -scenes slow] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# Driving cells of the data path, from the endpoint back to the launch
proc path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set drivers [linsert $drivers 0 [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_full_name $pin]]]
    }
  }
  return $drivers
}

# =============================================================================
# Cells that func setup needs
# =============================================================================

# Each session reads one mode, so a swap for shift-mode hold cannot see func
# setup. The func session lists every cell on a slow-corner path with less
# than the floor plus one swap's delay, with the worst func setup slack
# through it. The shift session slows such a cell only where the setup that
# its own paths lose by the swap leaves that slack above the floor: a
# shift-mode hold miss of 0.2 ps on core_rst_n had no other cell to slow
# (run port-route-6). The check step reads func setup again after both.
set critical_file [file join $::env(REPORTS_DIR) eco_critical_func.txt]
set critical [dict create]
if {$mode eq "func"} {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
      -slack_max [expr {$setup_floor + 30.0}] -group_path_count 100000 -endpoint_path_count 10] {
    set slack [sta::time_sta_ui [$path_end slack]]
    foreach driver [path_drivers $path_end] {
      set name [[lindex $driver 0] getName]
      if {![dict exists $critical $name] || $slack < [dict get $critical $name]} {
        dict set critical $name $slack
      }
    }
  }
  set channel [open $critical_file w]
  dict for {name slack} $critical {
    puts $channel [list $name [format %.2f $slack]]
  }
  close $channel
} else {
  if {![file exists $critical_file]} {
    error "eco_swap.tcl: no list of func-critical cells, $critical_file"
  }
  set channel [open $critical_file r]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set critical {*}$line
    } elseif {$line ne ""} {
      error "eco_swap.tcl: unreadable line in $critical_file: $line"
    }
  }
  close $channel
}
puts "eco: [dict size $critical] cells kept for func setup"

# =============================================================================
# Swaps
# =============================================================================

set swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
    -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {$ends eq {}} {
    break
  }

  # A swap frees the path ends, so each is read out before the first swap
  set misses {}
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $hold_margin} {
      lappend misses [list [get_full_name [get_property $path_end endpoint]] $slack [path_drivers $path_end]]
    }
  }

  set changed 0
  foreach miss $misses {
    lassign $miss endpoint slack drivers

    # The cell nearest the endpoint that can be slowed and keeps its setup
    foreach driver $drivers {
      lassign $driver inst out_pin
      set inst_name [$inst getName]
      set master    [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq ""} {
        continue
      }
      set setup_before [setup_through $out_pin]
      replace_cell $inst_name $slower
      set setup_after [setup_through $out_pin]
      if {$setup_after < $setup_floor} {
        replace_cell $inst_name $master
        continue
      }
      if {$mode ne "func" && [dict exists $critical $inst_name]} {
        set loss [expr {max(0.0, $setup_before - $setup_after)}]
        if {[dict get $critical $inst_name] - $loss < $setup_floor} {
          replace_cell $inst_name $master
          continue
        }
        puts [format "eco: %s keeps func setup %.2f ps less %.2f ps" $inst_name [dict get $critical $inst_name] $loss]
      }
      lappend swaps [list $inst_name $slower $endpoint]
      puts [format "eco: %s %s to %s for %s (hold %.2f ps)" $mode $inst_name $slower $endpoint $slack]
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}

# =============================================================================
# Result
# =============================================================================

set channel [open [file join $::env(REPORTS_DIR) eco_cells_$mode.txt] w]
puts $channel [join $swaps "\n"]
close $channel

set worst_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]]
puts [format "eco: %s, %d swaps, worst hold at fast now %.2f ps" $mode [llength $swaps] $worst_hold]

orfs_write_db $::env(ECO_OUT)
if {[info exists ::env(ECO_OUT_SDC)]} {
  file copy -force $::env(ECO_FLOW_SDC) $::env(ECO_OUT_SDC)
}
