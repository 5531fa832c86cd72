#!/bin/bash
# ============================================================================
# run_unit.sh : unit testbenches, clock switch, reset and rate checks
# ============================================================================
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
unit=${UNIT_BUILD:-build/unit}
mkdir -p "$unit"
unit=$(cd "$unit" && pwd)
pending=${UNIT_PENDING:-signoff/pending}
passed=0
failed=0
misses=0

run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$unit/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $((SECONDS - start)) s  ($unit/$name.log)"
        tail -5 "$unit/$name.log"
    fi
}

# A run that carries items of the pending file prints an ITEM line for each.
# It fails on any other check, and scripts/verdict judges each item apart.
run_items() {
    local name=$1
    local keys=$2
    shift 2
    local start=$SECONDS
    local status=0
    local verdicts
    local line
    local result=0
    "$@" > "$unit/$name.log" 2>&1 || status=$?
    verdicts=$(scripts/verdict -p "$pending" "$name" "$unit/$name.log" "$status" $keys) || result=$?
    if [ $result -ne 0 ] && ! grep -q '^FAIL  ' <<< "$verdicts"; then
        verdicts+=$'\n'"FAIL  $name  (scripts/verdict ended with status $result)"
    fi
    while IFS= read -r line; do
        case $line in
            "PASS  $name")  line="$line  $((SECONDS - start)) s"; passed=$((passed + 1)) ;;
            "PASS  "*)      passed=$((passed + 1)) ;;
            "MISS  "*)      misses=$((misses + 1)) ;;
            "FAIL  "*)      failed=$((failed + 1)) ;;
        esac
        echo "$line"
    done <<< "$verdicts"
}

# A failing copy, judged against a pending list of its own that names its
# items, must end with the expected verdicts (run first, then each item)
made_up=$unit/pending
cat > "$made_up" << 'EOF'
made_up_item                 bound first<=3,second>=5.5  listed for the verdict cases
any_case_item                bound *<=3  listed for the verdict cases
unbounded_item               listed without a bound
misread_item                 bound first=<3  listed with a bound that cannot be read
reassembly_sustained_3x1514  bound *<=1000  listed for the lost copies
reassembly_sustained_2x130   bound *<=1000  listed for the lost copies
EOF

run_expect() {
    local expected=$1
    local name=$2
    local keys=$3
    shift 3
    local status=0
    "$@" > "$unit/$name.out" 2>&1 || status=$?
    scripts/verdict -p "$made_up" -e "$expected" "$name" "$unit/$name.out" "$status" $keys
}

# The helper itself on made-up logs: an item line or none, a run status, the
# keys carried, and the verdicts expected
verdict_case() {
    local name=$1
    local line=$2
    local status=$3
    local keys=$4
    local expected=$5
    printf 'checks done\n%s\n' "$line" > "$unit/verdict_$name.out"
    scripts/verdict -p "$made_up" -e "$expected" "$name" "$unit/verdict_$name.out" "$status" $keys
}

verdict_cases() {
    local result=0
    local two_lines=$'ITEM made_up_item FAIL first 3 beats against 2\nITEM made_up_item FAIL second 5 ps against 8'
    verdict_case listed_miss   "ITEM made_up_item FAIL first 3 beats against 2"   0 made_up_item   "PASS MISS" || result=1
    verdict_case run_failed    "ITEM made_up_item FAIL first 3 beats against 2"   1 made_up_item   "FAIL MISS" || result=1
    verdict_case listed_pass   "ITEM made_up_item PASS first 1 beat against 2"    0 made_up_item   "PASS FAIL" || result=1
    verdict_case no_line       ""                                                 0 made_up_item   "PASS FAIL" || result=1
    verdict_case not_listed    "ITEM other_item FAIL first 3 beats against 2"     0 other_item     "PASS FAIL" || result=1
    verdict_case not_carried   "ITEM other_item FAIL first 3 beats against 2"     0 made_up_item   "FAIL FAIL" || result=1
    verdict_case unparsed      "ITEM made_up_item MISSED first 3 beats"           0 made_up_item   "FAIL FAIL" || result=1
    verdict_case passes        "ITEM other_item PASS first 1 beat against 2"      0 other_item     "PASS PASS" || result=1

    # Listed figures
    verdict_case past_figure   "ITEM made_up_item FAIL first 4 beats against 2"   0 made_up_item   "PASS FAIL" || result=1
    verdict_case lower_within  "ITEM made_up_item FAIL second 5.5 ps against 8"   0 made_up_item   "PASS MISS" || result=1
    verdict_case lower_past    "ITEM made_up_item FAIL second 5.4 ps against 8"   0 made_up_item   "PASS FAIL" || result=1
    verdict_case later_past    "$two_lines"                                       0 made_up_item   "PASS FAIL" || result=1
    verdict_case any_case      "ITEM any_case_item FAIL third 3 beats against 2"  0 any_case_item  "PASS MISS" || result=1
    verdict_case any_case_past "ITEM any_case_item FAIL third 4 beats against 2"  0 any_case_item  "PASS FAIL" || result=1
    verdict_case not_covered   "ITEM made_up_item FAIL third 3 beats against 2"   0 made_up_item   "PASS FAIL" || result=1
    verdict_case no_figure     "ITEM made_up_item FAIL first beats against 2"     0 made_up_item   "PASS FAIL" || result=1
    verdict_case no_case       "ITEM made_up_item FAIL 3 beats against 2"         0 made_up_item   "PASS FAIL" || result=1
    verdict_case unbounded     "ITEM unbounded_item FAIL first 3 beats against 2" 0 unbounded_item "PASS FAIL" || result=1
    verdict_case misread       "ITEM misread_item FAIL first 3 beats against 2"   0 misread_item   "PASS FAIL" || result=1
    return $result
}

