#!/bin/bash
# ============================================================================
# run_unit.sh : unit testbenches, clock switch, reset and rate checks
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/unit
pending=${UNIT_PENDING:-signoff/pending}
passed=0
failed=0
misses=0

listed() {
    [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

# A test under a key fails as a listed miss while the key has a row in the
# pending file, and fails outright once it passes with the row still there.
run_listed() {
    local key=$1
    local name=$2
    shift 2
    local start=$SECONDS
    if "$@" > "build/unit/$name.log" 2>&1; then
        if [ -n "$key" ] && listed "$key"; then
            failed=$((failed + 1))
            echo "FAIL  $name  $((SECONDS - start)) s  (passes, but $pending still lists $key)"
        else
            passed=$((passed + 1))
            echo "PASS  $name  $((SECONDS - start)) s"
        fi
    elif [ -n "$key" ] && listed "$key"; then
        misses=$((misses + 1))
        echo "MISS  $name  (listed in $pending: $key)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s  (build/unit/$name.log)"
        tail -5 "build/unit/$name.log"
    fi
}

run() {
    run_listed "" "$@"
}

# Unit testbenches
run front        make -C tests/unit/front all
run front_bad    make -C tests/unit/front bad
run reasm        bash tests/unit/reasm/run.sh 16 1
run teid         bash tests/unit/teid/run.sh
run teid_bad     bash tests/unit/teid/run.sh bad
run back         make -C tests/unit/back all
run back_bad     make -C tests/unit/back bad

# Clock switch pulse widths and reset crossings
run clkctl              make -C tests/clkctl test
run clkctl_bad          make -C tests/clkctl bad
run_listed reset_crossing clkctl_crossing make -C tests/clkctl crossing
run clkctl_crossing_bad make -C tests/clkctl crossing-bad

# Core and register resets one after the other at R200
run_listed reset_sequence reset_sequence       bash tests/reset_sequence/run.sh real
run                       reset_sequence_fixed bash tests/reset_sequence/run.sh fixed

# Four-state reset check
run xcheck       make -C tests/xcheck test
run xcheck_bad   make -C tests/xcheck bad

# The ECO's parasitics merge
run spef_merge     bash tests/spef_merge/run.sh good
run spef_merge_bad bash tests/spef_merge/run.sh bad

# Half line rate of fragments over long runs
run_listed reassembly_sustained_2x1514       sustained_2x1514       bash tests/sustained/run.sh sustained_2x1514
run_listed reassembly_sustained_3x1514       sustained_3x1514       bash tests/sustained/run.sh sustained_3x1514
run_listed reassembly_sustained_2x130        sustained_2x130        bash tests/sustained/run.sh sustained_2x130
run_listed reassembly_sustained_2x1514_inner sustained_2x1514_inner bash tests/sustained/run.sh sustained_2x1514_inner

echo "unit: $passed passed, $failed failed"
if [ "$misses" -gt 0 ]; then
    echo "listed misses: $misses"
fi
[ "$failed" -eq 0 ]
