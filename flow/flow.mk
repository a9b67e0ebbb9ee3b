# -----------------------------------------------------------------------------
# flow.mk
# Physical flow targets of the partition and the top
# -----------------------------------------------------------------------------

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MK_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow

# Run one stage unless the hash of its inputs matches the saved one and its
# database is still there. Dates are not used, so a checkout or a touch
# never forces a rerun. $(1) stamp, $(2) inputs, $(3) database, $(4) command
define run_stage
	@mkdir -p $(dir $(1))
	@cat $(2) > /dev/null || exit 1; \
	hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $(1) && $(4) && test -f $(3) && echo $$hash > $(1); \
	fi
endef

# -----------------------------------------------------------------------------
# Partition dce_port
# -----------------------------------------------------------------------------

PORT_WORK     := $(PROJECT_ROOT)/build/dce_port
PORT_RESULTS  := $(PORT_WORK)/results/asap7/dce_port/base
PORT_STAMPS   := $(PORT_WORK)/stamps
# Runs repeat exactly only at a fixed thread count: the partition's recorded
# runs from port-route-6 on used 8 threads, the top's 8.
PORT_THREADS  ?= 8

# The platform sets DONT_USE_CELLS after the design's config, so the list
# is given here. DFFHQx4 has no scan twin and must not be mapped.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PORT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_port/config.mk \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_THREADS) \
  DONT_USE_CELLS='$(PORT_DONT_USE)'

