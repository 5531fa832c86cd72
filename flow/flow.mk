# ============================================================================
# flow.mk : gfr physical flow through placement
# ============================================================================
# Include from the repository root, or run: make -f flow/flow.mk TARGET

GFR_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  ?= $(GFR_ROOT)/build/flow
FLOW_DB     ?= $(FLOW_BUILD)/gfr
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8
OPENROAD    ?= openroad

ORFS_WORK   := $(FLOW_BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/gfr/base
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(GFR_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	DONT_USE_CELLS="$(DONT_USE)"

STAGE = cd $(GFR_ROOT) && \
	FLOW_DB=$(FLOW_DB) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) -no_splash

.PHONY: synth floorplan pdn place cts flow-check flow-ci

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
synth: $(FLOW_DB)/1_synth.v

$(FLOW_DB)/1_synth.v: $(wildcard $(GFR_ROOT)/rtl/*) $(GFR_ROOT)/flow/config.mk $(GFR_ROOT)/flow/synth.tcl
	$(ORFS) synth
	mkdir -p $(FLOW_DB)
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/gfr/base/synth_stat.txt $(FLOW_DB)/synth_stat.txt

# ----------------------------------------------------------------------------
# Own stages, one database each
# ----------------------------------------------------------------------------
floorplan: $(FLOW_DB)/2_floorplan.odb
pdn:       $(FLOW_DB)/3_pdn.odb
place:     $(FLOW_DB)/4_place.odb
cts:       $(FLOW_DB)/5_cts.odb

$(FLOW_DB)/2_floorplan.odb: $(FLOW_DB)/1_synth.v $(GFR_ROOT)/flow/floorplan.tcl $(GFR_ROOT)/flow/setup.tcl
	$(STAGE) -log $(FLOW_DB)/2_floorplan.log flow/floorplan.tcl

$(FLOW_DB)/3_pdn.odb: $(FLOW_DB)/2_floorplan.odb $(GFR_ROOT)/flow/pdn.tcl
	$(STAGE) -log $(FLOW_DB)/3_pdn.log flow/pdn.tcl

$(FLOW_DB)/4_place.odb: $(FLOW_DB)/3_pdn.odb $(GFR_ROOT)/flow/place.tcl $(wildcard $(GFR_ROOT)/constraints/*.sdc)
	$(STAGE) -log $(FLOW_DB)/4_place.log flow/place.tcl

$(FLOW_DB)/5_cts.odb: $(FLOW_DB)/4_place.odb $(GFR_ROOT)/flow/cts.tcl
	$(STAGE) -log $(FLOW_DB)/5_cts.log flow/cts.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flow-check: $(FLOW_DB)/4_place.odb
	cd $(GFR_ROOT) && scripts/check_floorplan $(FLOW_DB)/4_place.odb

flow-ci:
	cd $(GFR_ROOT) && flow/ci_flow.sh
