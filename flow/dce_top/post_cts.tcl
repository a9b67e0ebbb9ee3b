# -----------------------------------------------------------------------------
# post_cts.tcl
# SRAM clocks, constraints against the tree, repair
# -----------------------------------------------------------------------------

# Scan controls free again
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Leaves hung on a far branch fed from a near one
source [file join [file dirname [info script]] leaf_feeds.tcl]

# Constraints against the tree, then the partition branch balanced to it
set ::clock_tree_built 1
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] partition_clocks.tcl]

# SRAM clock pins onto the register tree
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clocks.tcl]

# Port registers to the mean arrival, and clock pins far from their driver
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_clocks.tcl]

# Port budgets against the mean register arrival
source $::env(TOP_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold buffers
# The SRAM inputs need 50 ps of hold at every corner, so the delay cells are
# freed for this repair as in the partition.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup and hold at both corners
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
