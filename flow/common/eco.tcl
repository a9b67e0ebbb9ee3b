# -----------------------------------------------------------------------------
# eco.tcl
# Last repairs on a routed level, then incremental routing
# -----------------------------------------------------------------------------

# The repairs run against the shift constraints. The flow repaired hold
# with the functional crossings cut, so the paths between the lane and core
# trees, which shift and capture on scan_clk, kept their misses.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Cells and their masters before the repairs
array set start_master {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------

# The chain stitch joins a scan port straight to its flop where the port
# had no buffer, so one is added at each such port.
set port_buffer BUFx4_ASAP7_75t_R
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set bbox [$port getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2000.0}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2000.0}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name eco_port_[regsub -all {[\[\]]} [$port getName] _]
    puts "eco: buffer at [$port getName]"
  }
}

# -----------------------------------------------------------------------------
# Slew and hold
# -----------------------------------------------------------------------------

repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Legalize and route again
# -----------------------------------------------------------------------------

# Cells that are not new or resized stay where they are.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net that touches a changed cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco.tcl: the design has unrouted nets"
}

# -----------------------------------------------------------------------------
# Fill and write
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
