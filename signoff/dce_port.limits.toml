# -----------------------------------------------------------------------------
# dce_port.limits.toml
# Port partition limits of the specification
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Lane clocks at +300 ppm of 830.08 MHz
[[timing.clock]]
name           = ["lane_a_clk", "lane_b_clk"]
modes          = ["func"]
period_ns      = 1.2043
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.94117
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# -----------------------------------------------------------------------------
# Crossings, power and routing
# -----------------------------------------------------------------------------

# Gray pointer buses
[timing]
max_delay_ns = 0.6

# Partition share of the 2.5% per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
