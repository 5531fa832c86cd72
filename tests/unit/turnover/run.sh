#!/bin/bash
# ============================================================================
# run.sh : stash mover under paced turnover
# ============================================================================
# Usage: run.sh        both cases on rtl/, PASS or FAIL
#        run.sh bad    both cases must fail on the release 2.0 mover
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TURNOVER_BUILD:-$root/build/turnover}
mkdir -p "$build"

simulate() {
    local obj=$1
    local log=$2
    shift 2
    "$obj/teid_tb" "$@" > "$log" 2>&1 || true
    grep -E '^(paced|blocked stash|settled sweep)' "$log" | sed 's/^/    /' || true
    grep -m1 -E '^(FAIL|%Error)|Assertion failed' "$log" | sed 's/^/    /' || true
    ! grep -q -E '^(FAIL|%Error)|Assertion failed' "$log" && grep -q '^PASS' "$log"
}

seeds=(1 2 3 4)

run_cases() {
    local obj=$1
    local logs=$2
    local failed=0
    local seed
    for seed in "${seeds[@]}"; do
        if simulate "$obj" "$logs/paced_$seed.log" +case=paced +seed="$seed"; then
            echo "PASS  paced seed $seed"
        else
            echo "FAIL  paced seed $seed  ($logs/paced_$seed.log)"
            failed=1
        fi
    done
    if simulate "$obj" "$logs/blocked_stash.log" +case=blocked_stash +seed=1; then
        echo "PASS  blocked_stash"
    else
        echo "FAIL  blocked_stash  ($logs/blocked_stash.log)"
        failed=1
    fi
    return $failed
}

if [ "${1:-}" != bad ]; then
    bash "$root/tests/unit/teid/compile.sh" "$root/rtl" "$build/obj"
    run_cases "$build/obj" "$build"
    exit
fi

# ----------------------------------------------------------------------------
# Release 2.0 mover
# ----------------------------------------------------------------------------
# The patch is applied reversed to a copy of rtl/. Once it no longer applies
# the bad mode fails, and the patch must be made again from release 2.0.
bad=$build/release_2_0
rm -rf "$bad"
mkdir -p "$bad/rtl"
cp "$root"/rtl/*.v "$root"/rtl/*.vh "$bad/rtl/"
if ! patch -R -p1 -s --no-backup-if-mismatch -d "$bad" < "$root/tests/unit/turnover/release_2_0_mover.patch"; then
    echo "FAIL  release_2_0_mover.patch does not apply to rtl/gfr_update.v"
    exit 1
fi

bash "$root/tests/unit/teid/compile.sh" "$bad/rtl" "$bad/obj"
if run_cases "$bad/obj" "$bad"; then
    echo "FAIL  both cases pass on the release 2.0 mover"
    exit 1
fi

result=0
if ! grep -q -E '^FAIL .*creates rejected under paced turnover' "$bad"/paced_*.log; then
    echo "FAIL  no seed rejected a create on the release 2.0 mover"
    result=1
fi
if ! grep -q -E '^FAIL .*movable entry (still in|never left) the stash' "$bad/blocked_stash.log"; then
    echo "FAIL  the movable stash entry left in time on the release 2.0 mover"
    result=1
fi
if [ $result -eq 0 ]; then
    echo "release 2.0 mover fails both cases, as it must"
fi
exit $result
