# -----------------------------------------------------------------------------
# floorplan.tcl
# Macro and pin placement of the L-shaped top
# -----------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/macro_place.tcl
source $::env(TOP_FLOW_DIR)/pin_place.tcl
