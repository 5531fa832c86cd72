# ============================================================================
# Makefile : unit testbench of ingress, parser and aligner
# ============================================================================

ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/front/unit
RTL   := $(ROOT)/rtl
SEED  ?= 1

FRONT_SRC := $(RTL)/gfr_ingress.v $(RTL)/gfr_parser.v $(RTL)/gfr_aligner.v

.PHONY: all front bad synth clean

all: front

$(BUILD)/front.vvp: front_tb.v $(FRONT_SRC) $(RTL)/gfr_params.vh
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -o $@ front_tb.v $(FRONT_SRC)

# A run fails on a FAIL line or on any assertion message.
define run
	vvp -n $(1) $(2) | tee $(1).log
	! grep -q -E '^(FAIL|ERROR)' $(1).log
	grep -q '^PASS' $(1).log
endef

front: $(BUILD)/front.vvp
	$(call run,$<,+seed=$(SEED))

# A wrong expectation must make the testbench fail.
bad: $(BUILD)/front.vvp
	! $(MAKE) --no-print-directory front-break

front-break: $(BUILD)/front.vvp
	$(call run,$<,+seed=$(SEED) +break_expect)

# Generic-gate synthesis: cell count and longest path in gates
synth:
	mkdir -p $(BUILD)
	@for unit in gfr_ingress gfr_parser gfr_aligner; do \
	    yosys -q -l $(BUILD)/$$unit.synth.log -p "read_slang -I$(RTL) $(RTL)/$$unit.v --top $$unit; chformal -remove; synth -top $$unit; tee -o $(BUILD)/$$unit.stat.txt stat; tee -o $(BUILD)/$$unit.ltp.txt ltp -noff" ; \
	    grep -E '^ +[0-9]+ cells$$' $(BUILD)/$$unit.stat.txt | tail -1 | sed "s/^/$$unit: /" ; \
	    grep 'Longest topological path' $(BUILD)/$$unit.ltp.txt ; \
	done

clean:
	rm -rf $(BUILD)
