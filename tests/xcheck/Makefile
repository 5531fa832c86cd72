# ============================================================================
# Makefile : four-state reset check of the gfr top level
# ============================================================================

ROOT     ?= $(abspath ../..)
BUILD    ?= $(ROOT)/build/checks/xcheck
RTL      := $(ROOT)/rtl
SEED     ?= 1
PLUSARGS ?=

SRC := $(wildcard $(RTL)/*.v) $(ROOT)/tests/clkctl/kit_cells.v \
       $(ROOT)/tests/unit/reasm/fakeram_256x128.v

.PHONY: test bad clean

$(BUILD)/xcheck.vvp: xcheck_tb.v $(SRC)
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -s xcheck_tb -o $@ xcheck_tb.v $(SRC)

# A run fails on a FAIL or ERROR line, or without a PASS line.
test: $(BUILD)/xcheck.vvp
	vvp -n $(BUILD)/xcheck.vvp +seed=$(SEED) $(PLUSARGS) | tee $(BUILD)/test.log
	! grep -q -E '^(FAIL|ERROR)' $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

# With the ingress skid count left out of the reset, the run must report
# s_axis_tready unknown.
bad: $(BUILD)/xcheck.vvp
	vvp -n $(BUILD)/xcheck.vvp +seed=$(SEED) +bad_reset | tee $(BUILD)/bad.log
	grep -q '^FAIL .*s_axis_tready is unknown' $(BUILD)/bad.log
	! grep -q '^PASS' $(BUILD)/bad.log

clean:
	rm -rf $(BUILD)
