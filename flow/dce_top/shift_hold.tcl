# -----------------------------------------------------------------------------
# shift_hold.tcl
# Top hold repair against the shift constraints after the tree
# -----------------------------------------------------------------------------

# The flow repairs hold against the flow SDC, where the scan clock reaches
# the top's registers through the clock muxes as in func mode. Shift mode
# clocks them from the scan_clk pin, so the scan inputs, the top's chains
# and the scan outputs are repaired here in a session of their own.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair scope
# The fabric and lane ports keep the func mode's repair only. Shift mode
# times them against the mean arrival of every top register, the hclk
# tree's among them, so its hold figure at an input runs ahead of func's,
# and a delay cell there cost the func setup of fab0_ready 154 ps (run
# top-route-3). The AHB inputs are repaired here: their func setup against
# hclk has over 400 ps to spare, and at global route of top-route-4 they
# missed shift hold by up to 89 ps at the fast corner (trial top-views-1).
# The partitions' paths are left to the flow's own repair against the flow
# SDC, which sees their func arcs and, since the views carry them, their
# scan_clk arcs at once, so that a hold buffer there never costs func setup
# unseen. That exclusion covers the partitions' paths into the top's
# registers and SRAMs only: their scan outputs go straight to the scan_out
# ports, whose output hold the flow SDC does not time, and which missed it by
# up to 162.7 ps at sign-off (top-route-4), so they are repaired here. These
# exclusions hold in this session only.
set_false_path -hold -from [get_ports {lane*_valid lane*_ctrl lane*_data* fab*_ready}]
set_false_path -hold -to [get_ports {fab*_valid fab*_addr* fab*_data* crd*_flit crd*_slot* crd*_link_up
                                     hrdata* hreadyout hresp irq}]
# all_registers holds the SRAMs too, whose Liberty has clocked checks.
set_false_path -hold -from [get_cells u_port*] -to [all_registers]

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
