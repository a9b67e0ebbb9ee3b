# -----------------------------------------------------------------------------
# checks.mk
# The project's own short checks beside sign-off
# -----------------------------------------------------------------------------

CHECKS_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_WORK         ?= $(CHECKS_DIR)/build/checks
CHECK_OPENROAD     := openroad -no_init -no_splash -threads 2 -exit

# Each level's results are those of its ECO where that exists
LEVEL              ?= dce_port
PORT_ECO_FINAL     := $(CHECKS_DIR)/build/dce_port/results/asap7/dce_port/eco
CHECK_PORT_RESULTS ?= $(if $(wildcard $(PORT_ECO_FINAL)/6_final.odb),$(PORT_ECO_FINAL),$(CHECKS_DIR)/build/dce_port/results/asap7/dce_port/base)
TOP_ECO_FINAL      := $(CHECKS_DIR)/build/dce_top/results/asap7/dce_top/eco
CHECK_TOP_RESULTS  ?= $(if $(wildcard $(TOP_ECO_FINAL)/6_final.odb),$(TOP_ECO_FINAL),$(CHECKS_DIR)/build/dce_top/results/asap7/dce_top/base)
CHECK_RESULTS      ?= $(if $(filter dce_port,$(LEVEL)),$(CHECK_PORT_RESULTS),$(CHECK_TOP_RESULTS))

# Newest database of the level among the stages that a check can read
newest    = $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)) | head -1))
latest_db = $(call newest,$(addprefix $(CHECK_RESULTS)/,$(1)))
PLACED_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb
TREE_STAGES   := 6_final.odb 5_route.odb 4_cts.odb
CELL_STAGES   := $(PLACED_STAGES) 2_floorplan.odb 1_synth.odb

DB      ?= $(call latest_db,$(PLACED_STAGES))
TREE_DB ?= $(call latest_db,$(TREE_STAGES))
CELL_DB ?= $(call latest_db,$(CELL_STAGES))
NETLIST ?=
SPEF    ?=
SDC     ?=
CORNERS ?= slow fast

# The top's cells are counted with those of the partition that it places
CHECK_PORT_DB ?= $(call newest,$(addprefix $(CHECK_PORT_RESULTS)/,$(PLACED_STAGES)))
CELL_PORT_DB  ?= $(call newest,$(addprefix $(CHECK_PORT_RESULTS)/,$(CELL_STAGES)))

# At the top the partitions are read flat, from the netlists and
# parasitics that make flat-timing reads: those beside each level's final
# database, or else the ones it wrote from that database, with its
# parasitics of the nets that cross the partition boundary.
FLAT_CHECK_WORK ?= $(CHECKS_DIR)/build/flat
flat_input      = $(firstword $(wildcard $(1)/6_final.$(3)) $(FLAT_CHECK_WORK)/$(2).$(3))
TOP_FLAT_NETLIST = $(call flat_input,$(CHECK_TOP_RESULTS),dce_top,v) $(call flat_input,$(CHECK_PORT_RESULTS),dce_port,v)
TOP_FLAT_SPEF    = $(foreach port,0 1 2 3 4 5 6 7,u_port$(port)=$(call flat_input,$(CHECK_PORT_RESULTS),dce_port,spef)) \
                   $(call flat_input,$(CHECK_TOP_RESULTS),dce_top,spef) $(FLAT_CHECK_WORK)/boundary.spef
FLAT_LEVEL       = $(and $(filter dce_top,$(LEVEL)),$(if $(NETLIST),,1))
TREE_NETLIST     = $(if $(FLAT_LEVEL),$(TOP_FLAT_NETLIST),$(NETLIST))
TREE_SPEF        = $(if $(FLAT_LEVEL),$(TOP_FLAT_SPEF),$(SPEF))

.PHONY: checks check-four-state check-gray check-clocks check-clocks-bad check-vt check-scan check-flat-inputs

checks: check-four-state check-gray check-clocks check-vt check-scan

