# -----------------------------------------------------------------------------
# flow.sdc
# Implementation constraints of dce_top, scan controls free
# -----------------------------------------------------------------------------

set ::scan_controls_free 1
source $::env(TOP_FLOW_DIR)/func.sdc

# Against the mean scan_clk arrival at the registers, as in shift mode
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000.0 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0    [get_ports scan_en]

# The clock muxes give every register either scan_clk or its functional clock,
# never both at once, so paths between the two sides are not real
set_clock_groups -physically_exclusive -group scan_clk \
  -group [get_clocks {core_clk hclk lane*_clk}]
