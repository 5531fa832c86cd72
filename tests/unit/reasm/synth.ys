# ============================================================================
# synth.ys : generic-gate synthesis of the reassembler alone
# ============================================================================

read_verilog -lib tests/unit/reasm/fakeram_256x128.v
read_slang -I rtl rtl/gfr_sram_256x128.v rtl/gfr_reasm_replay.v rtl/gfr_reasm.v --top gfr_reasm
hierarchy -top gfr_reasm
synth -flatten -top gfr_reasm
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
stat
ltp -noff
