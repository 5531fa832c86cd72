# ============================================================================
# check_clock.mk : core clock insertion delay and skew
# ============================================================================

DB         ?= build/flow/gfr/final.odb
CLOCK_SPEF ?=

.PHONY: check-clock

check-clock:
	scripts/check_clock $(DB) $(CLOCK_SPEF)
