#!/bin/sh
# ============================================================================
# run.sh : build and run the reassembler unit testbench
# ============================================================================

# Arguments: [contexts] [seed] [plusargs], for example 8 3 +break
# REASM_BUILD names another build folder
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
contexts=${1:-16}
seed=${2:-1}
shift 2 2>/dev/null || shift $#
work=${REASM_BUILD:-$root/build/reasm}/sim_$contexts
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-SPECIFYIGN --assert \
    -GCONTEXTS="$contexts" -I"$root/rtl" --top-module gfr_reasm_tb -Mdir "$work" \
    "$root/tests/unit/reasm/gfr_reasm_tb.sv" \
    "$root/tests/unit/reasm/fakeram_256x128.v" \
    "$root/rtl/gfr_sram_256x128.v" \
    "$root/rtl/gfr_reasm_replay.v" \
    "$root/rtl/gfr_reasm.v" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
"$work/Vgfr_reasm_tb" +seed="$seed" "$@"
