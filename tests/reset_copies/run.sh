#!/bin/bash
# ============================================================================
# run.sh : reset copies against split loads
# ============================================================================

# run.sh [real|release]
#   real     rtl/ as it is, which must pass every case at every offset
#   release  rtl/ with the reset copies of release 2.0 put back, on which
#            every case must fail at some offset
# RESET_COPIES_BUILD names another build folder.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_copies
cd "$root"
variant=${1:-real}
work=${RESET_COPIES_BUILD:-$root/build/reset_copies}/$variant
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
case $variant in
    real)
        cp -r rtl "$work/source"
        ;;
    release)
        # release_copies.patch holds the hunks of
        #   git diff -R 275c861 -- rtl/gfr.v rtl/gfr_clkctl.v rtl/gfr_update.v
        # that put back cp_rst_core, core_rst_reg and core_rst_port straight
        # from their synchronizers, and cp_rst_port with the cp_ready gate.
        # reg_por and the stash mover stay as they are in rtl/.
        mkdir -p "$work/release"
        cp -r rtl "$work/release/rtl"
        patch -s -p1 -d "$work/release" < "$here/release_copies.patch" \
            || { echo "FAIL reset_copies: release_copies.patch does not apply to rtl/"; exit 1; }
        mv "$work/release/rtl" "$work/source"
        ;;
    *)
        echo "usage: run.sh [real|release]" >&2
        exit 2
        ;;
esac

late_ns=0.1
python3 "$here/late_copy.py" "$work/source" "$work/rtl" --delay $late_ns || exit 1
python3 "$here/tunnels.py" "$work/tunnels.mem" || exit 1

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A split load can trip the design's own assertions, so they report without
# stopping the run. The outcome is judged at the ports, and in real mode an
# assertion that fires fails the run as well.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=$(echo "$sources" | sed "s#rtl/#$work/rtl/#g")
start=$SECONDS
verilator --binary --timing --assert --no-stop-fail --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -j 4 -O2 --x-initial unique --x-assign unique -I"$work/rtl" -I"$root/tests/reset_sequence" \
    --top-module reset_copies_tb -GLATE_NS=$late_ns --Mdir "$work/obj" -o reset_copies_tb $sources \
    tests/clkctl/kit_cells.v tests/unit/reasm/fakeram_256x128.v "$here/reset_copies_tb.sv" \
    > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; echo "FAIL reset_copies: $variant build"; exit 1; }
echo "$variant: build $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Each case runs with no late group and with each of its two groups late.
runs="event_pop:none event_pop:update_state event_pop:update_events
      mover_read:none mover_read:move_decision mover_read:move_read
      analytics:none analytics:egress_open analytics:egress_valid
      mac:none mac:mac_ready mac:ingress_ready
      register:none register:port_state register:port_ack"

run_one() {
    local case_name=${1%%:*}
    local late=${1#*:}
    "$work/obj/reset_copies_tb" +case=$case_name +late=$late +tunnels="$work/tunnels.mem" \
        > "$work/${case_name}_$late.log" 2>&1
}

start=$SECONDS
for run in $runs; do
    run_one "$run" &
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
done
wait
echo "$variant: 15 runs in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
status=0
for case_name in event_pop mover_read analytics mac register; do
    case_failed=0
    for run in $runs; do
        [ "${run%%:*}" = "$case_name" ] || continue
        late=${run#*:}
        log=$work/${case_name}_$late.log
        summary=$(grep -E "^$case_name, late $late: " "$log")
        if grep -q "^PASS reset_copies $case_name $late\$" "$log"; then
            result=passed
        elif grep -q "^FAIL reset_copies $case_name $late: " "$log"; then
            result=failed
        else
            echo "FAIL reset_copies: $case_name, late $late did not finish ($log)"
            tail -3 "$log"
            status=1
            continue
        fi
        echo "$summary"
        assertions=$(grep -c 'Assertion failed' "$log")
        if [ "$assertions" -gt 0 ]; then
            echo "  $assertions assertions of the design fired, the first:"
            grep -m1 'Assertion failed' "$log" | sed 's/^/  /'
            [ "$variant" = real ] && status=1
        fi
        if [ "$variant" = real ] && [ $result = failed ]; then
            status=1
        fi
        if [ "$variant" = release ] && [ $result = failed ]; then
            if [ "$late" = none ]; then
                echo "FAIL reset_copies: $case_name fails with no late group, so the case itself is wrong"
                status=1
            else
                case_failed=1
            fi
        fi
    done
    if [ "$variant" = release ] && [ $case_failed = 0 ]; then
        echo "FAIL reset_copies: $case_name passes every offset on the reset copies of release 2.0"
        status=1
    fi
done

if [ $status = 0 ]; then
    if [ "$variant" = real ]; then
        echo "PASS reset_copies real: every case passes at every offset"
    else
        echo "PASS reset_copies release: every case fails at some offset on release 2.0"
    fi
fi
exit $status