# -----------------------------------------------------------------------------
# Four-state reset run on netlists
# -----------------------------------------------------------------------------

FOUR_STATE_LEVEL ?= dce_top

# Icarus 13 cannot build the partition's RTL (packed array parameters in the
# CRC check), so the top runs on its synthesized netlist with the
# partition's final one
FOUR_STATE_NETLIST ?= $(CHECKS_DIR)/build/dce_top/results/asap7/dce_top/base/1_2_yosys.v \
                      $(CHECK_PORT_RESULTS)/6_final.v

check-four-state:
	LEVEL=$(FOUR_STATE_LEVEL) NETLIST='$(or $(NETLIST),$(FOUR_STATE_NETLIST))' CHECK_WORK=$(CHECK_WORK) \
	  $(CHECKS_DIR)/scripts/four_state.sh

# -----------------------------------------------------------------------------
# Gray pointer buses and clock trees (database, or NETLIST with SPEF)
# -----------------------------------------------------------------------------

check-flat-inputs:
	@$(if $(FLAT_LEVEL),for file in $(TOP_FLAT_NETLIST) $(foreach item,$(TOP_FLAT_SPEF),$(lastword $(subst =, ,$(item)))); do \
	  test -f $$file || { echo "error: no $$file (make flat-timing writes what is missing)"; echo FAIL; exit 1; }; \
	done,true)

check-gray: check-flat-inputs
	@mkdir -p $(CHECK_WORK)
	@test -n "$(TREE_NETLIST)$(DB)" || { echo "error: no placed database of $(LEVEL)"; echo FAIL; exit 1; }
	LEVEL=$(LEVEL) DB='$(if $(TREE_NETLIST),,$(DB))' NETLIST='$(TREE_NETLIST)' SPEF='$(TREE_SPEF)' SDC='$(SDC)' \
	  CORNERS='$(CORNERS)' CHECK_WORK=$(CHECK_WORK) $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/gray_bus.tcl

check-clocks: check-flat-inputs
	@mkdir -p $(CHECK_WORK)
	@test -n "$(TREE_NETLIST)$(TREE_DB)" || { echo "error: no database of $(LEVEL) with a clock tree (4_cts.odb or later)"; echo FAIL; exit 1; }
	LEVEL=$(LEVEL) DB='$(if $(TREE_NETLIST),,$(TREE_DB))' NETLIST='$(TREE_NETLIST)' SPEF='$(TREE_SPEF)' SDC='$(SDC)' \
	  CORNERS='$(CORNERS)' CHECK_WORK=$(CHECK_WORK) $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/clock_tree.tcl

# The bad input: every SRAM clock buffer of the top fifteen times slower
# (late derate, as read_sdc takes no annotated delay) must fail the SRAM
# lead rows
check-clocks-bad: check-flat-inputs
	@mkdir -p $(CHECK_WORK)
	{ cat $(CHECKS_DIR)/flow/dce_top/func.sdc; \
	  echo 'set_timing_derate -late -cell_delay 15 [get_cells *_clock_buffer]'; \
	} > $(CHECK_WORK)/func_late_sram.sdc
	@if $(MAKE) --no-print-directory check-clocks LEVEL=dce_top SDC=$(CHECK_WORK)/func_late_sram.sdc \
	    CORNERS=slow > $(CHECK_WORK)/clocks_bad.log 2>&1; then \
	  echo "check-clocks-bad: the check passed on the bad input"; exit 1; \
	elif grep -q " LATE " $(CHECK_WORK)/clocks_bad.log; then \
	  echo "check-clocks-bad: SRAMs read late on the bad input, as they must"; \
	else echo "check-clocks-bad: the check failed without a late SRAM, see $(CHECK_WORK)/clocks_bad.log"; exit 1; fi

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

VT_NETLISTS = $(if $(NETLIST),$(NETLIST),$(CHECK_WORK)/vt_$(LEVEL).v $(if $(filter dce_top,$(LEVEL)),$(CHECK_WORK)/vt_dce_port.v))

