# -----------------------------------------------------------------------------
# eco.tcl
# Setup and hold ECO on the routed top by threshold-voltage swaps
# -----------------------------------------------------------------------------

# The swaps keep every footprint and pin, so the routed wires stay as they
# are and no route runs. An ECO with hold buffers and an incremental route
# cost about a full detailed route and did not end (run top-eco-2): the
# router swept the whole top again, not only the touched nets.
#
# Setup misses at the slow corner are mended first, by moving cells of the
# failing paths to a faster flavour (RVT to LVT to SLVT) where hold through
# the cell keeps its margin at the fast corner. Hold misses at the fast corner
# are then mended by moving cells to a slower flavour where setup through the
# cell stays above the floor at the slow corner. Both run in func mode.
#
# ECO_STEP names reads ECO_DB, gives every net that shares its name with an
#               instance a name of its own, writes ECO_OUT, and then writes
#               its extracted parasitics to ECO_SPEF.
# ECO_STEP fix  reads ECO_DB with ECO_SPEF, swaps, and writes ECO_OUT
#               (6_1_fill.odb of the variant eco) and ECO_OUT_SDC.
# ECO_STEP check reads ECO_DB with ECO_SPEF and fails on a hold miss at the
#               fast corner or a setup slack at the slow corner that is worse
#               than ECO_SETUP_FLOOR.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set step $::env(ECO_STEP)
if {$step ni {names fix check}} {
  error "eco.tcl: ECO_STEP must be names, fix or check, not $step"
}

# =============================================================================
# Net names
# =============================================================================

