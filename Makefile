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

.PHONY: help test bench mutants early ci model signoff views clean

help:
	@echo "make test      bench, design and lock checks at both levels (CI)"
	@echo "make ci        the whole CI sequence of .ci/run"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make signoff   every level from RTL to GDS, then sign-off"
	@echo "make views     hand-off views of both levels"

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

CI_CHECKS ?= lock,design,bench,mutants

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

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------

PORT_EARLY_DB ?= $(BUILD)/dce_port/results/asap7/dce_port/base/3_3_place_gp.odb
TOP_EARLY_DB  ?= $(BUILD)/dce_top/results/asap7/dce_top/base/1_2_yosys.v

early:
	$(SIGNOFF) run signoff/dce_port.toml -j $(THREADS) --early $(PORT_EARLY_DB) --out $(BUILD)/signoff/early-dce_port
	$(SIGNOFF) run signoff/dce_top.toml -j $(THREADS) --early $(TOP_EARLY_DB) --out $(BUILD)/signoff/early-dce_top

clean:
	rm -rf $(BUILD)/*
