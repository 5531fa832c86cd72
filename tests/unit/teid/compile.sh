#!/bin/bash
# ============================================================================
# compile.sh : TEID unit testbench on one RTL folder
# ============================================================================
# Usage: compile.sh RTL_DIR OBJ_DIR
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$1
obj=$2
mkdir -p "$obj"

# The kit's fakeram model ORs each write into the old word, so the testbench
# takes a copy with plain writes and without the specify block.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$obj/fakeram_256x128.v"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -I"$rtl" --top-module teid_tb -Mdir "$obj" -o teid_tb \
    "$here/teid_tb.sv" \
    "$rtl/gfr_teid.v" "$rtl/gfr_teid_hash.v" "$rtl/gfr_update.v" \
    "$rtl/gfr_update_unhash.v" "$rtl/gfr_event_fifo.v" "$rtl/gfr_sync.v" \
    "$rtl/gfr_rst_sync.v" "$rtl/gfr_sram_256x128.v" "$obj/fakeram_256x128.v" \
    > "$obj.log" 2>&1 || { tail -30 "$obj.log"; exit 1; }
