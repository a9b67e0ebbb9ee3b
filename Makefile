# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Dassie-CE
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 8
SIGNOFF     ?= signoff
BUILD       := build
LEVELS      := dce_port dce_top

export NUM_CORES := $(THREADS)

.PHONY: help test bench mutants early ci model signoff views clean checks-dce_port checks-dce_top

help:
	@echo "make test      lock, design, bench, coverage, mutants and faults at both levels (CI)"
	@echo "make ci        the whole CI sequence of .ci/run"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make signoff   every level from RTL to GDS, then sign-off"
	@echo "make views     hand-off views of both levels"

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

CI_CHECKS ?= lock,design,bench,coverage,mutants,faults

test:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/test-$$level; \
	done

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/checks.mk
-include flow/flat.mk

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

PORT_EARLY_DB ?= $(BUILD)/dce_port/results/asap7/dce_port/base/3_3_place_gp.odb
TOP_EARLY_DB  ?= $(BUILD)/dce_top/results/asap7/dce_top/base/1_2_yosys.v

early:
	$(SIGNOFF) run signoff/dce_port.toml -j $(THREADS) --early $(PORT_EARLY_DB) --out $(BUILD)/signoff/early-dce_port
	$(SIGNOFF) run signoff/dce_top.toml -j $(THREADS) --early $(TOP_EARLY_DB) --out $(BUILD)/signoff/early-dce_top

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS := $(BUILD)/views

# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
define hand_off
	@mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(VIEWS)/$(1)/
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(VIEWS)/$(1)/
	cp flow/$(1)/func.sdc $(VIEWS)/$(1)/$(1)_func.sdc
	cp flow/$(1)/shift.sdc $(VIEWS)/$(1)/$(1)_shift.sdc
	@echo "views: $(VIEWS)/$(1)"
endef

# The top is placed on the partition's views, so they are written from its
# final database before the top's synthesis reads them.
views:
	$(MAKE) port-eco
	$(MAKE) port-views
	$(MAKE) top-eco
	$(MAKE) top-views
	$(call hand_off,dce_port,$(PORT_ECO_RESULTS),$(PORT_VIEWS))
	$(call hand_off,dce_top,$(TOP_ECO_RESULTS),$(TOP_VIEWS))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels from RTL to GDS, the sign-off command with its figures
# recorded, then the project's own checks. Every step runs, and the target
# fails at the end if any of them failed. Flat timing writes the boundary
# parasitics that the top's tree and Gray bus checks read, and the view
# clock check stands in for the crossings that sign-off misreads at the top.
OWN_CHECKS := port-check top-check flat-timing checks-dce_port checks-dce_top check-view-clocks

signoff: views
	@failed=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --record --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

checks-dce_port:
	$(MAKE) checks LEVEL=dce_port

checks-dce_top:
	$(MAKE) checks LEVEL=dce_top

clean:
	rm -rf $(BUILD)/*