check-vt:
	@mkdir -p $(CHECK_WORK)
	@test -n "$(NETLIST)" -o -f "$(CELL_DB)" || { echo "error: no database of $(LEVEL)"; echo FAIL; exit 1; }
	$(if $(NETLIST),,DB=$(CELL_DB) NETLIST_OUT=$(CHECK_WORK)/vt_$(LEVEL).v \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/write_netlist.tcl > $(CHECK_WORK)/vt_netlist.log)
	$(if $(NETLIST),,$(if $(filter dce_top,$(LEVEL)),DB=$(CELL_PORT_DB) NETLIST_OUT=$(CHECK_WORK)/vt_dce_port.v \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/write_netlist.tcl >> $(CHECK_WORK)/vt_netlist.log))
	python3 $(CHECKS_DIR)/scripts/vt_share.py $(LEVEL) $(VT_NETLISTS)

# -----------------------------------------------------------------------------
# Scan shift (stitched from global placement on)
# -----------------------------------------------------------------------------

check-scan:
	@test -n "$(NETLIST)$(DB)" || { echo "error: no stitched database of $(LEVEL) (3_3_place_gp.odb or later)"; echo FAIL; exit 1; }
	LEVEL=$(LEVEL) DB='$(if $(NETLIST),,$(DB))' NETLIST='$(NETLIST)' CHECK_WORK=$(CHECK_WORK) \
	  BLOCK_DB='$(if $(filter dce_top,$(LEVEL)),$(CHECK_PORT_DB))' $(CHECKS_DIR)/scripts/scan_shift.sh

# -----------------------------------------------------------------------------
# Clocks on the partitions' outputs at the top, each mode (stands in for the
# point that sign-off's crossing search misses: see scripts/view_clocks.tcl)
# -----------------------------------------------------------------------------

VIEW_CLOCK_DB    ?= $(CHECK_TOP_RESULTS)/6_final.odb
VIEW_CLOCK_VIEWS ?= $(CHECKS_DIR)/build/dce_port/views
VIEW_CLOCK_LIBS   = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                    $(VIEW_CLOCK_VIEWS)/dce_port_slow.lib

.PHONY: check-view-clocks check-view-clocks-bad

check-view-clocks:
	@for mode in func shift; do \
	  DB=$(VIEW_CLOCK_DB) LIBS='$(VIEW_CLOCK_LIBS)' SDC=$(CHECKS_DIR)/flow/dce_top/$$mode.sdc MODE=$$mode \
	    $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/view_clocks.tcl || exit 1; \
	done

# The bad input: func mode's SDC without its disabled view arcs must fail
check-view-clocks-bad:
	@mkdir -p $(CHECK_WORK)
	grep -v set_disable_timing $(CHECKS_DIR)/flow/dce_top/func.sdc > $(CHECK_WORK)/func_no_disable.sdc
	@if DB=$(VIEW_CLOCK_DB) LIBS='$(VIEW_CLOCK_LIBS)' SDC=$(CHECK_WORK)/func_no_disable.sdc MODE=func \
	    $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/view_clocks.tcl; then \
	  echo "check-view-clocks-bad: the check passed on the bad input"; exit 1; \
	else echo "check-view-clocks-bad: the check failed on the bad input, as it must"; fi

# -----------------------------------------------------------------------------
# Layout picture for run records
# -----------------------------------------------------------------------------

IMAGE_DB   ?= $(DB)
IMAGE_FILE ?= $(CHECK_WORK)/$(LEVEL).png

.PHONY: picture
picture:
	@mkdir -p $(CHECK_WORK)
	IMAGE_DB=$(IMAGE_DB) IMAGE_DUMP=$(CHECK_WORK)/$(LEVEL).dump $(CHECK_OPENROAD) $(CHECKS_DIR)/scripts/layout_dump.tcl
	IMAGE_DUMP=$(CHECK_WORK)/$(LEVEL).dump IMAGE_FILE=$(IMAGE_FILE) python3 $(CHECKS_DIR)/scripts/layout_picture.py
