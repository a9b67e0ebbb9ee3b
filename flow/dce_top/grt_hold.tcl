# -----------------------------------------------------------------------------
# grt_hold.tcl
# Hold repair after global route, in a session of its own
# -----------------------------------------------------------------------------

# Sourced as a hook at the end of the global-route step, the repair of
# post_global_route.tcl crashed (signal 11 in OpenSTA's parasitics) right
# after writing its SPEF, in run top-route-4, where that step had already
# estimated the global-route parasitics once. Trial top-grt-hold-1 ran the
# same commands on the written database in a session of its own, as here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source [file join [file dirname [info script]] post_global_route.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
