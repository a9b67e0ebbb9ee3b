# -----------------------------------------------------------------------------
# flat.mk
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------

FLAT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_WORK      ?= build/flat
FLAT_ESTIMATED ?= 0
FLOW_HOME      ?= /opt/orfs/flow

# Liberty lists as the top's flow reads them
flat_flow_variable = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLAT_ROOT)/flow/dce_top/config.mk print-$(1) | sed -n 's/^$(1): //p')

# Both levels' 6_final by default, each from its ECO where that exists. FLAT_ESTIMATED=1 times the partition's global route and the
# top's placement on estimated parasitics instead.
FLAT_PORT_ECO  := $(FLAT_ROOT)/build/dce_port/results/asap7/dce_port/eco/6_final.odb
FLAT_PORT_DB   ?= $(if $(and $(wildcard $(FLAT_PORT_ECO)),$(filter 0,$(FLAT_ESTIMATED))),$(FLAT_PORT_ECO))
FLAT_TOP_ECO   := $(FLAT_ROOT)/build/dce_top/results/asap7/dce_top/eco/6_final.odb
FLAT_TOP_DB    ?= $(if $(and $(wildcard $(FLAT_TOP_ECO)),$(filter 0,$(FLAT_ESTIMATED))),$(FLAT_TOP_ECO))
.PHONY: flat-timing
flat-timing:
	@cd $(FLAT_ROOT) && mkdir -p $(FLAT_WORK) && \
	FLAT_LIBS_SLOW='$(call flat_flow_variable,WC_NLDM_LIB_FILES)' \
	FLAT_LIBS_FAST='$(call flat_flow_variable,BC_NLDM_LIB_FILES)' \
	FLAT_SRAM_LIB='$(call flat_flow_variable,SRAM_LIB)' \
	FLAT_WORK=$(FLAT_WORK) FLAT_ESTIMATED=$(FLAT_ESTIMATED) $(if $(FLAT_PORT_DB),FLAT_PORT_DB=$(FLAT_PORT_DB)) $(if $(FLAT_TOP_DB),FLAT_TOP_DB=$(FLAT_TOP_DB)) \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_WORK)/flat_timing.log
