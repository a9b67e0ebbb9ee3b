# -----------------------------------------------------------------------------
# post_global_place.tcl
# Stage moves of the top, then the scan stitch and flow checks
# -----------------------------------------------------------------------------

# The drain's output and spine stages and the reset leaves are moved first,
# so that the chains are stitched by the places the cells keep. The hooks
# share one scope, so the moves run in one of their own, where their
# variables cannot meet the stitch's.
apply {{} {
  source $::env(TOP_FLOW_DIR)/stage_moves.tcl
}}
source [file join $::env(TOP_FLOW_DIR) .. common post_global_place.tcl]