# ORFS's run target pipes the tool into tee, so pipefail is needed there to
# let a failing script stop make.
PORT_ORFS_RUN = $(PORT_ORFS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run

PORT_RTL_DIR  ?= $(PROJECT_ROOT)/rtl/port
PORT_SETTINGS := $(PORT_WORK)/stamps/settings.txt

PORT_SYNTH_INPUTS = $(PORT_SETTINGS) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PORT_RTL_DIR)/*.sv)) \
  $(PROJECT_ROOT)/flow/dce_port/config.mk \
  $(PROJECT_ROOT)/flow/dce_port/flow.sdc \
  $(PROJECT_ROOT)/flow/dce_port/func.sdc

PORT_FLOORPLAN_INPUTS = $(PORT_STAMPS)/synth \
  $(PROJECT_ROOT)/flow/dce_port/outline.tcl \
  $(PROJECT_ROOT)/flow/dce_port/pins.tcl \
  $(PROJECT_ROOT)/flow/dce_port/pdn.tcl \
  $(PROJECT_ROOT)/flow/common/scan_swap.tcl

PORT_GPL_INPUTS = $(PORT_STAMPS)/floorplan \
  $(PROJECT_ROOT)/flow/common/scan_stitch.tcl \
  $(PROJECT_ROOT)/flow/common/post_global_place.tcl

PORT_PLACE_INPUTS = $(PORT_STAMPS)/gpl

.PHONY: port-synth port-floorplan port-gpl port-place port-views port-report port-check port-early

# Make's command line and the tool versions go into the first hash
.PHONY: $(PORT_SETTINGS)
$(PORT_SETTINGS):
	@mkdir -p $(dir $@)
	@{ echo "$(PORT_DONT_USE) $(PORT_RTL_DIR)"; yosys -V; openroad -version; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

port-synth: $(PORT_SETTINGS)
	$(call run_stage,$(PORT_STAMPS)/synth,$(PORT_SYNTH_INPUTS),$(PORT_RESULTS)/1_synth.odb,\
	  $(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

port-floorplan: port-synth
	$(call run_stage,$(PORT_STAMPS)/floorplan,$(PORT_FLOORPLAN_INPUTS),$(PORT_RESULTS)/2_floorplan.odb,\
	  $(PORT_ORFS) do-floorplan)

port-gpl: port-floorplan
	$(call run_stage,$(PORT_STAMPS)/gpl,$(PORT_GPL_INPUTS),$(PORT_RESULTS)/3_3_place_gp.odb,\
	  $(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

port-place: port-gpl
	$(call run_stage,$(PORT_STAMPS)/place,$(PORT_PLACE_INPUTS),$(PORT_RESULTS)/3_place.odb,\
	  $(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Stages after placement read backend.mk, which includes config.mk, so
# that their settings never force synthesis to run again.
PORT_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_port/backend.mk \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_THREADS) \
  DONT_USE_CELLS='$(PORT_DONT_USE)'

PORT_CTS_INPUTS = $(PORT_STAMPS)/place \
  $(PROJECT_ROOT)/flow/dce_port/backend.mk \
  $(PROJECT_ROOT)/flow/dce_port/pre_cts.tcl \
  $(PROJECT_ROOT)/flow/dce_port/post_cts.tcl \
  $(PROJECT_ROOT)/flow/common/split_leaves.tcl \
  $(PROJECT_ROOT)/flow/common/clone_clock_gates.tcl \
  $(PROJECT_ROOT)/flow/common/shift_hold.tcl \
  $(PROJECT_ROOT)/flow/dce_port/shift.sdc

PORT_GRT_INPUTS = $(PORT_STAMPS)/cts \
  $(PROJECT_ROOT)/flow/dce_port/pre_global_route.tcl

PORT_ROUTE_INPUTS = $(PORT_STAMPS)/grt
PORT_FINAL_INPUTS = $(PORT_STAMPS)/route

# Setup and hold per clock at both corners, once for each new database
PORT_TIMING := $(PORT_WORK)/timing

define port_timing
	@test $(PORT_TIMING)/$(1).rpt -nt $(PORT_RESULTS)/$(1).odb || \
	$(PORT_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(1) \
	  REPORT_DB=$(PORT_RESULTS)/$(1).odb REPORT_SDC=$(PROJECT_ROOT)/flow/dce_port/func.sdc \
	  REPORT_DIR=$(PORT_TIMING) REPORT_NAME=$(1)
endef

.PHONY: port-cts port-grt port-route port-final

port-cts: port-place
	$(call run_stage,$(PORT_STAMPS)/cts,$(PORT_CTS_INPUTS),$(PORT_RESULTS)/4_cts.odb,\
	  $(PORT_BACKEND) do-4_1_cts do-4_cts && \
	  cp $(PROJECT_ROOT)/flow/dce_port/shift.sdc $(PORT_RESULTS)/4_shift.sdc && \
	  $(PORT_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold)
	$(call port_timing,4_cts)

port-grt: port-cts
	$(call run_stage,$(PORT_STAMPS)/grt,$(PORT_GRT_INPUTS),$(PORT_RESULTS)/5_1_grt.odb,\
	  $(PORT_BACKEND) do-5_1_grt)
	$(call port_timing,5_1_grt)

port-route: port-grt
	$(call run_stage,$(PORT_STAMPS)/route,$(PORT_ROUTE_INPUTS),$(PORT_RESULTS)/5_route.odb,\
	  $(PORT_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call port_timing,5_route)

# The final report saves layout images through the GUI, which needs a
# display unless Qt draws off screen.
port-final: port-route
	$(call run_stage,$(PORT_STAMPS)/final,$(PORT_FINAL_INPUTS),$(PORT_RESULTS)/6_final.gds,\
	  QT_QPA_PLATFORM=offscreen $(PORT_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(call port_timing,6_final)

# -----------------------------------------------------------------------------
# Partition dce_port, hold ECO
# -----------------------------------------------------------------------------

# The ECO is the ORFS variant eco beside base. Its endpoints are found in
# one session per mode on the final database, with sign-off's parasitics
# where sign-off judged that database.
PORT_ECO_RESULTS := $(PORT_WORK)/results/asap7/dce_port/eco
PORT_ECO_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/dce_port
PORT_ECO_THREADS := 4

PORT_ECO_INPUTS = $(PORT_STAMPS)/final \
  $(PROJECT_ROOT)/flow/dce_port/eco.tcl \
  $(PROJECT_ROOT)/flow/dce_port/eco_swap.tcl \
  $(PROJECT_ROOT)/flow/common/eco_vias.tcl \
  $(PROJECT_ROOT)/flow/common/eco_route.tcl \
  $(PROJECT_ROOT)/flow/common/route_repair.tcl \
  $(PROJECT_ROOT)/flow/common/via_spacing.py

PORT_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_port/backend.mk \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_ECO_THREADS) FLOW_VARIANT=eco \
  DONT_USE_CELLS='$(PORT_DONT_USE)'

# The V1 repair may route the whole block again, so it runs on the
# partition's thread count (eco_vias.tcl)
PORT_ECO_VIAS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_port/backend.mk \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_THREADS) FLOW_VARIANT=eco \
  DONT_USE_CELLS='$(PORT_DONT_USE)' SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_vias.tcl RUN_LOG_NAME_STEM=eco_vias

# The routing repair after it (route_repair.tcl): two rounds of find and
# route, each step in a session of its own, then a check. Nets with a wire
# within ROUTE_REPAIR_REACH um of a marker are routed again with the nets
# at it. $(1) is the variant's make command on the router's thread count.
ROUTE_REPAIR_REACH ?= 2.0
route_repair_step = $(1) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=route_repair_$(3)_$(2) \
  ROUTE_REPAIR_STEP=$(2) ROUTE_REPAIR_ROUND=$(3) ROUTE_REPAIR_REACH=$(ROUTE_REPAIR_REACH)
define route_repair
$(call route_repair_step,$(1),find,1) && $(call route_repair_step,$(1),route,1) && \
$(call route_repair_step,$(1),find,2) && $(call route_repair_step,$(1),route,2) && \
$(call route_repair_step,$(1),check,3)
endef
PORT_ROUTE_REPAIR = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_port/backend.mk \
  WORK_HOME=$(PORT_WORK) NUM_CORES=$(PORT_THREADS) FLOW_VARIANT=eco \
  DONT_USE_CELLS='$(PORT_DONT_USE)'

# $(1) step, $(2) mode, $(3) database, $(4) further settings
define port_eco_run
$(PORT_ECO) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/dce_port/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(2) \
  ECO_STEP=$(1) ECO_MODE=$(2) ECO_DB=$(3) ECO_SDC=$(PROJECT_ROOT)/flow/dce_port/$(2).sdc \
  ECO_SIGNOFF_DIR=$(PORT_ECO_SIGNOFF) ECO_FLOW_SDC=$(PORT_RESULTS)/6_final.sdc $(4)
endef

# The variant takes the synthesis netlist and the final SDC from base,
# which the ECO leaves as they are. The V1 repair may route nets again, so
# the checks read the ECO database's own extracted wires.
port-eco: port-final
	$(call run_stage,$(PORT_STAMPS)/eco,$(PORT_ECO_INPUTS),$(PORT_ECO_RESULTS)/6_final.gds,\
	  mkdir -p $(PORT_ECO_RESULTS) && \
	  cp $(addprefix $(PORT_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.sdc) $(PORT_ECO_RESULTS)/ && \
	  $(call port_eco_run,find,func,$(PORT_RESULTS)/6_final.odb) && \
	  $(call port_eco_run,find,shift,$(PORT_RESULTS)/6_final.odb) && \
	  $(call port_eco_run,fix,func,$(PORT_RESULTS)/6_final.odb,ECO_OUT=$(PORT_ECO_RESULTS)/6_eco_func.odb) && \
	  $(call port_eco_run,fix,shift,$(PORT_ECO_RESULTS)/6_eco_func.odb,ECO_WIRES_DB=$(PORT_RESULTS)/6_final.odb \
	    ECO_OUT=$(PORT_ECO_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(PORT_ECO_RESULTS)/6_1_fill.sdc) && \
	  $(PORT_ECO_VIAS) && \
	  $(call route_repair,$(PORT_ROUTE_REPAIR)) && \
	  QT_QPA_PLATFORM=offscreen $(PORT_ECO) do-6_report do-gds && \
	  $(call port_eco_run,check,func,$(PORT_ECO_RESULTS)/6_final.odb) && \
	  $(call port_eco_run,check,shift,$(PORT_ECO_RESULTS)/6_final.odb))

.PHONY: port-eco

# The bad input of the routing repair's check: the partition's ECO database
# with one M2 wire copied onto another net must fail it
PORT_SHORT_RESULTS := $(PORT_WORK)/results/asap7/dce_port/short

.PHONY: route-repair-bad
route-repair-bad:
	@test -f $(PORT_ECO_RESULTS)/6_final.odb || { echo "route-repair-bad: no ECO database under $(PORT_ECO_RESULTS)"; exit 1; }
	mkdir -p $(PORT_SHORT_RESULTS)
	cp $(PORT_ECO_RESULTS)/6_final.odb $(PORT_SHORT_RESULTS)/6_1_fill.odb
	$(PORT_ROUTE_REPAIR) FLOW_VARIANT=short SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/tests/faults/plant_short.tcl RUN_LOG_NAME_STEM=plant_short
	@if $(PORT_ROUTE_REPAIR) FLOW_VARIANT=short SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=route_repair_bad \
	    ROUTE_REPAIR_STEP=check ROUTE_REPAIR_ROUND=bad > $(PORT_WORK)/route_repair_bad.log 2>&1; then \
	  echo "route-repair-bad: the check passed on the bad input"; exit 1; \
	elif grep -q "route_repair_bad: Short on M2" $(PORT_WORK)/route_repair_bad.log; then \
	  echo "route-repair-bad: the planted short fails the check, as it must"; \
	else echo "route-repair-bad: the check failed without the planted short, see $(PORT_WORK)/route_repair_bad.log"; exit 1; fi

# Abstract for the top, one corner per session, from the latest database,
# the hold ECO's where it exists. CI places the partition only through
# global placement, so the views fall back to 3_3_place_gp.odb when no later
# database exists.
PORT_VIEWS   := $(PORT_WORK)/views
PORT_LATEST   = $(lastword $(wildcard $(addprefix $(PORT_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
PORT_VIEW_DB  = $(lastword $(wildcard $(addprefix $(PORT_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb) \
                  $(PORT_ECO_RESULTS)/6_final.odb))

# The platform has no list for the typical corner under the name that
# read_liberty.tcl looks up, so it is passed as TYPICAL_LIB_FILES.
define port_view
	$(PORT_ORFS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	  VIEW_DB=$(PORT_VIEW_DB) VIEW_SDC=$(PROJECT_ROOT)/flow/dce_port/views.sdc VIEW_DIR=$(PORT_VIEWS)
endef

port-views:
	@test -n "$(PORT_VIEW_DB)" || { echo "port-views: no placed database under $(PORT_RESULTS)"; exit 1; }
	@mkdir -p $(PORT_VIEWS)
	@echo "port-views: from $(notdir $(PORT_VIEW_DB))"
	$(call port_view,slow)
	$(call port_view,typical)
	$(call port_view,fast)
	$(PORT_ORFS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/clock_latency.tcl RUN_LOG_NAME_STEM=views_latency_slow \
	  CORNERS=slow VIEW_DB=$(PORT_VIEW_DB) VIEW_SDC=$(PROJECT_ROOT)/flow/dce_port/views.sdc VIEW_DIR=$(PORT_VIEWS)

# Views of the partition after its clock tree, for the top's synthesis and
# placement, so that those start while the partition is routed. Their LEF
# must equal the routed partition's: the power grid already covers M1 to M6,
# so the abstract blocks the same layers, and top-cts compares the two
# files before the top goes on with the final views. Their timing is that of
# the tree on placement parasitics; the top's tree and every later stage read
# the final views (TOP_BACKEND_VIEWS).
PORT_EARLY_VIEWS := $(PORT_WORK)/views_cts

PORT_EARLY_VIEWS_INPUTS = $(PORT_STAMPS)/cts \
  $(PROJECT_ROOT)/flow/common/write_views.tcl \
  $(PROJECT_ROOT)/flow/dce_port/views.sdc \
  $(PROJECT_ROOT)/flow/dce_port/flow.sdc

define port_early_view
$(PORT_ORFS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_cts_$(1) \
  CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
  VIEW_DB=$(PORT_RESULTS)/4_cts.odb VIEW_SDC=$(PROJECT_ROOT)/flow/dce_port/views.sdc VIEW_DIR=$(PORT_EARLY_VIEWS)
endef

.PHONY: port-early-views
port-early-views: port-cts
	$(call run_stage,$(PORT_STAMPS)/early_views,$(PORT_EARLY_VIEWS_INPUTS),$(PORT_EARLY_VIEWS)/dce_port_fast.lib,\
	  mkdir -p $(PORT_EARLY_VIEWS) && \
	  $(call port_early_view,slow) && \
	  $(call port_early_view,typical) && \
	  $(call port_early_view,fast))

# Cell classes, SLVT share and slow-corner timing of the latest database
PORT_SLVT_LIMIT ?= 28

port-report:
	@test -n "$(PORT_LATEST)" || { echo "port-report: no placed database under $(PORT_RESULTS)"; exit 1; }
	$(PORT_ORFS_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  CORNERS=slow REPORT_DB=$(PORT_LATEST) REPORT_SDC=$(PROJECT_ROOT)/flow/dce_port/func.sdc \
	  REPORT_FILE=$(PORT_WORK)/placed_report.txt REPORT_SLVT_LIMIT=$(PORT_SLVT_LIMIT)
	@cat $(PORT_WORK)/placed_report.txt

# The checks read the globally placed database by default, which CI builds
PORT_CHECK_DB ?= 3_3_place_gp.odb

port-check:
	cd $(PROJECT_ROOT) && CHECK_LEVEL=dce_port CHECK_RESULTS=$(PORT_RESULTS) CHECK_DB=$(PORT_CHECK_DB) \
	  CHECK_CONFIG=flow/dce_port/config.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Constraints and taps before routing, on the globally placed database
port-early:
	cd $(PROJECT_ROOT) && signoff run signoff/dce_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb

# -----------------------------------------------------------------------------
# Top dce_top
# -----------------------------------------------------------------------------

TOP_WORK     := $(PROJECT_ROOT)/build/dce_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/dce_top/base
TOP_STAMPS   := $(TOP_WORK)/stamps
TOP_THREADS  ?= 8
TOP_DONT_USE := $(PORT_DONT_USE)

# The partition's abstract for synthesis and placement: the views after its
# clock tree (port-early-views), so that the top need not wait for the
# partition's detailed route. CI, which builds the partition only through
# global placement, names the views of port-views instead.
TOP_PORT_VIEWS ?= $(PORT_EARLY_VIEWS)
TOP_PORT_VIEWS_TARGET = $(if $(filter $(PORT_EARLY_VIEWS),$(TOP_PORT_VIEWS)),port-early-views)
TOP_PORT_FILES  = $(TOP_PORT_VIEWS)/dce_port.lef \
                  $(TOP_PORT_VIEWS)/dce_port_slow.lib \
                  $(TOP_PORT_VIEWS)/dce_port_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PORT_VIEWS=$(TOP_PORT_VIEWS)

TOP_SETTINGS := $(TOP_STAMPS)/settings.txt

TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(TOP_PORT_FILES) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(PROJECT_ROOT)/flow/dce_top/config.mk \
  $(PROJECT_ROOT)/flow/dce_top/flow.sdc \
  $(PROJECT_ROOT)/flow/dce_top/func.sdc

TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth \
  $(PROJECT_ROOT)/flow/dce_top/floorplan.tcl \
  $(PROJECT_ROOT)/flow/dce_top/macro_place.tcl \
  $(PROJECT_ROOT)/flow/dce_top/pin_place.tcl \
  $(PROJECT_ROOT)/flow/dce_top/corridor.tcl \
  $(PROJECT_ROOT)/flow/dce_top/pdn.tcl \
  $(PROJECT_ROOT)/flow/common/scan_swap.tcl

TOP_GPL_INPUTS = $(TOP_STAMPS)/floorplan \
  $(PROJECT_ROOT)/flow/dce_top/post_global_place.tcl \
  $(PROJECT_ROOT)/flow/dce_top/stage_moves.tcl \
  $(PROJECT_ROOT)/flow/dce_top/output_stage.tcl \
  $(PROJECT_ROOT)/flow/dce_top/spine_stage.tcl \
  $(PROJECT_ROOT)/flow/dce_top/reset_leaves.tcl \
  $(PROJECT_ROOT)/flow/common/post_global_place.tcl \
  $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

TOP_PLACE_INPUTS = $(TOP_STAMPS)/gpl \
  $(PROJECT_ROOT)/flow/dce_top/notch_clamp.tcl

.PHONY: top-synth top-floorplan top-gpl top-place top-report top-check

.PHONY: $(TOP_SETTINGS)
$(TOP_SETTINGS):
	@mkdir -p $(dir $@)
	@{ echo "$(TOP_DONT_USE) $(TOP_PORT_VIEWS)"; yosys -V; openroad -version; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

top-synth: $(TOP_SETTINGS) $(TOP_PORT_VIEWS_TARGET)
	$(call run_stage,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call run_stage,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,\
	  $(TOP_ORFS) do-floorplan)

top-gpl: top-floorplan
	$(call run_stage,$(TOP_STAMPS)/gpl,$(TOP_GPL_INPUTS),$(TOP_RESULTS)/3_3_place_gp.odb,\
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-gpl
	$(call run_stage,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb,\
	  $(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Cell classes, SLVT share and slow-corner timing of the placed top
top-report:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "top-report: no placed database under $(TOP_RESULTS)"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  CORNERS=slow REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(PROJECT_ROOT)/flow/dce_top/func.sdc \
	  REPORT_FILE=$(TOP_WORK)/placed_report.txt REPORT_SLVT_LIMIT=28
	@cat $(TOP_WORK)/placed_report.txt

top-check:
	cd $(PROJECT_ROOT) && CHECK_LEVEL=dce_top CHECK_RESULTS=$(TOP_RESULTS) \
	  CHECK_CONFIG=flow/dce_top/config.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Top dce_top, clock tree to GDS
# -----------------------------------------------------------------------------

# Stages after placement read backend.mk, which includes config.mk, so
# that their settings never force synthesis to run again. They read the
# partition's views from TOP_BACKEND_VIEWS, the final views of port-views,
# whose LEF must be that of the placement's views, since the placed
# database carries the partition's abstract.
TOP_BACKEND_VIEWS ?= $(PORT_WORK)/views
TOP_BACKEND_FILES  = $(TOP_BACKEND_VIEWS)/dce_port.lef \
                     $(TOP_BACKEND_VIEWS)/dce_port_slow.lib \
                     $(TOP_BACKEND_VIEWS)/dce_port_fast.lib \
                     $(TOP_BACKEND_VIEWS)/dce_port_slow_latency.txt

TOP_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_top/backend.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PORT_VIEWS=$(TOP_BACKEND_VIEWS)

TOP_CTS_INPUTS = $(TOP_STAMPS)/place $(TOP_BACKEND_FILES) \
  $(PROJECT_ROOT)/flow/dce_top/backend.mk \
  $(PROJECT_ROOT)/flow/dce_top/pre_cts.tcl \
  $(PROJECT_ROOT)/flow/dce_top/post_cts.tcl \
  $(PROJECT_ROOT)/flow/dce_top/leaf_feeds.tcl \
  $(PROJECT_ROOT)/flow/dce_top/sram_clocks.tcl \
  $(PROJECT_ROOT)/flow/dce_top/partition_clocks.tcl \
  $(PROJECT_ROOT)/flow/dce_top/view_latency.tcl \
  $(PROJECT_ROOT)/flow/dce_top/port_clocks.tcl \
  $(PROJECT_ROOT)/flow/dce_top/shift_hold.tcl \
  $(PROJECT_ROOT)/flow/dce_top/shift.sdc

TOP_GRT_SETTINGS := $(TOP_STAMPS)/grt_settings.txt
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts $(TOP_GRT_SETTINGS) \
  $(PROJECT_ROOT)/flow/dce_top/pre_global_route.tcl \
  $(PROJECT_ROOT)/flow/dce_top/post_global_route.tcl \
  $(PROJECT_ROOT)/flow/dce_top/grt_hold.tcl

# Detailed route ends at iteration 64. A trial may end it earlier with
# TOP_ROUTE_ITERATIONS, the router's -droute_end_iter, whose iteration still
# runs (1 ends after iterations 0 and 1); it then skips the antenna repair
# after detailed route, since each round of that repair is another full
# detailed route. The count is part of the stage's inputs, so that a full
# route follows a trial.
TOP_ROUTE_ITERATIONS ?= 64
TOP_ROUTE_SETTINGS   := $(TOP_STAMPS)/route_settings.txt
TOP_ROUTE_ANTENNA_SKIP = $(if $(filter 64,$(TOP_ROUTE_ITERATIONS)),0,1)

TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt $(TOP_ROUTE_SETTINGS)

# Detailed route is most of the top's run time and scales with threads, so
# it runs on 14, the rest of the top on TOP_THREADS. The count is fixed,
# since the router's result depends on it.
TOP_ROUTE_THREADS ?= 14
# The partitions' layout in the top's GDS: the hold ECO's where it exists
TOP_PORT_GDS = $(firstword $(wildcard $(PORT_ECO_RESULTS)/6_final.gds) $(PORT_RESULTS)/6_final.gds)

# The GDS merge adds a cell to one of the same name. The partition's GDS
# holds its own copies of the standard cells and its own vias, so the top's
# standard cells got their shapes twice and a via named alike at both levels
# got both drawings (run top-route-3). The merge is given a copy in which
# the kit's cells are empty and the partition's own cells carry its name.
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),python3)
TOP_PORT_MACRO_GDS := $(TOP_WORK)/objects/dce_port_macro.gds
top_port_macro_gds = $(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/macro_gds.py $(TOP_PORT_GDS) dce_port \
  $(TOP_PORT_MACRO_GDS) $(call flat_flow_variable,GDS_FILES)

TOP_FINAL_INPUTS = $(TOP_STAMPS)/route \
  $(PROJECT_ROOT)/flow/dce_top/pre_final_report.tcl $(TOP_PORT_GDS) \
  $(PROJECT_ROOT)/scripts/macro_gds.py

TOP_TIMING := $(TOP_WORK)/timing

define top_timing
	@test $(TOP_TIMING)/$(1).rpt -nt $(TOP_RESULTS)/$(1).odb || \
	$(TOP_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(1) \
	  REPORT_DB=$(TOP_RESULTS)/$(1).odb REPORT_SDC=$(PROJECT_ROOT)/flow/dce_top/func.sdc \
	  REPORT_DIR=$(TOP_TIMING) REPORT_NAME=$(1)
endef

.PHONY: top-cts top-grt top-route top-final

top-cts: top-place
	@cmp $(TOP_PORT_VIEWS)/dce_port.lef $(TOP_BACKEND_VIEWS)/dce_port.lef || \
	  { echo "top-cts: the partition's LEF in $(TOP_BACKEND_VIEWS) differs from that of the placement"; exit 1; }
	$(call run_stage,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb,\
	  $(TOP_BACKEND) do-4_1_cts do-4_cts && \
	  cp $(PROJECT_ROOT)/flow/dce_top/shift.sdc $(TOP_RESULTS)/4_shift.sdc && \
	  $(TOP_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/dce_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold)
	$(call top_timing,4_cts)

# Hold is repaired after the tree. At global route the flow's repair went
# on for an hour at -33 ps on SRAM inputs (run top-cts-2), and with the SRAM
# inputs met it still managed only 230 of its iterations on 943 endpoints
# in a quarter of an hour (run top-route-3), so there it repairs setup and
# design rules only. Setup, against the project's SDC read again on the
# global route's parasitics, and hold are then repaired after global route
# by post_global_route.tcl, in a session of its own (grt_hold.tcl), hold to
# TOP_GRT_HOLD_REPAIR_MARGIN (ps) at the fast
# corner, on the global route's parasitics written once (trial
# top-grt-hold-1), and the routed ECO mends what routing changes.
TOP_GRT_HOLD_MARGIN        ?= -1000
# The repair runs on 4 threads, as in its trial. (In top-route-4 it stopped
# on signal 11 on 8 threads and on 4: its report read a path's slack after
# the next query had freed it, which post_global_route.tcl no longer does.)
TOP_GRT_HOLD_THREADS       := 4
# Routing took some fast-corner hold paths about 20 ps below their global
# route figure (top-route-4: -14.6 ps at global route, -33.7 ps routed), so
# the repair aims 15 ps above zero.
TOP_GRT_HOLD_REPAIR_MARGIN ?= 15
# The hold repair judges setup on placement estimates of the nets it
# changes. In top-route-9 it ended at +1.3 ps on those estimates and at
# -20.7 ps once the changed nets were routed globally (21 endpoints on
# drain 1's lookup register, whose inputs took the hold buffers), so it
# keeps this much setup slack (ps) at the slow corner.
TOP_GRT_HOLD_SETUP_GUARD   ?= 25

# The repair's settings are part of the stage's inputs
.PHONY: $(TOP_GRT_SETTINGS)
$(TOP_GRT_SETTINGS):
	@mkdir -p $(dir $@)
	@echo "hold margin $(TOP_GRT_HOLD_MARGIN) repair margin $(TOP_GRT_HOLD_REPAIR_MARGIN) setup guard $(TOP_GRT_HOLD_SETUP_GUARD) threads $(TOP_GRT_HOLD_THREADS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

top-grt: top-cts $(TOP_GRT_SETTINGS)
	$(call run_stage,$(TOP_STAMPS)/grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,\
	  $(TOP_BACKEND) HOLD_SLACK_MARGIN=$(TOP_GRT_HOLD_MARGIN) do-5_1_grt && \
	  $(TOP_BACKEND) NUM_CORES=$(TOP_GRT_HOLD_THREADS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/dce_top/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold \
	    TOP_GRT_HOLD_REPAIR_MARGIN=$(TOP_GRT_HOLD_REPAIR_MARGIN) TOP_GRT_HOLD_SETUP_GUARD=$(TOP_GRT_HOLD_SETUP_GUARD))
	$(call top_timing,5_1_grt)

.PHONY: $(TOP_ROUTE_SETTINGS)
$(TOP_ROUTE_SETTINGS):
	@mkdir -p $(dir $@)
	@echo "iterations $(TOP_ROUTE_ITERATIONS) threads $(TOP_ROUTE_THREADS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

top-route: top-grt $(TOP_ROUTE_SETTINGS)
	$(call run_stage,$(TOP_STAMPS)/route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_route.odb,\
	  $(TOP_BACKEND) NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=$(TOP_ROUTE_ANTENNA_SKIP) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call top_timing,5_route)

top-final: top-route
	$(call run_stage,$(TOP_STAMPS)/final,$(TOP_FINAL_INPUTS),$(TOP_RESULTS)/6_final.gds,\
	  mkdir -p $(dir $(TOP_PORT_MACRO_GDS)) && $(top_port_macro_gds) && \
	  QT_QPA_PLATFORM=offscreen $(TOP_BACKEND) ADDITIONAL_GDS=$(TOP_PORT_MACRO_GDS) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(call top_timing,6_final)

# -----------------------------------------------------------------------------
# Top dce_top, hold ECO
# -----------------------------------------------------------------------------

# Like the partition's, the ECO is the ORFS variant eco beside base: nets
# named apart from their instances and extracted again, then
# threshold-voltage swaps on the final database for setup, then for hold,
# with no new wiring, then the V1 repair (eco_vias.tcl, which reroutes only
# where a router cut stands too near a cell's own V1), then the final
# report and GDS of the variant (the
# report on TOP_ECO_THREADS). top-eco-check fails while hold misses at the
# fast corner or setup at the slow corner is under TOP_ECO_SETUP_FLOOR (ps).
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/dce_top/eco
TOP_ECO_THREADS := 8
TOP_ECO_SETUP_FLOOR ?= 0

TOP_ECO_INPUTS = $(TOP_STAMPS)/final \
  $(PROJECT_ROOT)/flow/dce_top/eco.tcl $(PROJECT_ROOT)/scripts/macro_gds.py \
  $(PROJECT_ROOT)/flow/common/eco_vias.tcl $(PROJECT_ROOT)/flow/common/via_spacing.py \
  $(PROJECT_ROOT)/flow/common/eco_route.tcl $(PROJECT_ROOT)/flow/common/route_repair.tcl

TOP_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dce_top/backend.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_ECO_THREADS) FLOW_VARIANT=eco \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PORT_VIEWS=$(TOP_BACKEND_VIEWS)

# The V1 repair of the partition's ECO (eco_vias.tcl), on the router's
# thread count, since a retry routes the whole top again
TOP_ECO_VIAS = $(TOP_ECO) NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) \
  SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_vias.tcl RUN_LOG_NAME_STEM=eco_vias

# $(1) step, $(2) database, $(3) parasitics, $(4) further settings
define top_eco_run
$(TOP_ECO) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/dce_top/eco.tcl RUN_LOG_NAME_STEM=eco_$(1) \
  ECO_STEP=$(1) ECO_DB=$(2) ECO_SPEF=$(3) ECO_SDC=$(PROJECT_ROOT)/flow/dce_top/func.sdc \
  ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) $(4)
endef

.PHONY: top-eco top-eco-check

top-eco: top-final
	$(call run_stage,$(TOP_STAMPS)/eco,$(TOP_ECO_INPUTS),$(TOP_ECO_RESULTS)/6_final.gds,\
	  mkdir -p $(TOP_ECO_RESULTS) && \
	  cp $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 6_final.sdc) $(TOP_ECO_RESULTS)/ && \
	  $(call top_eco_run,names,$(TOP_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_0_names.spef,\
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_0_names.odb) && \
	  $(call top_eco_run,fix,$(TOP_ECO_RESULTS)/6_0_names.odb,$(TOP_ECO_RESULTS)/6_0_names.spef,\
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc \
	    ECO_FLOW_SDC=$(TOP_RESULTS)/6_final.sdc) && \
	  $(TOP_ECO_VIAS) && \
	  $(call route_repair,$(TOP_ECO) NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS)) && \
	  mkdir -p $(dir $(TOP_PORT_MACRO_GDS)) && $(top_port_macro_gds) && \
	  QT_QPA_PLATFORM=offscreen $(TOP_ECO) ADDITIONAL_GDS=$(TOP_PORT_MACRO_GDS) do-6_report do-gds)

# The check reads any variant's final database: TOP_ECO_CHECK_DIR=$(TOP_RESULTS)
# judges the layout before the ECO.
TOP_ECO_CHECK_DIR ?= $(TOP_ECO_RESULTS)

top-eco-check:
	$(call top_eco_run,check,$(TOP_ECO_CHECK_DIR)/6_final.odb,$(TOP_ECO_CHECK_DIR)/6_final.spef)

# Global-route congestion map of the top after the tree, as a grid file and
# a picture. The GUI fills the heat map, so it runs off screen.
TOP_CONGESTION := $(TOP_WORK)/congestion
TOP_MAP_WINDOW ?= 185,120,300,199

.PHONY: top-congestion
top-congestion:
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "top-congestion: no clock tree database under $(TOP_RESULTS)"; exit 1; }
	@mkdir -p $(TOP_CONGESTION)
	QT_QPA_PLATFORM=offscreen $(TOP_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run OR_ARGS=-gui \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion \
	  MAP_DB=$(TOP_RESULTS)/4_cts.odb MAP_FILE=$(TOP_CONGESTION)/dce_top.csv
	MAP_FILE=$(TOP_CONGESTION)/dce_top.csv MAP_IMAGE=$(TOP_CONGESTION)/dce_top.png MAP_WINDOW=$(TOP_MAP_WINDOW) \
	  python3 $(PROJECT_ROOT)/scripts/congestion_picture.py | tee $(TOP_CONGESTION)/figures.txt

# Abstract and Liberty of the routed top, one corner per session
TOP_VIEWS := $(TOP_WORK)/views

define top_view
	$(TOP_BACKEND) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(TOP_BACKEND_VIEWS)/dce_port_typical.lib' \
	  VIEW_DB=$(TOP_ECO_RESULTS)/6_final.odb VIEW_SDC=$(PROJECT_ROOT)/flow/dce_top/views.sdc VIEW_DIR=$(TOP_VIEWS)
endef

.PHONY: top-views
top-views:
	@test -f $(TOP_ECO_RESULTS)/6_final.odb || { echo "top-views: no ECO database under $(TOP_ECO_RESULTS)"; exit 1; }
	@mkdir -p $(TOP_VIEWS)
	$(call top_view,slow)
	$(call top_view,typical)
	$(call top_view,fast)

