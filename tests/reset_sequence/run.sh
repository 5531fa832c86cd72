#!/bin/bash
# ============================================================================
# run.sh : core and register resets in sequence at R200
# ============================================================================

# run.sh [real|release]
#   real     the RTL of rtl/ (default), which must pass, and must fail once one
#            expected bit is flipped
#   release  a copy of rtl/ with the register port's power-on of release 2.0
#            put back, on which some pairs must fail
# RESET_SEQUENCE_BUILD names another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_sequence
cd "$root"
variant=${1:-real}
work=${RESET_SEQUENCE_BUILD:-$root/build/reset_sequence}/$variant
mkdir -p "$work"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
case $variant in
    real)
        rtl=$root/rtl
        ;;
    release)
        # release_power_on.patch was made with
        #   git diff -R 275c861 -- rtl/gfr_regs_port.v
        # without its first hunk, which would remove the por input.
        rtl=$work/rtl
        rm -rf "$rtl"
        cp -r "$root/rtl" "$rtl"
        patch -s -p1 -d "$work" < "$here/release_power_on.patch" \
            || { echo "FAIL reset_sequence: release_power_on.patch does not apply to rtl/"; exit 1; }
        ;;
    *)
        echo "usage: run.sh [real|release]" >&2
        exit 2
        ;;
esac

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(echo "$sources" | sed "s#rtl/#$rtl/#g")
start=$SECONDS
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -j 2 -O2 --x-initial unique --x-assign unique -I"$rtl" -I"$here" --top-module reset_sequence_tb \
    --Mdir "$work/obj" -o reset_sequence_tb $sources tests/clkctl/kit_cells.v tests/unit/reasm/fakeram_256x128.v \
    "$here/reset_sequence_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; echo "FAIL reset_sequence: $variant build"; exit 1; }
built=$((SECONDS - start))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$SECONDS
log=$work/sim.log
"$work/obj/reset_sequence_tb" +cases=tests/cases > "$log" 2>&1
grep -E '^(pair .*: failed|control|core_rst_n|reg_rst_n|[0-9]+ pairs|PASS|FAIL)' "$log"
echo "$variant: build $built s, run $((SECONDS - start)) s ($log)"
if [ "$variant" = release ]; then
    if grep -qE '^FAIL reset_sequence: [1-9][0-9]* of [0-9]+ pairs' "$log"; then
        echo "$variant: the power-on of release 2.0 fails, as it must"
        exit 0
    fi
    echo "FAIL reset_sequence: no pair failed on the power-on of release 2.0 ($log)"
    exit 1
fi
grep -q '^PASS reset_sequence' "$log" && ! grep -q '^FAIL' "$log" || exit 1

# ----------------------------------------------------------------------------
# Packet check on a wrong expectation
# ----------------------------------------------------------------------------
log=$work/wrong_expected.log
"$work/obj/reset_sequence_tb" +cases=tests/cases +wrong_expected > "$log" 2>&1
grep -E '^pair [01],' "$log"
if grep -q '^pair 0,.*: failed,.* 1 altered, 0 lost, 0 stray' "$log" && grep -q '^pair 1,.*: passed,' "$log" \
    && grep -q '^FAIL reset_sequence' "$log"; then
    echo "$variant: a flipped expected bit fails the pairs that send its packet ($log)"
else
    echo "FAIL reset_sequence: a flipped expected bit was not reported as one altered packet ($log)"
    exit 1
fi
