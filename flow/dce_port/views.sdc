# -----------------------------------------------------------------------------
# views.sdc
# Functional constraints of dce_port for its timing views
# -----------------------------------------------------------------------------

if {[info exists ::env(PORT_SDC_DIR)]} {
  set port_sdc_dir $::env(PORT_SDC_DIR)
} else {
  set port_sdc_dir [file dirname [info script]]
}

# The views leave the drivers out, because write_timing_model would add the
# driving cell to every arc that starts at an input.
set port_views 1
source [file join $port_sdc_dir func.sdc]