# insert_buffer numbered the port clock step's buffers and their nets alike
# in top-route-4, and a parasitics reader takes a net's inner nodes
# (NAME:N) for pins of an instance of the same name and drops them, so the
# clock nets of those buffers were read short (1,180 warnings in its final
# report). Renaming keeps every wire. The database is written before the
# extraction, since a database written after extract_parasitics lost the
# router's patches on the partition (run clean-port-1).
if {$step eq "names"} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      if {[$block findNet $new_name] ne "NULL"} {
        error "eco.tcl: $new_name exists already"
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed apart from their instances"
  orfs_write_db $::env(ECO_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# Margins (ps). Hold inside a partition read 4 to 6 ps worse in flat timing
# than alone, and the top's own paths are repaired with the same margin.
set hold_margin  5.0
set setup_floor  $::env(ECO_SETUP_FLOOR)

# Rounds of each repair: a round swaps at most one cell of each failing path
set setup_rounds 12
set hold_rounds  6

# =============================================================================
# Timing
# =============================================================================

# One extraction is read for both corners: the final report's SPEF of the
# same database. The SDC places its port budgets at the mean register
# arrival, so the parasitics come first, and again after the SDC for its
# port loads.
if {![file exists $::env(ECO_SPEF)]} {
  error "eco.tcl: no parasitics $::env(ECO_SPEF)"
}
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc worst_slack {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "eco.tcl: no $delay path at the $corner corner"
  }
  return [sta::time_sta_ui [$path_end slack]]
}

proc endpoints_under {delay corner margin} {
  return [llength [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
}

proc report_figures {label} {
  set hold  [worst_slack min fast]
  set setup [worst_slack max slow]
  set hold_count  [endpoints_under min fast 0.0]
  set setup_count [endpoints_under max slow 0.0]
  puts [format "eco: %s: worst hold at fast %.2f ps (%d endpoints under 0), worst setup at slow %.2f ps (%d under 0)" \
    $label $hold $hold_count $setup $setup_count]
  return [list $hold $setup $hold_count $setup_count]
}

# =============================================================================
# Check
# =============================================================================

if {$step eq "check"} {
  lassign [report_figures "check"] hold setup hold_count setup_count
  set failures 0
  if {$hold < 0} {
    puts "eco: hold misses at fast on $hold_count endpoints, worst [format %.2f $hold] ps"
    incr failures
  }
  if {$setup < $setup_floor} {
    puts "eco: setup at slow is [format %.2f $setup] ps, under the floor of $setup_floor ps"
    incr failures
  }
  if {$failures} {
    error "eco.tcl: $failures checks failed"
  }
  exit
}

# =============================================================================
# Flavours
# =============================================================================

# Next flavour of a cell, slower (SLVT to LVT to RVT) or faster, if the
# platform has it. The flow uses all three flavours (ASAP7_USE_VT), and a
# swap keeps the cell's function, so the flow's list of cells that repair
# may not add (clock gates, scan flops among them) does not bar it.
proc next_master {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [lsearch $order $flavour]
  set index [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next ${stem}[lindex $order $index]
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

# Worst slack of one kind through an output pin
proc slack_through {pin_name delay} {
  set scene [expr {$delay eq "min" ? "fast" : "slow"}]
  set path_end [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay $delay -scenes $scene] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# Driving cells of a path's data part with their stage delays, from the
# endpoint back to the launch
proc path_drivers {path_end} {
  set drivers {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set delay [sta::time_sta_ui [expr {$arrival - $previous}]]
      set drivers [linsert $drivers 0 [list $inst [get_full_name $pin] $delay]]
    }
    set previous $arrival
  }
  return $drivers
}

# Swaps in this session, as {instance old new endpoint}
set swaps {}

# One repair: rounds over the endpoints under the target, each swapping at
# most one cell of each path. $delay max (setup) moves cells faster and
# guards hold; min (hold) moves them slower and guards setup.
proc repair {delay target guard rounds} {
  global swaps
  set scene     [expr {$delay eq "min" ? "fast" : "slow"}]
  set direction [expr {$delay eq "min" ? "slower" : "faster"}]
  set other     [expr {$delay eq "min" ? "max" : "min"}]
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      -slack_max $target -group_path_count 2000 -endpoint_path_count 1]
    if {$ends eq {}} {
      break
    }

    # A swap frees the path ends, so each is read out before the first swap
    set misses {}
    foreach path_end $ends {
      lappend misses [list [get_full_name [get_property $path_end endpoint]] \
        [sta::time_sta_ui [$path_end slack]] [path_drivers $path_end]]
    }

    set changed 0
    set touched [dict create]
    foreach miss $misses {
      lassign $miss endpoint slack drivers
      # Setup takes the slowest stage first, hold the stage nearest the end
      if {$delay eq "max"} {
        set drivers [lsort -real -decreasing -index 2 $drivers]
      }
      foreach driver $drivers {
        lassign $driver inst out_pin
        set name [$inst getName]
        if {[dict exists $touched $name]} {
          break
        }
        set master [[$inst getMaster] getName]
        set next [next_master $master $direction]
        if {$next eq ""} {
          continue
        }
        set before [slack_through $out_pin $other]
        replace_cell $name $next
        set after [slack_through $out_pin $other]
        if {$after < $guard && $after < $before} {
          replace_cell $name $master
          continue
        }
        dict set touched $name 1
        lappend swaps [list $name $master $next $endpoint]
        puts [format "eco: %s %s %s to %s for %s (%.2f ps)" \
          [expr {$delay eq "max" ? "setup" : "hold"}] $name $master $next $endpoint $slack]
        incr changed
        break
      }
    }
    incr count $changed
    if {!$changed} {
      break
    }
  }
  return $count
}

# =============================================================================
# Repair
# =============================================================================

lassign [report_figures "before"] hold_before setup_before

set setup_swaps [repair max $setup_floor $hold_margin $setup_rounds]
report_figures "after $setup_swaps setup swaps"
set hold_swaps [repair min $hold_margin $setup_floor $hold_rounds]
lassign [report_figures "after $hold_swaps hold swaps"] hold_after setup_after

set channel [open [file join $::env(REPORTS_DIR) eco_swaps.txt] w]
puts $channel [join $swaps "\n"]
close $channel

orfs_write_db $::env(ECO_OUT)
file copy -force $::env(ECO_FLOW_SDC) $::env(ECO_OUT_SDC)
puts [format "eco: hold at fast %.2f to %.2f ps, setup at slow %.2f to %.2f ps, %d swaps" \
  $hold_before $hold_after $setup_before $setup_after [llength $swaps]]
exit
