# ============================================================================
# rate_switch.mk : timed gate-level rate switch and its failing copies
# ============================================================================

FLOW_DB         ?= build/flow/gfr
RATE_PARASITICS ?= build/signoff/gfr/parasitics
RATE_BUILD      ?= build/rate_switch
RATE_RUN        := tests/rate_switch/run.sh
RATE_VERDICT    := scripts/verdict -p $(RATE_BUILD)/pending

export RATE_BUILD

.PHONY: rate-switch rate-switch-ss rate-switch-ff rate-switch-bad rate-switch-lost rate-switch-rtl

rate-switch: rate-switch-ss rate-switch-ff

rate-switch-ss:
	$(RATE_RUN) SS $(FLOW_DB)/final.odb $(RATE_PARASITICS)

rate-switch-ff:
	$(RATE_RUN) FF $(FLOW_DB)/final.odb $(RATE_PARASITICS)

# The failing copies keep their run's output in a log of their own, so that
# its ITEM line is judged only against the made-up pending list below.  Its
# bound forgives the RTL runs with pll_a rising 25 ps early (402.0 ps), and
# the list is written again whenever this file changes.
$(RATE_BUILD)/pending: tests/rate_switch/rate_switch.mk
	mkdir -p $(RATE_BUILD)
	printf 'rate_switch  bound *>=400.0  listed for the failing copies\n' > $@

# Without the latch of the pll_a leg gate the run must fail, and on a high
# pulse cut beside a switch at the switch output or the tree root.
rate-switch-bad:
	mkdir -p $(RATE_BUILD)
	! $(RATE_RUN) no_latch SS $(FLOW_DB)/final.odb $(RATE_PARASITICS) > $(RATE_BUILD)/SS_no_latch.log 2>&1
	grep -a -q -E '^rate_switch: FAIL (switch output|tree root) high pulse of .* beside switch' $(RATE_BUILD)/SS_no_latch/sim.log

# With packet 70 lost after the switch back to R400, the SS run must fail
# as a run on the packet check, with rate_switch listed.
rate-switch-lost: $(RATE_BUILD)/pending
	status=0; $(RATE_RUN) lost SS $(FLOW_DB)/final.odb $(RATE_PARASITICS) > $(RATE_BUILD)/SS_lost.log 2>&1 || status=$$?; \
	$(RATE_VERDICT) rate_switch_lost $(RATE_BUILD)/SS_lost.log $$status rate_switch | tee $(RATE_BUILD)/SS_lost.verdict
	grep -q '^FAIL  rate_switch_lost  (status' $(RATE_BUILD)/SS_lost.verdict
	grep -a -q '^ERROR .*expected packet .* \(is lost or overtaken\|never left\)' $(RATE_BUILD)/SS_lost/sim.log

# The same testbench, shell and verdicts on the RTL, with pll_a rising
# 25 ps early at the block for the duty-cycle distortion of the tree.  The
# pulse item must then be a listed miss of a run that passes, and of a run
# that fails once packet 70 is lost or once the legs lose their interlock.
# Without the distortion the item passes, which fails while it is listed.
rate-switch-rtl: $(RATE_BUILD)/pending
	status=0; RATE_RISE_EARLY_PS=25 $(RATE_RUN) RTL > $(RATE_BUILD)/RTL_early.log 2>&1 || status=$$?; \
	$(RATE_VERDICT) -e 'PASS MISS' rtl_early $(RATE_BUILD)/RTL_early.log $$status rate_switch
	status=0; RATE_RISE_EARLY_PS=25 $(RATE_RUN) lost RTL > $(RATE_BUILD)/RTL_lost.log 2>&1 || status=$$?; \
	$(RATE_VERDICT) -e 'FAIL MISS' rtl_lost $(RATE_BUILD)/RTL_lost.log $$status rate_switch
	grep -a -q '^ERROR .*expected packet .* \(is lost or overtaken\|never left\)' $(RATE_BUILD)/RTL_lost/sim.log
	status=0; RATE_RISE_EARLY_PS=25 $(RATE_RUN) no_interlock RTL > $(RATE_BUILD)/RTL_no_interlock.log 2>&1 || status=$$?; \
	$(RATE_VERDICT) -e 'FAIL MISS' rtl_no_interlock $(RATE_BUILD)/RTL_no_interlock.log $$status rate_switch
	grep -a -q '^rate_switch: FAIL clock pulses' $(RATE_BUILD)/RTL_no_interlock/sim.log
	status=0; $(RATE_RUN) RTL > $(RATE_BUILD)/RTL.log 2>&1 || status=$$?; \
	$(RATE_VERDICT) -e 'PASS FAIL' rtl $(RATE_BUILD)/RTL.log $$status rate_switch
