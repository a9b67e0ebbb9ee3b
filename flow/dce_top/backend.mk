# -----------------------------------------------------------------------------
# backend.mk
# ORFS settings of dce_top from clock tree to GDS
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The clock muxes select their clock ahead of the reference pins that the
# SDC sets after the tree, and report_checks -from then never ends.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# A BUFx12 drives 100 um of M5 with a sharp edge. The builder's shorter
# default put three repeaters on every branch of the 650 um die.
export CTS_BUF_DISTANCE = 100

# The clock gates are plain sinks. Taken as macros with the delay of their
# subtrees, they got a tree of their own, balanced by chains of delay
# buffers, and the top's registers spread over 240 ps instead of 160, with
# three times the hold misses before repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay \
  -buf_list $(CTS_BUF_LIST)

export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/pre_cts.tcl

# Leaves that the builder hung on a far branch are fed from the nearest
# branch of the tree's last level (leaf_feeds.tcl): over 60 um (x plus y)
# from their driver, to a branch at least 20 um nearer with fewer than 40
# loads. In top-route-7, 44 leaves stood 60 to 131 um from their drivers.
export LEAF_FEED_MAX_UM     = 60
export LEAF_FEED_GAIN_UM    = 20
export LEAF_FEED_MAX_FANOUT = 40

# The partitions' registers follow their clock pin by the mean register
# arrival that the partition's views record at the slow corner, and the
# branch to the pins is balanced to it (view_latency.tcl).
export PARTITION_VIEW_LATENCY = $(PORT_VIEWS)/dce_port_slow_latency.txt
export PARTITION_CLOCK_CELL   = BUFx12_ASAP7_75t_L

# Lead of the SRAM clocks over the partitions' registers at the slow corner,
# in ps. At 20 the SRAM inputs missed hold at the fast corner by up to 36 ps
# after global route; 50 cut the hold misses before repair by at least a
# third at no cost in setup (runs top-route-1, top-cts-3).
export SRAM_CLOCK_LEAD = 50

# SRAM clocks are padded with this cell up to the target less the tolerance
# (ps), so they land within it of the target (sram_clocks.tcl)
export SRAM_CLOCK_PAD_CELL     = BUFx2_ASAP7_75t_L
# Cell of the SRAM branch beside the stack, below the top's clock mux
export SRAM_BRANCH_CELL        = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_TOLERANCE_PS = 10

# Port registers within 5% of the period of the mean register arrival
# (port_clocks.tcl): clock gates of late ones move up the tree, early ones
# get delay buffers of this cell, to a window of -20 to +30 ps at the slow
# corner after the tree. A BUFx4 gave 25 to 40 ps a stage in trial
# top-cts-6. Register clock pins over 55 ps at the slow corner get a buffer
# of their own, for the 60 ps that sign-off allows at the typical corner.
export PORT_CLOCK_CELL     = BUFx4_ASAP7_75t_L
export PORT_CLOCK_EARLY_PS = 20
export PORT_CLOCK_LATE_PS  = 30
export PORT_CLOCK_SLEW_PS  = 55

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_TREE_SDC           = $(TOP_FLOW_DIR)/flow.sdc

# Hold at the top reads a few ps worse in flat timing than against the views
export HOLD_SLACK_MARGIN = 5

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The routed top of run top-route-2 had 275 pins over the 320 ps slew limit at
# the slow corner, on long nets that detailed route lengthened, so repair
# works to tighter limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Each iteration writes its markers (5_route_drc.rpt-N), so that a route
# stopped early still shows where the router struggles.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 1

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
