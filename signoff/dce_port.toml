# -----------------------------------------------------------------------------
# dce_port.toml
# Sign-off configuration of the port partition
# -----------------------------------------------------------------------------

include = "signoff/dce_port.limits.toml"
design  = "designs/dce_port.json"

# The routed partition after its hold ECO (make port-eco)
[files]
synth = "build/dce_port/results/asap7/dce_port/base/1_2_yosys.v"
odb   = "build/dce_port/results/asap7/dce_port/eco/6_final.odb"
gds   = "build/dce_port/results/asap7/dce_port/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/dce_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dce_port/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's in the specification
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["lane_a_valid", "lane_a_ctrl", "lane_a_data", "lane_b_valid", "lane_b_ctrl", "lane_b_data"]
modes    = ["func"]
input_ns = [0.0, 0.64]
against  = "pin"

[[timing.port]]
name     = ["slot_free", "cfg_enable"]
modes    = ["func"]
input_ns = [0.0, 0.5]

# The reset also crosses into both lane domains within the 600 ps bound,
# which counts from the top register while this delay counts from the mean
# core arrival after the tree
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.15]

# The staging outputs drive the SRAM pins, so their hold budget is the SRAM's
[[timing.port]]
name      = ["stg_wr_en", "stg_wr_row", "stg_wr_copy", "stg_wr_chunk", "stg_wr_data"]
modes     = ["func"]
output_ns = [-0.06, 0.3]

[[timing.port]]
name      = ["crd_flit", "crd_slot", "crd_link_up"]
modes     = ["func"]
output_ns = [0.0, 0.72]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

# Shift mode, all ports against the scan clock
[[timing.port]]
name      = ["stg_wr_en", "stg_wr_row", "stg_wr_copy", "stg_wr_chunk", "stg_wr_data"]
modes     = ["shift"]
output_ns = [-0.06, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the flow after synthesis"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_a_buffer.rd_gray", "u_lane_a_buffer.wr_gray", "u_lane_b_buffer.rd_gray", "u_lane_b_buffer.wr_gray"]
reason = "Gray pointers of the elastic buffers, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_a_lock.locked", "u_lane_a_lock.overflow_toggle", "u_lane_b_lock.locked", "u_lane_b_lock.overflow_toggle"]
reason = "lane lock level and overflow toggle into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_a_buffer.g_entry[*].word", "u_lane_b_buffer.g_entry[*].word"]
reason = "elastic buffer entries, read only after the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from   = ["lane_a_rst_n", "lane_b_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

# The core reset is a synchronous reset of the core domain, timed against
# core_clk, and crosses only into the two lane domains
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_lane_a_core_rst_sync.meta", "u_lane_a_core_rst_sync.rst_n_out", "u_lane_b_core_rst_sync.meta", "u_lane_b_core_rst_sync.rst_n_out"]
modes  = ["func"]
reason = "asserted asynchronously in the lane domains and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["lane_a_rst_n", "lane_b_rst_n"]
modes  = ["shift"]
reason = "lane resets stay asynchronous in shift mode and reach only their synchronizers"

# -----------------------------------------------------------------------------
# Goals beyond the specification's limits
# -----------------------------------------------------------------------------

# The frozen partition outline, 138.294 um x 70.2 um (the specification,
# section 8.7)
[[goal]]
figure = "die_area_um2"
max    = 9708.3
