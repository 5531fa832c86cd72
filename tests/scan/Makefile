# ============================================================================
# Makefile : scan shift simulation
# ============================================================================
GFR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_DB  ?= $(GFR_ROOT)/build/flow/gfr/4_place.odb

.PHONY: scan scan-broken

scan:
	$(GFR_ROOT)/tests/scan/run.sh $(SCAN_DB)

# Each broken copy must fail
scan-broken:
	! $(GFR_ROOT)/tests/scan/run.sh cut $(SCAN_DB)
	! $(GFR_ROOT)/tests/scan/run.sh swap $(SCAN_DB)
