# -----------------------------------------------------------------------------
# post_cts.tcl
# Constraints against the built tree, repair and legalization
# -----------------------------------------------------------------------------

# Leaves whose sinks spread too far are split before the budgets are taken
source [file join [file dirname [info script]] ../common/split_leaves.tcl]
split_wide_clock_leaves $::env(CLOCK_LEAF_MAX_SPAN)

# Port budgets against the mean register arrival
set ::clock_tree_built 1
source $::env(PORT_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold buffers
# The lane words must be delayed by the whole lane tree (about 250 ps at
# the slow corner), and several thousand scan shift paths cross between
# clock gate branches. Plain buffers ran into the repair's cap of 20% of
# the instances, so the delay cells are freed for this repair and the cap
# is raised.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
