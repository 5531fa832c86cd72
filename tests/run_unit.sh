#!/bin/bash
# ============================================================================
# run_unit.sh : unit testbenches, clock switch and reset checks
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/unit
passed=0
failed=0
failed_names=""

run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/unit/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_names="$failed_names $name"
        echo "FAIL  $name  $((SECONDS - start)) s  (build/unit/$name.log)"
        tail -5 "build/unit/$name.log"
    fi
}

# Unit testbenches
run front        make -C tests/unit/front all
run front_bad    make -C tests/unit/front bad
run reasm        bash tests/unit/reasm/run.sh 16 1
run teid         bash tests/unit/teid/run.sh
run teid_bad     bash tests/unit/teid/run.sh bad
run back         make -C tests/unit/back all
run back_bad     make -C tests/unit/back bad

# Clock switch pulse widths
run clkctl       make -C tests/clkctl test
run clkctl_bad   make -C tests/clkctl bad

# Four-state reset check
run xcheck       make -C tests/xcheck test
run xcheck_bad   make -C tests/xcheck bad

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
