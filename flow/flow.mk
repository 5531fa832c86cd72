# ============================================================================
# flow.mk : gfr physical flow from synthesis to GDS
# ============================================================================
# Include from the repository root, or run: make -f flow/flow.mk TARGET

# Taken while this file is the last one read, so later includes don't move it
ifndef GFR_ROOT
GFR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_BUILD  ?= $(GFR_ROOT)/build/flow
FLOW_DB     ?= $(FLOW_BUILD)/gfr
NETLIST     := $(FLOW_BUILD)/gfr/1_synth.v
GFR_QUICK   ?= 0
GFR_SETUP_REPAIR ?= 1
GFR_REPAIR_STEPS ?= 2
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8
# The router stages: their memory follows the router's batches, not the
# threads, and nothing runs beside them in make signoff.  They run with the
# jemalloc allocator preloaded (check_router_memory in setup.tcl).
DRT_THREADS ?= 14
JEMALLOC    ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
OPENROAD    ?= openroad

ORFS_WORK   := $(FLOW_BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/gfr/base
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(GFR_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	DONT_USE_CELLS="$(DONT_USE)"

STAGE = cd $(GFR_ROOT) && $(STAGE_ENV) $(STAGE_PRELOAD) \
	FLOW_DB=$(FLOW_DB) GFR_NETLIST=$(NETLIST) GFR_QUICK=$(GFR_QUICK) GFR_SETUP_REPAIR=$(GFR_SETUP_REPAIR) GFR_REPAIR_STEPS=$(GFR_REPAIR_STEPS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) -no_splash

.PHONY: synth floorplan pdn place cts grt route repair eco final gds picture picture-routed flow-check flow-ci

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
synth: $(NETLIST)

# ORFS remakes its netlist only when the RTL changes, so a changed synth.tcl
# or setting needs the old result removed first.
$(NETLIST): $(wildcard $(GFR_ROOT)/rtl/*) $(GFR_ROOT)/flow/config.mk $(GFR_ROOT)/flow/synth.tcl
	rm -f $(ORFS_RESULT)/1_2_yosys.v $(ORFS_RESULT)/1_2_yosys.sdc
	$(ORFS) synth
	mkdir -p $(dir $@)
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/gfr/base/synth_stat.txt $(dir $@)/synth_stat.txt

# ----------------------------------------------------------------------------
# Own stages, one database each
# ----------------------------------------------------------------------------
# The placement, tree-repair and global-route stages end with reports on
# estimated parasitics; the setup, hold, slew and capacitance violations that
# they list are repaired by the stages after them, so each of these stages
# closes with a line that says so.
STAGE_REPORT_NOTE = @echo "== $(1): its reports above are on $(2); their violations are repaired by the later stages, and the block's figures are the sign-off command's, at the end of make signoff =="

floorplan: $(FLOW_DB)/2_floorplan.odb
pdn:       $(FLOW_DB)/3_pdn.odb
place:     $(FLOW_DB)/4_place.odb
cts:       $(FLOW_DB)/5_cts.odb
grt:       $(FLOW_DB)/5_2_grt.odb
route:     $(FLOW_DB)/6_route.odb
repair:    $(FLOW_DB)/6_1_repair.odb
eco:       $(FLOW_DB)/6_4_eco_route.odb
final:     $(FLOW_DB)/final.odb
gds:       $(FLOW_DB)/final.gds

$(FLOW_DB)/2_floorplan.odb: $(NETLIST) $(GFR_ROOT)/flow/floorplan.tcl $(GFR_ROOT)/flow/setup.tcl $(GFR_ROOT)/flow/settings.tcl
	mkdir -p $(FLOW_DB)
	$(STAGE) -log $(FLOW_DB)/2_floorplan.log flow/floorplan.tcl

$(FLOW_DB)/3_pdn.odb: $(FLOW_DB)/2_floorplan.odb $(GFR_ROOT)/flow/pdn.tcl
	$(STAGE) -log $(FLOW_DB)/3_pdn.log flow/pdn.tcl

$(FLOW_DB)/4_place.odb: $(FLOW_DB)/3_pdn.odb $(GFR_ROOT)/flow/place.tcl $(wildcard $(GFR_ROOT)/constraints/*.sdc)
	$(STAGE) -log $(FLOW_DB)/4_place.log flow/place.tcl
	$(call STAGE_REPORT_NOTE,4_place,placement parasitics)

$(FLOW_DB)/5_1_tree.odb: $(FLOW_DB)/4_place.odb $(GFR_ROOT)/flow/cts.tcl
	$(STAGE) -log $(FLOW_DB)/5_1_tree.log flow/cts.tcl

$(FLOW_DB)/5_cts.odb: $(FLOW_DB)/5_1_tree.odb $(GFR_ROOT)/flow/cts_repair.tcl $(wildcard $(GFR_ROOT)/constraints/*.sdc)
	$(STAGE) -log $(FLOW_DB)/5_cts.log flow/cts_repair.tcl
	$(call STAGE_REPORT_NOTE,5_cts,placement parasitics)

$(FLOW_DB)/5_2_grt.odb: $(FLOW_DB)/5_cts.odb $(GFR_ROOT)/flow/route.tcl
	$(STAGE) -log $(FLOW_DB)/5_2_grt.log flow/route.tcl
	$(call STAGE_REPORT_NOTE,5_2_grt,the global route's parasitics)

$(FLOW_DB)/6_route.odb: private THREADS = $(DRT_THREADS)
$(FLOW_DB)/6_route.odb: private STAGE_PRELOAD = LD_PRELOAD=$(JEMALLOC)
$(FLOW_DB)/6_route.odb: $(FLOW_DB)/5_2_grt.odb $(GFR_ROOT)/flow/droute.tcl
	$(STAGE) -log $(FLOW_DB)/6_route.log flow/droute.tcl

# Further repair passes on the routed database
$(FLOW_DB)/6_1_repair.odb: private THREADS = $(DRT_THREADS)
$(FLOW_DB)/6_1_repair.odb: private STAGE_PRELOAD = LD_PRELOAD=$(JEMALLOC)
$(FLOW_DB)/6_1_repair.odb: $(FLOW_DB)/6_route.odb $(GFR_ROOT)/flow/drc_repair.tcl
	$(STAGE) -log $(FLOW_DB)/6_1_repair.log flow/drc_repair.tcl

# Timing and slew ECO on extracted parasitics (the extraction runs in a
# process of its own, flow/extract.tcl), one round in R400 and one in
# shift, then the ECO's route.  With GFR_ECO_CLOCK_REPAIR=1, the R400
# round splits, before its hold repair, the leaf clock nets whose pins are
# over the slew limit at TT (measured by flow/clock_slew.tcl) and gives
# late port registers a leaf driver of their own (runs/clock_eco2.rst).
# GFR_ECO_CLOCK_REPAIR=0 gives the ECO of release 1.0.
GFR_ECO_CLOCK_REPAIR ?= 1
$(FLOW_DB)/6_2_eco_r400.odb: private STAGE_ENV = GFR_MODE=R400 GFR_ECO_FROM=6_1_repair GFR_ECO_TO=6_2_eco_r400 GFR_ECO_CLOCK_REPAIR=$(GFR_ECO_CLOCK_REPAIR)
$(FLOW_DB)/6_2_eco_r400.odb: $(FLOW_DB)/6_1_repair.odb $(GFR_ROOT)/flow/eco.tcl $(GFR_ROOT)/flow/extract.tcl \
	$(GFR_ROOT)/flow/clock_slew.tcl $(GFR_ROOT)/flow/spef_merge.py $(wildcard $(GFR_ROOT)/constraints/*.sdc)
	$(STAGE) -log $(FLOW_DB)/6_2_eco_r400.log flow/eco.tcl

$(FLOW_DB)/6_2_eco_edit.odb: private STAGE_ENV = GFR_MODE=shift GFR_ECO_FROM=6_2_eco_r400 GFR_ECO_TO=6_2_eco_edit
$(FLOW_DB)/6_2_eco_edit.odb: $(FLOW_DB)/6_2_eco_r400.odb
	$(STAGE) -log $(FLOW_DB)/6_2_eco_edit.log flow/eco.tcl

# The ECO's route clears every wire and routes the block again from its
# guides.  With GFR_ECO_ROUTE_KEEP=1 it first keeps the standing wires and
# routes only the nets that lost theirs (GFR_ROUTE_KEEP=1: the router's
# incremental mode, then its repair steps), and falls back to the full
# route if that stops with an error or leaves a violation.  In place, the
# router stopped with DRT-1231 on a scan-enable pin that no edit had
# touched, once in its third repair step (run eco_tree) and once in its
# third step after the incremental one, 38 minutes in (run chain_clean).
GFR_ECO_ROUTE_KEEP ?= 0
$(FLOW_DB)/6_2_eco.odb: private THREADS = $(DRT_THREADS)
$(FLOW_DB)/6_2_eco.odb: private STAGE_PRELOAD = LD_PRELOAD=$(JEMALLOC)
$(FLOW_DB)/6_2_eco.odb: private STAGE_ENV = GFR_ROUTE_FROM=6_2_eco_edit GFR_ROUTE_TO=6_2_eco GFR_ROUTE_KEEP=$$keep
$(FLOW_DB)/6_2_eco.odb: $(FLOW_DB)/6_2_eco_edit.odb $(GFR_ROOT)/flow/droute.tcl
	rm -f $@ $(FLOW_DB)/6_2_eco_drc.rpt
	keep=$(GFR_ECO_ROUTE_KEEP); test "$$keep" = 1 && ( $(STAGE) -log $(FLOW_DB)/6_2_eco_keep.log flow/droute.tcl ) \
		&& test -f $(FLOW_DB)/6_2_eco_drc.rpt && test ! -s $(FLOW_DB)/6_2_eco_drc.rpt \
		|| { test "$$keep" = 1 && echo "The ECO's route in place failed or left violations: routing again from the guides"; \
		rm -f $@ $(FLOW_DB)/6_2_eco_drc.rpt; keep=0; $(STAGE) -log $(FLOW_DB)/6_2_eco.log flow/droute.tcl; }

# Threshold-voltage swaps for the setup paths that the second route moved
$(FLOW_DB)/6_3_eco_swap.odb: private STAGE_ENV = GFR_MODE=R400 GFR_ECO_SWAPS_ONLY=1 GFR_ECO_FROM=6_2_eco GFR_ECO_TO=6_3_eco_swap
$(FLOW_DB)/6_3_eco_swap.odb: $(FLOW_DB)/6_2_eco.odb
	$(STAGE) -log $(FLOW_DB)/6_3_eco_swap.log flow/eco.tcl

# Hold cells at the pins that still miss hold after the swap round, whose
# nets alone are then routed, every other wire kept (GFR_ROUTE_KEEP=1).
# With no cell added the database passes on as it is.  The route must end
# with no violation.
$(FLOW_DB)/6_4_eco_hold.odb: private STAGE_ENV = GFR_MODE=R400 GFR_ECO_HOLD_ONLY=1 GFR_ECO_FROM=6_3_eco_swap GFR_ECO_TO=6_4_eco_hold
$(FLOW_DB)/6_4_eco_hold.odb: $(FLOW_DB)/6_3_eco_swap.odb
	$(STAGE) -log $(FLOW_DB)/6_4_eco_hold.log flow/eco.tcl

$(FLOW_DB)/6_4_eco_route.odb: private THREADS = $(DRT_THREADS)
$(FLOW_DB)/6_4_eco_route.odb: private STAGE_PRELOAD = LD_PRELOAD=$(JEMALLOC)
$(FLOW_DB)/6_4_eco_route.odb: private STAGE_ENV = GFR_ROUTE_FROM=6_4_eco_hold GFR_ROUTE_TO=6_4_eco_route GFR_ROUTE_KEEP=1
$(FLOW_DB)/6_4_eco_route.odb: $(FLOW_DB)/6_4_eco_hold.odb
	rm -f $@ $(FLOW_DB)/6_4_eco_route_drc.rpt
	cells=$$(cat $(FLOW_DB)/6_4_eco_hold_cells.txt) && test -n "$$cells"
	if [ "$$(cat $(FLOW_DB)/6_4_eco_hold_cells.txt)" = 0 ]; then \
		cp $(FLOW_DB)/6_4_eco_hold.odb $@.tmp && mv $@.tmp $@; \
	else \
		$(STAGE) -log $(FLOW_DB)/6_4_eco_route.log flow/droute.tcl \
		&& test -f $(FLOW_DB)/6_4_eco_route_drc.rpt && test ! -s $(FLOW_DB)/6_4_eco_route_drc.rpt \
		|| { echo "The last hold cells' route failed or left violations"; rm -f $@; exit 1; }; \
	fi

$(FLOW_DB)/final.odb: private STAGE_ENV = GFR_FINISH_FROM=6_4_eco_route
$(FLOW_DB)/final.odb: $(FLOW_DB)/6_4_eco_route.odb $(GFR_ROOT)/flow/finish.tcl
	$(STAGE) -log $(FLOW_DB)/final.log flow/finish.tcl

$(FLOW_DB)/final.gds: $(FLOW_DB)/final.odb $(GFR_ROOT)/flow/gds.sh
	cd $(GFR_ROOT) && FLOW_HOME=$(FLOW_HOME) flow/gds.sh $(FLOW_DB)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
picture: $(FLOW_DB)/4_place.odb
	cd $(GFR_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_DB=$(FLOW_DB) PICTURE=$(FLOW_DB)/placed.bmp \
		$(OPENROAD) -no_splash -gui flow/picture.tcl
	convert $(FLOW_DB)/placed.bmp -resize 640x -colors 32 PNG8:$(GFR_ROOT)/runs/placed.png

# The picture only reads the final database: it is never rebuilt for one
picture-routed:
	test -s $(FLOW_DB)/final.odb
	cd $(GFR_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_DB=$(FLOW_DB) PICTURE=$(FLOW_DB)/routed.bmp PICTURE_STAGE=final \
		$(OPENROAD) -no_splash -gui flow/picture.tcl
	convert $(FLOW_DB)/routed.bmp -resize 800x -colors 64 PNG8:$(GFR_ROOT)/runs/routed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flow-check: $(FLOW_DB)/4_place.odb
	cd $(GFR_ROOT) && scripts/check_floorplan $(FLOW_DB)/4_place.odb

flow-ci:
	cd $(GFR_ROOT) && flow/ci_flow.sh
