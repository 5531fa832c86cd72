# ============================================================================
# Makefile : scan shift simulation
# ============================================================================
GFR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_DB  ?= $(GFR_ROOT)/build/flow/gfr/4_place.odb
SCAN_BUILD ?= $(GFR_ROOT)/build/scan
export SCAN_BUILD

.PHONY: scan scan-broken

scan:
	$(GFR_ROOT)/tests/scan/run.sh $(SCAN_DB)

# Each broken copy must fail, and on the chains that were broken
scan-broken:
	! $(GFR_ROOT)/tests/scan/run.sh cut $(SCAN_DB)
	grep -q '^scan chain  3: FAIL' $(SCAN_BUILD)/cut/sim.log
	! $(GFR_ROOT)/tests/scan/run.sh swap $(SCAN_DB)
	grep -q '^scan chain  4: FAIL' $(SCAN_BUILD)/swap/sim.log
	grep -q '^scan chain  5: FAIL' $(SCAN_BUILD)/swap/sim.log
