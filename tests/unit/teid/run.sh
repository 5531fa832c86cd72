#!/bin/bash
# ============================================================================
# run.sh : build and run the TEID table unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/teid/unit}
seed=${SEED:-1}
mkdir -p "$build"

# The kit's fakeram model ORs each write into the old word; the test uses a
# copy with plain writes and without the specify block.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$build/fakeram_256x128.v"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -I"$root/rtl" --top-module teid_tb -Mdir "$build/obj" -o teid_tb \
    "$root/tests/unit/teid/teid_tb.sv" \
    "$root/rtl/gfr_teid.v" "$root/rtl/gfr_teid_hash.v" "$root/rtl/gfr_update.v" \
    "$root/rtl/gfr_update_unhash.v" "$root/rtl/gfr_event_fifo.v" "$root/rtl/gfr_sync.v" \
    "$root/rtl/gfr_rst_sync.v" "$root/rtl/gfr_sram_256x128.v" "$build/fakeram_256x128.v" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/teid_tb" +seed="$seed" "$@" | tee "$build/run.log"
! grep -q -E '^(FAIL|%Error)|Assertion failed' "$build/run.log"
grep -q '^PASS' "$build/run.log"
