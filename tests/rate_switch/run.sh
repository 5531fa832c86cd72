#!/bin/bash
# ============================================================================
# run.sh : timed gate-level rate switch simulation, one corner
# ============================================================================
# run.sh [no_latch|lost] SS|FF DATABASE PARASITICS_DIR
# run.sh [no_interlock|lost] RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/rate_switch
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${RATE_THREADS:-2}
variant=""
case ${1:-} in
    no_latch|no_interlock|lost)
        variant=$1
        shift
        ;;
esac
corner=${1:-}
case $corner:$# in
    SS:3) side=max ;;
    FF:3) side=min ;;
    RTL:1) side="" ;;
    *)
        echo "usage: run.sh [no_latch|lost] SS|FF DATABASE PARASITICS_DIR, or run.sh [no_interlock|lost] RTL" >&2
        echo "rate_switch: FAIL, bad arguments"
        exit 1
        ;;
esac
case $corner:$variant in
    RTL:no_latch|[SF][SF]:no_interlock)
        echo "rate_switch: FAIL, no_latch runs on a database and no_interlock on the RTL"
        exit 1
        ;;
esac
if [ "$corner" != RTL ]; then
    for file in "$2" "$3/$corner.spef"; do
        if [ ! -s "$file" ]; then
            echo "rate_switch: FAIL, $file is missing"
            exit 1
        fi
    done
    database=$(realpath "$2")
    spef=$(realpath "$3/$corner.spef")
fi
build=${RATE_BUILD:-$root/build/rate_switch}/$corner${variant:+_$variant}
mkdir -p "$build"
build=$(realpath "$build")
cd "$build"
rm -f sim.log
SECONDS=0

# The lost copy drops packet 70, the seventh after the switch back to R400
plusargs=(+test=rate_gate +cases="$root/tests/cases" +seed=1 +corner="$corner")
case $variant in
    no_latch)     plusargs+=(+stop_at_switch) ;;
    no_interlock) plusargs+=(+no_interlock) ;;
    lost)         plusargs+=(+lose_packet=70) ;;
esac

if [ "$corner" = RTL ]; then
    # RTL with the top renamed, as the shell is the gfr that the testbench
    # instantiates
    sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    design=()
    for file in $sources; do
        if [ "$file" = rtl/gfr.v ]; then
            sed '0,/^module gfr\b/s//module gfr_gate/' "$root/$file" > gfr_rtl.v
            design+=("$build/gfr_rtl.v")
        else
            design+=("$root/$file")
        fi
    done
    {
        echo "\`define RATE_RTL"
        echo "\`define RATE_SWITCH_CLOCK core.u_clkctl.u_switch_or.u_or.Y"
        echo "\`define RATE_ROOT_CLOCK core.u_clkctl.u_core_mux.u_ao.Y"
        echo "\`define RATE_EARLY_SINK_CLOCK core.core_clk"
        echo "\`define RATE_LATE_SINK_CLOCK core.core_clk"
    } > sinks.vh
    prepared=$SECONDS
    iverilog -g2012 -I"$root/rtl" -s gfr_tb -o rate.vvp "$root/tb/gfr_tb.sv" sinks.vh "$here/gfr_shell.v" \
        "${design[@]}" "$root/tests/clkctl/kit_cells.v" "$root/tests/unit/reasm/fakeram_256x128.v"
    plusargs+=(+pll_a_rise_early_ps="${RATE_RISE_EARLY_PS:-0}")
else
    # Netlist, SDF and clock arrival.  Only no_latch changes the netlist.
    netlist_variant=""
    if [ "$variant" = no_latch ]; then
        netlist_variant=no_latch
    fi
    RATE_DB=$database RATE_SPEF=$spef RATE_CORNER=$corner RATE_OUT=$build RATE_VARIANT=$netlist_variant \
    RATE_SDC_DIR=$root/constraints FLOW_HOME=$flow_home \
        openroad -threads "$threads" -no_init -no_splash -exit "$here/netlist.tcl" > netlist.log 2>&1 \
        || { tail -20 netlist.log; echo "rate_switch: FAIL, netlist and SDF not written"; exit 1; }
    grep -E '^(Variant|Mean arrival|Earliest)' netlist.log || true
    prepared=$SECONDS

    # Cell models of the corner, with delay parameters
    lib_dir=$flow_home/platforms/asap7/lib/NLDM
    tclsh "$root/tests/scan/cell_models.tcl" -timed gfr_gate.v cells.v \
        "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_211120.lib.gz \
        "$lib_dir"/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${corner}_nldm_220122.lib.gz \
        "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_220123.lib

    # SDF delays into the netlist, which the shell wraps as gfr
    python3 "$here/annotate.py" $side "gfr_$corner.sdf" gfr_gate.v gfr_timed.v cells.v "$here/fakeram_256x128.v"
    sed -i '0,/^module gfr (/s//module gfr_gate (/' gfr_timed.v

    # Clock leads and the points watched
    lead_a=$(awk '$1 == "mean_a" { print $2 }' arrival.txt)
    lead_b=$(awk '$1 == "mean_b" { print $2 }' arrival.txt)
    sink() {
        awk -v key="$1" '$1 == key { sub(/\/CLK$/, "", $3); print $3 }' arrival.txt
    }
    {
        echo "\`define RATE_SWITCH_CLOCK core.\\u_clkctl.u_switch_or.u_or .Y"
        echo "\`define RATE_ROOT_CLOCK core.\\u_clkctl.u_core_mux.u_ao .Y"
        echo "\`define RATE_EARLY_SINK_CLOCK core.\\$(sink early) .CLK_delayed"
        echo "\`define RATE_LATE_SINK_CLOCK core.\\$(sink late) .CLK_delayed"
    } > sinks.vh

    iverilog -g2012 -gspecify -s gfr_tb -o rate.vvp "$root/tb/gfr_tb.sv" sinks.vh "$here/gfr_shell.v" \
        gfr_timed.v cells.v "$here/fakeram_256x128.v"
    plusargs+=(+lead_a_ps="$lead_a" +lead_b_ps="$lead_b")
fi
compiled=$SECONDS

# The steady low pulses are the item rate_switch, printed as an ITEM line
# for scripts/verdict.  The run itself passes on BENCH PASS and on whole
# pulses everywhere else.
status=0
vvp -n rate.vvp "${plusargs[@]}" > sim.log 2>&1 || status=$?
grep -a -v -E '^(WARNING|VVP ERROR)' sim.log | grep -a -E '^(rate_switch|ITEM|BENCH|checked|ERROR|m_axis packet|  )' \
    | grep -v ' us, core cycle' || true
echo "rate_switch: $corner${variant:+ $variant}, netlist or sources $prepared s, compile $((compiled - prepared)) s," \
     "simulation $((SECONDS - compiled)) s"
if [ $status -ne 0 ] || ! grep -a -q '^BENCH PASS' sim.log || ! grep -a -q '^rate_switch: PASS clock pulses' sim.log; then
    echo "rate_switch: FAIL $corner${variant:+ $variant}"
    exit 1
fi
echo "rate_switch: PASS $corner"
