# ============================================================================
# Makefile : gfr build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/gfr.toml
BUILD   := build
THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: ci bench unit model signoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench unit flow-ci

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

unit:
	bash tests/run_unit.sh

# ----------------------------------------------------------------------------
# Model checking, outside CI
# ----------------------------------------------------------------------------
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Physical flow and own checks
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/views.mk
include scripts/check_slvt.mk
include scripts/check_clock.mk
include tests/rate_switch/rate_switch.mk

# ----------------------------------------------------------------------------
# Sign-off: the block from the checkout to GDS, then the command, the
# project's own checks and the hand-off views of the final layout
# ----------------------------------------------------------------------------
# scripts/signoff_checks runs the command, the own checks and the views
# (make views) side by side, and fails with any check that fails.
signoff: gds
	mkdir -p $(BUILD)/checks
	THREADS=$(THREADS) scripts/signoff_checks

clean:
	rm -rf $(BUILD)/*
