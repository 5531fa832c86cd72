#!/bin/bash
# ============================================================================
# run.sh : rumur checks of the Murphi models
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=${MURPHI_THREADS:-4}
mkdir -p "$build"
build=$(cd "$build" && pwd)

if ! command -v rumur > /dev/null; then
  echo "run.sh: rumur not found (apt-get install -y rumur)" >&2
  exit 1
fi

passed=0
failed=0

# check MODEL BROKEN EXPECT
# BROKEN 0 must pass. Any other value sets the model's BROKEN_RULE switch,
# and the run must then fail with a message matching EXPECT.
check() {
  local model=$1 broken=$2 expect=$3
  local name=${model}_$broken
  local log=$build/$name.log
  local result

  sed "s/^  BROKEN_RULE *: *0;/  BROKEN_RULE : $broken;/" "$here/$model.m" > "$build/$name.m"
  if ! grep -q "^  BROKEN_RULE : $broken;" "$build/$name.m"; then
    echo "FAIL  $name  no BROKEN_RULE constant in $model.m"
    failed=$((failed + 1))
    return
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
       --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL  $name  rumur: $(head -1 "$build/$name.rumur.log")"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "FAIL  $name  cc: $(head -1 "$build/$name.cc.log")"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
  local reason
  reason=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  [ -n "$reason" ] || reason=$(grep -m1 'not hit' "$log" | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 124 ]; then
    result="FAIL  $name  time-out after ${limit} s"
    failed=$((failed + 1))
  elif [ "$broken" -eq 0 ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
      result="PASS  $name  ${seconds} s, $states"
      passed=$((passed + 1))
    else
      result="FAIL  $name  ${reason:-exit $rc}, $states"
      failed=$((failed + 1))
    fi
  else
    if [ "$rc" -ne 0 ] && grep -qE "$expect" "$log"; then
      result="PASS  $name  fails as it must: $expect"
      passed=$((passed + 1))
    else
      result="FAIL  $name  broken rule $broken not caught (${reason:-exit $rc})"
      failed=$((failed + 1))
    fi
  fi
  echo "$result"
}

# Control-plane events
check cp_events 0 pass
# A missing duplicate check breaks both invariants; which one the threads meet first varies
check cp_events 1 'one entry per TEID at rest|lookup returns the last applied event'
check cp_events 2 'event finds its TEID twice'
check cp_events 3 'create rejected while a stash move is pending'

# Lookup, update and record pipelines
check pipelines 0 pass
check pipelines 1 'lookup misses an event it must see'
check pipelines 2 'register read returns a wrong count|record counts equal the number of updates'
check pipelines 3 'TEID macro used by a lookup and the engine in one cycle'
check pipelines 4 'record queue overflow'
check pipelines 5 'lookup misses an event it must see'
check pipelines 6 'register read returns a wrong count|record counts equal the number of updates'
check pipelines 7 'register read returns a wrong count|record counts equal the number of updates'

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
