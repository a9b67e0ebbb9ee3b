# -----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair against the shift constraints after the tree
# -----------------------------------------------------------------------------

# The flow repairs hold with the functional crossings cut, so the paths
# between the lane and core trees, which shift and capture on scan_clk,
# keep their misses. They are repaired here in a session of their own,
# because the functional exceptions would still cut them in the first.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
