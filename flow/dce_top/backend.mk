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

# The partitions' clock pins are balanced by the insertion delay that their
# views give, so the top's registers meet the partitions' registers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# A BUFx12 drives 100 um of M5 with a sharp edge. The builder's shorter
# default put three repeaters on every branch of the 650 um die.
export CTS_BUF_DISTANCE = 100

# Leaf clusters of at most 20 sinks within 40 um keep the leaf nets short
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/pre_cts.tcl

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

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
