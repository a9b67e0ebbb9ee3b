# -----------------------------------------------------------------------------
# dce_top.limits.toml
# Top level limits of the specification
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.94117
uncertainty_ns = [0.008, 0.0283]

# Lane clocks at +300 ppm of 830.08 MHz
[[timing.clock]]
name           = ["lane*_clk"]
modes          = ["func"]
period_ns      = 1.2043
uncertainty_ns = [0.008, 0.0362]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

# Lane words, source-synchronous to their lane clock
[[timing.port]]
name     = ["lane*_data", "lane*_ctrl", "lane*_valid"]
modes    = ["func"]
input_ns = [0.0, 0.54]
against  = "pin"

[[timing.port]]
name      = ["fab*_valid", "fab*_addr", "fab*_data"]
modes     = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name     = ["fab*_ready"]
modes    = ["func"]
input_ns = [0.0, 0.47]

# Credit return
[[timing.port]]
name      = ["crd*_flit", "crd*_slot"]
modes     = ["func"]
output_ns = [0.0, 0.52]

# AHB-Lite
[[timing.port]]
name     = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes    = ["func"]
input_ns = [0.0, 0.64]

[[timing.port]]
name      = ["hrdata", "hreadyout", "hresp", "irq"]
modes     = ["func"]
output_ns = [0.0, 0.64]

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

# Top share of the 2.5% per rail
[limits]
ir_drop_pct = 1.5

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

[routing]
top_layer = "M7"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Lowest port's accepted flit data rate in the sustained workload
[[goal]]
figure = "bench_port_gbps"
min    = 106.0

# Last lane word at the pins to staging write, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max    = 22
