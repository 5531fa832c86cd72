# ============================================================================
# Makefile : rate switch simulation of gfr_clkctl
# ============================================================================

ROOT  ?= $(abspath ../..)
BUILD ?= $(ROOT)/build/back/clkctl
RTL   := $(ROOT)/rtl
SEED  ?= 1

SRC := $(RTL)/gfr_clkctl.v $(RTL)/gfr_clkctl_leg.v $(RTL)/gfr_clk_gate.v $(RTL)/gfr_clk_or.v \
       $(RTL)/gfr_clk_mux.v $(RTL)/gfr_rst_sync.v kit_cells.v

.PHONY: test bad crossing crossing-bad clean

$(BUILD)/clkctl.vvp: clkctl_tb.v $(SRC)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ clkctl_tb.v $(SRC)

# A run fails on a FAIL line or without a PASS line.
define run
	vvp -n $(BUILD)/clkctl.vvp $(1) | tee $(BUILD)/$(2).log
	! grep -q -E '^(FAIL|ERROR)' $(BUILD)/$(2).log
	grep -q '^PASS' $(BUILD)/$(2).log
endef

test: $(BUILD)/clkctl.vvp
	$(call run,+seed=$(SEED),test)

# Without the interlock the run must fail.
bad: $(BUILD)/clkctl.vvp
	! $(MAKE) --no-print-directory no-interlock

no-interlock: $(BUILD)/clkctl.vvp
	$(call run,+seed=$(SEED) +no_interlock,no_interlock)

# Core and register resets crossing around the power-on
crossing: $(BUILD)/clkctl.vvp
	$(call run,+seed=$(SEED) +crossing,crossing)

# Without the power-on, or with one that outlasts the overlap, the crossing
# run must fail on the outcome check.  The wide power-on also stops the
# clock after the overlap, and must still fail as a run where a pending
# list names reset_crossing.
crossing-bad: $(BUILD)/clkctl.vvp
	! $(MAKE) --no-print-directory no-power-on
	grep -q 'no power-on although' $(BUILD)/no_power_on.log
	printf 'reset_crossing  bound seed1<=1.71  listed for the broken copy\n' > $(BUILD)/pending
	status=0; $(MAKE) --no-print-directory wide-power-on || status=$$?; \
	$(ROOT)/scripts/verdict -p $(BUILD)/pending -e 'FAIL MISS' wide_power_on $(BUILD)/wide_power_on.log $$status reset_crossing
	grep -q 'power-on without overlap' $(BUILD)/wide_power_on.log

no-power-on: $(BUILD)/clkctl.vvp
	$(call run,+seed=$(SEED) +crossing +no_power_on,no_power_on)

wide-power-on: $(BUILD)/clkctl.vvp
	$(call run,+seed=$(SEED) +crossing +wide_power_on,wide_power_on)

clean:
	rm -rf $(BUILD)
