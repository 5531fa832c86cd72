# ============================================================================
# config.mk : ORFS synthesis settings for gfr
# ============================================================================

GFR_ROOT             := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM       = asap7
export DESIGN_NAME    = gfr
export DESIGN_NICKNAME = gfr

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export GFR_RTL       ?= $(wildcard $(GFR_ROOT)/rtl/*.v)
export VERILOG_FILES  = $(GFR_RTL)
export VERILOG_INCLUDE_DIRS = $(GFR_ROOT)/rtl
export SDC_FILE       = $(GFR_ROOT)/constraints/gfr_R400.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first, so flops and tree buffers are LVT.  The wrappers use SLVT cells.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# slang reads the immediate assertions with their action blocks and drops them
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT   = $(GFR_ROOT)/flow/synth.tcl
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 853
export SYNTH_HIERARCHICAL = 0

# Stage enables (~head_hold) gate whole pipeline registers
export GFR_CLOCK_GATE = ICGx2_ASAP7_75t_L
export GFR_CLOCK_GATE_MIN_FLOPS = 64
