# ============================================================================
# check_clock.mk : core clock insertion delay and skew
# ============================================================================

DB          ?= build/flow/gfr/final.odb
CLOCK_SPEF  ?=
CLOCK_BUILD ?= build/checks/clock

.PHONY: check-clock check-clock-bad

check-clock:
	scripts/check_clock $(DB) $(CLOCK_SPEF)

# With one flop's clock pin open, the R400 session must fail as a run on the
# unclocked register, although a pending list of its own names both items
check-clock-bad:
	mkdir -p $(CLOCK_BUILD)
	printf '%s  bound *<=1000.0  listed for the broken copy\n' clock_insertion_delay clock_skew > $(CLOCK_BUILD)/pending
	status=0; CHECK_MODES=R400 CHECK_BROKEN=1 scripts/check_clock $(DB) $(CLOCK_SPEF) > $(CLOCK_BUILD)/broken.log 2>&1 \
		|| status=$$?; \
	scripts/verdict -p $(CLOCK_BUILD)/pending clock_broken $(CLOCK_BUILD)/broken.log $$status \
		clock_insertion_delay clock_skew | tee $(CLOCK_BUILD)/broken.verdict
	grep -q '^FAIL  clock_broken  (status' $(CLOCK_BUILD)/broken.verdict
	grep -q '^FAIL  R400 .*register clock pins unclocked or outside the trees' $(CLOCK_BUILD)/broken.log
