# -----------------------------------------------------------------------------
# flow.sdc
# Flow constraints of dce_port, scan controls free
# -----------------------------------------------------------------------------

# ORFS reads a copy of this file from its results, so the folder of the mode
# files comes from the environment there.
if {[info exists ::env(PORT_SDC_DIR)]} {
  set port_sdc_dir $::env(PORT_SDC_DIR)
} else {
  set port_sdc_dir [file dirname [info script]]
}

set port_scan_free 1
source [file join $port_sdc_dir func.sdc]

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# The clock muxes give every register either scan_clk or its functional
# clock, never both at once, so paths between the two sides are not real.
set_clock_groups -physically_exclusive -group scan_clk -group {lane_a_clk lane_b_clk core_clk}

# -----------------------------------------------------------------------------
# Test interface
# -----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]