# Verdicts against the pending list
run verdict_made_up verdict_cases

# Unit testbenches
run front        make -C tests/unit/front all
run front_bad    make -C tests/unit/front bad
run reasm        bash tests/unit/reasm/run.sh 16 1
run teid         bash tests/unit/teid/run.sh
run teid_bad     bash tests/unit/teid/run.sh bad
run turnover     bash tests/unit/turnover/run.sh
run turnover_bad bash tests/unit/turnover/run.sh bad
run back         make -C tests/unit/back all
run back_bad     make -C tests/unit/back bad

# Clock switch pulse widths and reset crossings
run       clkctl              make -C tests/clkctl test BUILD="$unit/clkctl"
run       clkctl_bad          make -C tests/clkctl bad BUILD="$unit/clkctl"
run_items clkctl_crossing     reset_crossing make -C tests/clkctl crossing BUILD="$unit/clkctl"
run       clkctl_crossing_bad make -C tests/clkctl crossing-bad BUILD="$unit/clkctl"

# Rate switch testbench and verdicts on the RTL, with failing copies
run rate_switch_rtl make --no-print-directory rate-switch-rtl RATE_BUILD="$unit/rate_switch"

# Core and register resets one after the other at R200
export RESET_SEQUENCE_BUILD=$unit/reset_sequence
run reset_sequence         bash tests/reset_sequence/run.sh real
run reset_sequence_release bash tests/reset_sequence/run.sh release

# Reset falls swept up to one clock period before the aimed edge, one load
# group late
export RESET_COPIES_BUILD=$unit/reset_copies
run reset_copies         bash tests/reset_copies/run.sh real
run reset_copies_release bash tests/reset_copies/run.sh release

# Four-state reset check
run xcheck       make -C tests/xcheck test
run xcheck_bad   make -C tests/xcheck bad

# The ECO's parasitics merge
run spef_merge     bash tests/spef_merge/run.sh good
run spef_merge_bad bash tests/spef_merge/run.sh bad

# Half line rate of fragments over long runs, and copies that lose a packet
export SUSTAINED_BUILD=$unit/sustained
run_items sustained_2x1514       reassembly_sustained_2x1514       bash tests/sustained/run.sh sustained_2x1514
run_items sustained_3x1514       reassembly_sustained_3x1514       bash tests/sustained/run.sh sustained_3x1514
run_items sustained_2x130        reassembly_sustained_2x130        bash tests/sustained/run.sh sustained_2x130
run_items sustained_2x1514_inner reassembly_sustained_2x1514_inner bash tests/sustained/run.sh sustained_2x1514_inner
run sustained_3x1514_lost run_expect "FAIL MISS" sustained_3x1514_lost reassembly_sustained_3x1514 \
    bash tests/sustained/run.sh lost sustained_3x1514
run sustained_2x130_lost  run_expect "FAIL MISS" sustained_2x130_lost reassembly_sustained_2x130 \
    bash tests/sustained/run.sh lost sustained_2x130

echo "unit: $passed passed, $failed failed"
if [ "$misses" -gt 0 ]; then
    echo "listed misses: $misses"
fi
[ "$failed" -eq 0 ]
