#!/bin/bash
# ============================================================================
# run.sh : build and run the TEID table unit testbench
# ============================================================================
# Usage: run.sh [plusargs]   one run, PASS or FAIL
#        run.sh bad          every broken variant below must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/teid/unit}
seed=${SEED:-1}
mkdir -p "$build"

simulate() {
    local obj=$1
    local log=$2
    shift 2
    "$obj/teid_tb" +seed="$seed" "$@" > "$log" 2>&1 || true
    ! grep -q -E '^(FAIL|%Error)|Assertion failed' "$log" && grep -q '^PASS' "$log"
}

if [ "${1:-}" != "bad" ]; then
    bash "$root/tests/unit/teid/compile.sh" "$root/rtl" "$build/obj"
    status=0
    simulate "$build/obj" "$build/run.log" "$@" || status=1
    grep -v '^- ' "$build/run.log"
    exit $status
fi

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------
declare -A edits=(
    [no_forward]="gfr_teid.v|s/wire forward([01]) = write[01] & .*/wire forward\1 = 1'b0;/"
    [no_lookup_guard]="gfr_update.v|s/(wire event_read +=) \(state == S_EVENT_READ\) & ~lookup_now;/\1 (state == S_EVENT_READ);/"
    [no_resident_copy]="gfr_update.v|s/(state +<=) mover_home \? S_WRITE : S_WRITE_COPY;/\1 S_WRITE;/"
    [no_stash_search]="gfr_update.v|s/(wire +found +=) found0 \| found1 \| stash_hit;/\1 found0 | found1;/"
    [spacing]="|"
)

result=0
for name in "${!edits[@]}"; do
    file=${edits[$name]%%|*}
    expr=${edits[$name]#*|}
    rtl="$build/bad_$name/rtl"
    mkdir -p "$rtl"
    cp "$root"/rtl/*.v "$root"/rtl/*.vh "$rtl/"
    plusargs=()
    if [ -n "$file" ]; then
        sed -E -i "$expr" "$rtl/$file"
        if cmp -s "$rtl/$file" "$root/rtl/$file"; then
            echo "$name: edit did not apply"
            result=1
            continue
        fi
    else
        plusargs=(+break_spacing)
    fi
    bash "$root/tests/unit/teid/compile.sh" "$rtl" "$build/bad_$name/obj"
    if simulate "$build/bad_$name/obj" "$build/bad_$name.log" +turnover=2000 "${plusargs[@]}"; then
        echo "$name: passed, but must fail"
        result=1
    else
        echo "$name: fails as it must ($(grep -m1 -E '^FAIL|Assertion failed|%Error' "$build/bad_$name.log"))"
    fi
done
exit $result
