# -----------------------------------------------------------------------------
# backend.mk
# ORFS settings of dce_port from clock tree to GDS
# -----------------------------------------------------------------------------

# The stages up to placement keep config.mk alone, so that a change here
# never forces synthesis and placement to run again.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The clock mux selects its clock ahead of the reference pins that the SDC
# sets after the tree, and report_checks -from then never ends. The stock
# metrics are skipped and report_timing.tcl reports each stage instead.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The partition's share of the core_clk insertion is 250 ps from its pin.
# With BUFx12 LVT the tree read 327 to 361 ps at the slow corner; SLVT
# BUFx16f and BUFx12, clusters of 30 sinks within 60 um and the SLVT entry
# muxes and clock gates of pre_cts.tcl read 225 to 278 ps, with half the
# tree buffers and a fifth fewer hold buffers (run clock-trial-1).
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL  = $(PORT_FLOW_DIR)/pre_cts.tcl

# Each core clock gate drives its registers through clones placed among
# them, one for every group of at most this many registers within this span
# (x plus y, um), in place of the tree builder's three levels below the gate.
# With the gates' H-trees the core tree read 301 ps of insertion and 101 ps
# of skew at SS (run port-route-7), with the clones 250.7 and 74.3 ps (run
# port-tree-1, trial b).
export CLOCK_GATE_GROUP_SIZE = 20
export CLOCK_GATE_GROUP_SPAN = 40
export CLOCK_GATE_CELL       = ICGx8DC_ASAP7_75t_SL

# A leaf whose sinks span more than this (x plus y, um) is split by
# post_cts.tcl: of 30-sink leaves, one of 132.6 um read 67.2 ps of clock slew
# at TT against 60 (run port-route-5), and one of 88.9 um 61.7 ps (run
# port-route-6), while the 30-sink leaves up to 59.7 um passed there.
export CLOCK_LEAF_MAX_SPAN = 75

# Port budgets count from the mean register arrival, which exists only once
# the tree is built, so repair waits for the SDC to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PORT_FLOW_DIR)/post_cts.tcl
export PORT_TREE_SDC          = $(PORT_FLOW_DIR)/flow.sdc

# Hold inside the partition reads a few ps worse in flat timing of the top
# than alone, and with 5 ps one shift path still missed by 2.9 ps at sign-off
# (run port-route-3), so hold is repaired with this margin (ps).
export HOLD_SLACK_MARGIN = 15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PORT_FLOW_DIR)/pre_global_route.tcl

# Long scan and logic nets came out of routing up to 26% slower than their
# global-route estimate, antenna diodes included: at a 10% margin three
# pins missed the 320 ps slew limit by up to 43 ps (run port-route-3).
export SLEW_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
