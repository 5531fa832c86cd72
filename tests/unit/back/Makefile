# ============================================================================
# Makefile : unit testbenches of record, egress and register file
# ============================================================================

ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/back/unit
RTL   := $(ROOT)/rtl
SEED  ?= 1

# The kit's fakeram model ORs each write into the old word, so the tests
# use a copy with plain writes. Its specify block is dropped because Icarus
# cannot parse it.
KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

IVERILOG := iverilog -g2012 -I$(RTL)

RECORD_SRC := $(RTL)/gfr_record.v $(RTL)/gfr_record_bank.v $(RTL)/gfr_sram_256x128.v
REGS_SRC   := $(RTL)/gfr_regs.v $(RTL)/gfr_regs_port.v $(RTL)/gfr_regs_core.v $(RTL)/gfr_sync.v \
              $(RTL)/gfr_clkctl.v $(RTL)/gfr_clkctl_leg.v $(RTL)/gfr_clk_gate.v $(RTL)/gfr_clk_or.v \
              $(RTL)/gfr_clk_mux.v $(RTL)/gfr_rst_sync.v $(ROOT)/tests/clkctl/kit_cells.v
EGRESS_SRC := $(RTL)/gfr_egress.v

.PHONY: all record regs egress bad record-break record-overrun regs-break egress-break clean

all: record regs egress

$(BUILD)/fakeram_256x128.v: $(KIT_RAM)
	mkdir -p $(BUILD)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/endspecify/d' $< > $@

$(BUILD)/record.vvp: record_tb.v $(RECORD_SRC) $(BUILD)/fakeram_256x128.v
	$(IVERILOG) -o $@ record_tb.v $(RECORD_SRC) $(BUILD)/fakeram_256x128.v

$(BUILD)/regs.vvp: regs_tb.v $(REGS_SRC)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ regs_tb.v $(REGS_SRC)

$(BUILD)/egress.vvp: egress_tb.v $(EGRESS_SRC)
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ egress_tb.v $(EGRESS_SRC)

# A run fails on a FAIL line or on any assertion message.
define run
	vvp -n $(1) $(2) | tee $(1).log
	! grep -q -E '^(FAIL|ERROR)' $(1).log
	grep -q '^PASS' $(1).log
endef

record: $(BUILD)/record.vvp
	$(call run,$<,+seed=$(SEED))

regs: $(BUILD)/regs.vvp
	$(call run,$<,+seed=$(SEED))

egress: $(BUILD)/egress.vvp
	$(call run,$<,+seed=$(SEED))

# Each bad input must make its testbench fail.
bad: $(BUILD)/record.vvp $(BUILD)/regs.vvp $(BUILD)/egress.vvp
	! $(MAKE) --no-print-directory record-break
	! $(MAKE) --no-print-directory record-overrun
	! $(MAKE) --no-print-directory regs-break
	! $(MAKE) --no-print-directory egress-break

record-break: $(BUILD)/record.vvp
	$(call run,$<,+seed=$(SEED) +break_forward)

record-overrun: $(BUILD)/record.vvp
	$(call run,$<,+seed=$(SEED) +overrun)

regs-break: $(BUILD)/regs.vvp
	$(call run,$<,+seed=$(SEED) +break_holding)

egress-break: $(BUILD)/egress.vvp
	$(call run,$<,+seed=$(SEED) +break_count)

clean:
	rm -rf $(BUILD)
