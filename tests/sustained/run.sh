#!/bin/bash
# ============================================================================
# run.sh : half-line reassembly held over long runs
# ============================================================================

# Arguments: [lost] case names, all four when none is given
# SUSTAINED_BUILD names another build folder
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${SUSTAINED_BUILD:-$root/build/sustained}
mkdir -p "$work"

# The lost copy drops packet 40 of m_axis before the testbench sees it
suffix=""
plusargs=()
if [ "${1:-}" = lost ]; then
    suffix=_lost
    plusargs=(+lose_packet=40)
    shift
fi
cases=${*:-sustained_2x1514 sustained_3x1514 sustained_2x130 sustained_2x1514_inner}

# Top testbench, built as the sign-off bench is
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -j 4 -O2 --x-initial unique --x-assign unique -Irtl -Itb --top-module gfr_tb \
    --Mdir "$work/obj" -o gfr_tb $sources tests/clkctl/kit_cells.v tests/unit/reasm/fakeram_256x128.v \
    tb/gfr_tb.sv > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# One run per case.  The MAC backlog over the case's limit is the item
# reassembly_CASE of the pending file, printed as an ITEM line a segment
# for scripts/verdict, with the segment's datagram count as its case.  Any
# other error, a lost or altered packet among them, or a run that stops
# early fails the run itself.
failed=0
for name in $cases; do
    start=$SECONDS
    log=$work/$name$suffix.log
    status=0
    "$work/obj/gfr_tb" +test="$name" +cases=tests/cases "${plusargs[@]}" > "$log" 2>&1 || status=$?
    backlog=$(sed -n 's/.*MAC backlog peak \([0-9]*\) beats.*/\1/p' "$log" | paste -sd ' ')
    backlog=${backlog// / -> }
    errors=$(grep -c '^ERROR at ' "$log")
    over=$(grep -c '^ERROR at .*: the MAC had to hold [0-9]* beats at half line rate of fragments$' "$log")
    reported=$(sed -n "s/^BENCH FAIL \([0-9]*\) errors in run $name\$/\1/p" "$log")

    problems=()
    if [ "$status" -ne 0 ]; then
        problems+=("exit status $status")
    fi
    if [ -z "$backlog" ]; then
        problems+=("no MAC backlog figure")
    fi
    if ! grep -q '^checked: ' "$log"; then
        problems+=("no summary of the checks")
    fi
    if [ "$errors" -ne "$over" ]; then
        problems+=("$((errors - over)) errors besides the MAC backlog")
    fi
    if grep -q '^BENCH PASS' "$log"; then
        if [ "$errors" -ne 0 ]; then
            problems+=("BENCH PASS after $errors errors")
        fi
    elif [ -z "$reported" ] || [ "$reported" -ne "$errors" ]; then
        problems+=("no BENCH PASS, and no BENCH FAIL that counts the $errors errors shown")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        echo "PASS  $name$suffix  backlog ${backlog} beats  $((SECONDS - start)) s"
    else
        failed=1
        echo "FAIL  $name$suffix  backlog ${backlog:-none} beats  $((SECONDS - start)) s  ($log)"
        printf '      %s\n' "${problems[@]}"
        grep -v 'the MAC had to hold' "$log" | grep -m 3 -E 'FAIL|ERROR|error'
    fi

    # Backlog item per segment
    awk '
        /^reassembly: [0-9]+ of [0-9]+ datagrams .* MAC backlog peak [0-9]+ beats$/ {
            count++
            datagrams[count] = $4
            peak[count] = $(NF - 1)
        }
        /^ERROR at .*: the MAC had to hold [0-9]+ beats at half line rate of fragments$/ {
            over[count] = 1
        }
        END {
            for (s = 1; s <= count; s++)
                printf "ITEM reassembly_%s %s %s_datagrams %s beats of MAC backlog%s\n", name,
                    over[s] ? "FAIL" : "PASS", datagrams[s], peak[s], over[s] ? ", over the limit of the case" : ""
        }
    ' name="$name" "$log"
done
exit $failed
