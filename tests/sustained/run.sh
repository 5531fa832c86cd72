#!/bin/bash
# ============================================================================
# run.sh : half-line reassembly held over long runs
# ============================================================================

# Arguments: case names, all four when none is given
# SUSTAINED_BUILD names another build folder
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${SUSTAINED_BUILD:-$root/build/sustained}
mkdir -p "$work"
cases=${*:-sustained_2x1514 sustained_3x1514 sustained_2x130 sustained_2x1514_inner}

# Top testbench, built as the sign-off bench is
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -j 4 -O2 --x-initial unique --x-assign unique -Irtl -Itb --top-module gfr_tb \
    --Mdir "$work/obj" -o gfr_tb $sources tests/clkctl/kit_cells.v tests/unit/reasm/fakeram_256x128.v \
    tb/gfr_tb.sv > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# One run per case
failed=0
for name in $cases; do
    start=$SECONDS
    log=$work/$name.log
    "$work/obj/gfr_tb" +test="$name" +cases=tests/cases > "$log" 2>&1
    backlog=$(sed -n 's/.*MAC backlog peak \([0-9]*\) beats.*/\1/p' "$log" | paste -sd ' ')
    backlog=${backlog// / -> }
    if grep -q '^BENCH PASS' "$log"; then
        echo "PASS  $name  backlog ${backlog:-none} beats  $((SECONDS - start)) s"
    else
        failed=1
        echo "FAIL  $name  backlog ${backlog:-none} beats  $((SECONDS - start)) s  ($log)"
        grep -m 3 -E 'FAIL|ERROR|error' "$log"
    fi
done
exit $failed
