# -----------------------------------------------------------------------------
# views.sdc
# Constraints of dce_port for its timing views, both clocking modes
# -----------------------------------------------------------------------------

if {[info exists ::env(PORT_SDC_DIR)]} {
  set port_sdc_dir $::env(PORT_SDC_DIR)
} else {
  set port_sdc_dir [file dirname [info script]]
}

# The views leave the drivers out, because write_timing_model would add the
# driving cell to every arc that starts at an input.
set port_views 1

# The views are written from the flow constraints, which leave scan_mode and
# scan_en free and define scan_clk beside the functional clocks. The model
# then has arcs from the scan_clk pin as well as from core_clk and the lane
# clock pins, so that the top times the partition's pins against the clock
# that reaches its registers in each mode: a view written in func mode
# alone timed the staging outputs from the core_clk pin in shift mode too,
# and the top read their hold into the SRAMs 180 ps too pessimistic (trial
# top-views-1). The clock groups of the flow constraints are not part of
# the model; the top sets its own.
source [file join $port_sdc_dir flow.sdc]
