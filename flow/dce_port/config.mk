# -----------------------------------------------------------------------------
# config.mk
# ORFS settings of the port partition
# -----------------------------------------------------------------------------

PORT_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(PORT_FLOW_DIR)/../common)
PROJECT_ROOT    := $(abspath $(PORT_FLOW_DIR)/../..)
PORT_RTL_DIR    ?= $(PROJECT_ROOT)/rtl/port

export DESIGN_NAME     = dce_port
export DESIGN_NICKNAME = dce_port
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PORT_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The flow SDC leaves scan_mode and scan_en free, so that shift paths are
# repaired for hold together with the functional ones.
export SDC_FILE           = $(PORT_FLOW_DIR)/flow.sdc
export FLOW_SDC           = $(PORT_FLOW_DIR)/flow.sdc
export PORT_SDC_DIR       = $(PORT_FLOW_DIR)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# mapper for the deepest paths and is counted against its 28% ceiling.
export ASAP7_USE_VT   = LVT RVT SLVT

# Synthesis maps at the slow corner, where the 941 ps period binds.
export CORNER         = WC

# Setup is repaired at the slow corner and hold at the fast one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The core period is the tightest one of the partition.
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock full-adder map (FAx1, HAxp5) and the early ABC pass of the
# generic script give slow carry chains here, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flat synthesis keeps each register's path in its name, which the SDC
# queries rely on.
export SYNTH_HIERARCHICAL = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is frozen (Specification, section 8.7). The floorplan hook
# sets DIE_AREA and CORE_AREA from it and stops if the synthesized cells,
# flops at scan size, fill more than PORT_MAX_START_UTILIZATION of the core,
# which would leave placement (PLACE_DENSITY) too little room for the tree
# and the hold buffers.
export PORT_DIE_WIDTH             = 138.294
export PORT_DIE_HEIGHT            = 70.2
export PORT_CORE_MARGIN           = 1.08
export PORT_MAX_START_UTILIZATION = 0.61

export PRE_FLOORPLAN_TCL  = $(PORT_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(PORT_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(PORT_FLOW_DIR)/pdn.tcl

# Pins stay this far from the corners, where the top's channels meet.
export PORT_PIN_CORNER_KEEPOUT = 2.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The CRC and unpack paths bind, so placement follows timing. Routability
# stays on for the 256-bit staging bus at the east edge.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Ten points above the 58% start leave room for the tree and hold buffers.
export PLACE_DENSITY          = 0.68

# Chains are stitched once the flops have their places, one clock tree per
# chain so that shift never crosses between trees.
export POST_GLOBAL_PLACE_TCL  = $(COMMON_FLOW_DIR)/post_global_place.tcl
export SCAN_CHAIN_CLOCKS      = lane_a_clk lane_b_clk core_clk core_clk
export SCAN_CHAIN_END_AVOID   = *_sync.meta*

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# M1 carries the cell pins and the rails, so signal routing starts on M2.
# M6 is left to the supply straps and pins that the top joins from above.
# Clock nets stay on M4 and M5, whose resistance is lowest.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
