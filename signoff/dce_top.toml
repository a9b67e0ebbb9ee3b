# -----------------------------------------------------------------------------
# dce_top.toml
# Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include  = "signoff/dce_top.limits.toml"
design   = "designs/dce_top.json"
patience = 4

# The layout judged is the ECO variant's; -D variant=base judges the final
# database before the ECO.
[vars]
variant = "eco"

[files]
synth = "build/dce_top/results/asap7/dce_top/base/1_2_yosys.v"
odb   = "build/dce_top/results/asap7/dce_top/$variant/6_final.odb"
gds   = "build/dce_top/results/asap7/dce_top/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "dce_port"
lef  = "build/dce_port/views/dce_port.lef"
gds  = "build/dce_port/results/asap7/dce_port/eco/6_final.gds"

[macro.lib]
slow    = "build/dce_port/views/dce_port_slow.lib"
typical = "build/dce_port/views/dce_port_typical.lib"
fast    = "build/dce_port/views/dce_port_fast.lib"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/dce_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dce_top/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Link state returns with the credits
[[timing.port]]
name      = ["crd*_link_up"]
modes     = ["func"]
output_ns = [0.0, 0.52]

# Scan data is static in func mode, because scan_en is held low and the SI
# pins are not selected. The ports keep the shift budget.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode, all ports against the scan clock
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

# Scan data is static in func mode, because scan_en is held low. The stitch
# ends each of the top's core_clk chains on a staging register and its hclk
# chain on a held request register of the AHB slave (SCAN_CHAIN_END_PREFER),
# so these are the crossings into scan_out whatever the placement.
[[crossing]]
scheme = "static"
from   = ["scan_in", "u_ahb_slave.request_*_held", "u_staging*"]
to     = ["scan_out", "u_port*.scan_in"]
modes  = ["func"]
reason = "scan chain data, static in func mode with scan_en low"

# The partitions' scan outputs apart, since the crossing search reads
# scan_clk on every partition output in func mode (signoff/pending)
[[crossing]]
scheme = "static"
from   = ["u_port*.scan_out"]
to     = ["scan_out"]
modes  = ["func"]
reason = "partition scan chain data, static in func mode with scan_en low"

# Partition pins that the crossing search misreads. It applies each mode's
# case analysis but not its set_disable_timing, and sign-off reads a
# partition through one view for all modes, whose arcs come from the
# functional clock pins and from scan_clk. func.sdc disables the scan_clk
# arcs, which the partition's own clock muxes do not pass in func mode, so
# these pins carry core_clk alone; the search reads core_clk+scan_clk on
# them. make check-view-clocks checks what these two entries take on trust:
# every connected partition pin carries no scan_clk in func mode.
[[crossing]]
scheme = "other"
from   = ["u_port*.stg_wr_en", "u_port*.stg_wr_row", "u_port*.stg_wr_data",
          "u_port*.stg_wr_copy", "u_port*.stg_wr_chunk", "u_port*.crd_link_up",
          "u_port*.sts_aligned", "u_port*.sts_lane_lock", "u_port*.sts_deskew_err",
          "u_port*.sts_crc_err", "u_port*.sts_code_err"]
to     = ["u_staging*"]
modes  = ["func"]
reason = "tool: core_clk to core_clk, partition outputs into the staging units, read as core_clk+scan_clk because the search does not apply func.sdc's set_disable_timing on the partition view's scan_clk arcs; checked by make check-view-clocks"

[[crossing]]
scheme = "other"
from   = ["u_staging*.u_slots.slot_free", "u_staging*.cfg_enable"]
to     = ["u_port*.slot_free", "u_port*.cfg_enable"]
modes  = ["func"]
reason = "tool: core_clk to core_clk, top registers into partition inputs, read as core_clk+scan_clk because the search does not apply func.sdc's set_disable_timing on the partition view's scan_clk arcs; checked by make check-view-clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_regfile.acknowledge", "u_regfile.irq_pending", "u_regfile_reset.rst_n_out"]
reason = "register handshake toggles, the interrupt and the core reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_write_held", "u_ahb_slave.request_wdata_held", "u_ahb_slave.request_addr_held", "u_regfile.response_rdata_held"]
reason = "request and response fields, held while the synchronized handshake toggle qualifies them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
to     = ["u_core_rst_sync.meta", "u_core_rst_sync.rst_n_out", "u_hresetn_sync.meta", "u_hresetn_sync.rst_n_out"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer"

# The partition takes its core reset into its lane domains through reset
# synchronizers of its own, which its own crossing check covers
[[crossing]]
scheme = "other"
from   = ["gen_port_reset[*].u_leaf.rst_n_out"]
to     = ["u_port*.core_rst_n"]
modes  = ["func"]
reason = "core reset of each partition, synchronized into the lane domains inside the partition"

# In shift mode the lane resets are bounded from their pins, with no clock
# behind them, and reach the partitions' lane reset pins directly
[[crossing]]
scheme = "other"
from   = ["lane*_rst_n"]
to     = ["u_port*.lane_a_rst_n", "u_port*.lane_b_rst_n"]
modes  = ["shift"]
reason = "lane reset of each partition, asynchronous at the pin, synchronized into its lane domain inside the partition"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# Fabric write addresses are 32-byte aligned (the interface, section 9.1):
# bits 4 to 0 of every channel's address are always 0.
[[allow]]
what   = "constant_output"
names  = ["fab*_addr[0]", "fab*_addr[1]", "fab*_addr[2]", "fab*_addr[3]", "fab*_addr[4]"]
reason = "fabric write addresses are 32-byte aligned, so their five low bits are tied to 0"

# The AHB-Lite slave treats NONSEQ and SEQ alike and ignores IDLE and BUSY
# (the interface, section 11.1), so only htrans[1] is read.
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "only htrans[1] tells an active transfer from IDLE or BUSY; NONSEQ and SEQ are handled alike"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The slave's ERROR state left out where the core reset reaches it between
# the write data and the request: the core_reset run must fail
[[fault]]
patch = "tests/faults/ahb_issue_error.patch"
fails = "bench"
