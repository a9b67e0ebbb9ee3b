# -----------------------------------------------------------------------------
# grt_hold.tcl
# Setup and hold repair after global route, in a session of its own
# -----------------------------------------------------------------------------

# The repair of post_global_route.tcl runs on the written global route in
# a session of its own, as in trial top-grt-hold-1, so that a failure leaves
# the global route written. (Sourced as the step's hook in run top-route-4,
# it stopped on signal 11: its report read a path's slack after the next
# query had freed it, which it no longer does.)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source [file join [file dirname [info script]] post_global_route.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
# The constraints as read again on the global route's parasitics
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
