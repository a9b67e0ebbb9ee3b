# -----------------------------------------------------------------------------
# eco.tcl
# Fast-corner hold ECO on the routed top: hold buffers and incremental route
# -----------------------------------------------------------------------------

# The top leaves its hold misses to this ECO, since hold repair at global
# route ran too slowly (run top-route-3). Threshold-voltage swaps alone, as
# in the partition's ECO, give a few ps a cell, so here the resizer inserts
# hold buffers on the extracted database; the new and resized cells are
# legalized around the others, which stay where they are, and only the nets
# that they touch are routed again.
#
# ECO_STEP fix  reads ECO_DB with ECO_SPEF, repairs and routes, and writes
#               ECO_OUT (6_1_fill.odb of the variant eco) and ECO_OUT_SDC.
# ECO_STEP check reads ECO_DB with ECO_SPEF and fails on a hold miss at the
#               fast corner or a setup slack at the slow corner that is worse
#               than ECO_SETUP_FLOOR.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set step  $::env(ECO_STEP)
if {$step ni {fix check}} {
  error "eco.tcl: ECO_STEP must be fix or check, not $step"
}

# Margins (ps). Hold inside a partition read 4 to 6 ps worse in flat timing
# than alone, and the top's own paths are repaired with the same margin.
set hold_margin  5.0
set setup_floor  $::env(ECO_SETUP_FLOOR)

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

proc hold_endpoints {margin} {
  return [llength [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
    -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
}

proc report_figures {label} {
  global hold_margin
  set hold  [worst_slack min fast]
  set setup [worst_slack max slow]
  set count [hold_endpoints 0.0]
  puts [format "eco: %s: worst hold at fast %.2f ps (%d endpoints under 0), worst setup at slow %.2f ps" \
    $label $hold $count $setup]
  return [list $hold $setup $count]
}

# =============================================================================
# Check
# =============================================================================

if {$step eq "check"} {
  lassign [report_figures "check"] hold setup count
  set failures 0
  if {$hold < 0} {
    puts "eco: hold misses at fast on $count endpoints, worst [format %.2f $hold] ps"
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
# Repair
# =============================================================================

lassign [report_figures "before"] hold_before setup_before count_before

# Masters before the repair, to find new and resized cells after it
source [file join [file dirname [info script]] .. common changed_cells.tcl]
set masters_before [cell_masters]

remove_fillers
global_route -start_incremental

# The flow bars the platform's hold-buffer cells (HB*xp67) with every *xp*
# cell; hold repair may use them, as the top's shift-mode repair does.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set changed [changed_cells $masters_before]
puts "eco: [llength $changed] new or resized cells"
report_figures "after the repair, new nets estimated"

# Only the new and resized cells move
legalize_changed $changed

# Every net on a new or resized cell is routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $nets] nets on changed cells, $destroyed of them had wires"

global_route -end_incremental

# =============================================================================
# Route
# =============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# Iterm of a pin as the router names it, with or without escapes
proc find_pin {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set split [string last / $candidate]
    set inst [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "eco.tcl: no pin $name in the database"
}

# The router can stop on a pin of an untouched net that has lost its access
# point to the new cells (DRT-1231). The wires of that pin's net are then
# destroyed and the route runs again, a round for each such stop.
proc route_nets {route_args} {
  set route_log [file join $::env(REPORTS_DIR) eco_route.log]
  for {set round 1} {$round <= 20} {incr round} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    if {[string first DRT-1231 $message] < 0} {
      error $message
    }
    set channel [open $route_log r]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq {}} {
      error "eco.tcl: the router stopped with DRT-1231 but named no pin in $route_log"
    }
    foreach {line pin} $pins {
      set net [[find_pin $pin] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: round $round, $pin had no access point; the wires of [$net getName] are routed again"
    }
  }
  error "eco.tcl: the router still stopped on pins without access point after 20 rounds"
}

route_nets $route_args
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  route_nets $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco.tcl: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_OUT)
file copy -force $::env(ECO_FLOW_SDC) $::env(ECO_OUT_SDC)
puts [format "eco: before the route: hold at fast %.2f ps on %d endpoints, setup at slow %.2f ps" \
  $hold_before $count_before $setup_before]
exit
