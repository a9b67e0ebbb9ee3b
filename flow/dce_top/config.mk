# -----------------------------------------------------------------------------
# config.mk
# ORFS configuration of the top level dce_top
# -----------------------------------------------------------------------------

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = dce_top
export DESIGN_NICKNAME = dce_top
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and views
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      = $(TOP_FLOW_DIR)/flow.sdc
export FLOW_SDC      = $(TOP_FLOW_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition's views come from its own flow; override PORT_VIEWS to use another abstract
PORT_VIEWS   ?= $(PROJECT_DIR)/build/dce_port/views
PORT_LEF      = $(PORT_VIEWS)/dce_port.lef
PORT_SLOW_LIB = $(PORT_VIEWS)/dce_port_slow.lib
PORT_FAST_LIB = $(PORT_VIEWS)/dce_port_fast.lib

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_SLOW_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The fakeregfile has a typical view only, so both corners read it and the SDC derates it
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_FAST_LIB)
export ASAP7_USE_VT    = LVT RVT SLVT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0

# The stock full-adder map gives a ripple chain of about 40 levels in the
# 43-bit fabric address, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The L in um, derived in the specification's floorplan section. The long leg
# holds the partition stack and its SRAM pairs, and the short leg's reach east
# sets the starting utilization to 52%.
export LONG_LEG_WIDTH        = 220.536
export SHORT_LEG_HEIGHT      = 200.07
export TOP_START_UTILIZATION = 0.52

export DIE_AREA  = 0 0  430.056 0  430.056 200.07  220.536 200.07  220.536 648.0  0 648.0
export CORE_AREA = 2.16 2.16  427.896 2.16  427.896 197.91  218.376 197.91  218.376 645.84  2.16 645.84

# Macros and pins are placed in the floorplan step, so the macro placer and pin placer find nothing to do
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_TAPCELL_TCL    = $(TOP_FLOW_DIR)/corridor.tcl

export PARTITION_CHANNEL_UM     = 12.0
export PARTITION_WEST_COLUMN_UM = 4.32
export SRAM_PAIR_CHANNEL_UM     = 10.8
export SRAM_GAP_UM              = 5.4
export MACRO_ROWS_HALO_X        = 1.08
export MACRO_ROWS_HALO_Y        = 1.08

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# The register file and completion counters packed to 2.6 cells per um2 and
# held nearly half of the router's markers (run top-route-2), so every cell
# keeps a free site on each side once legalized.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/notch_clamp.tcl

# The top's own chains are scan_in[35:32] to scan_out[35:32], stitched after
# the stage moves
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export SCAN_CHAIN_FIRST      = 32
export SCAN_CHAIN_CLOCKS     = core_clk core_clk core_clk hclk
export SCAN_CHAIN_END_AVOID  = *_sync.meta*

# Each chain ends on a register of a fixed group, which the static scan
# crossing of the sign-off configuration names
export SCAN_CHAIN_END_PREFER = u_staging* u_staging* u_staging* u_ahb_slave.request_*_held*

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
