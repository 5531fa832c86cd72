#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation of a placed database
# ============================================================================
# run.sh [cut|swap] DATABASE
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
break_kind=""
if [ $# -eq 2 ]; then
    break_kind=$1
    shift
fi
database=$(realpath "$1")
build=${SCAN_BUILD:-$root/build/scan}/${break_kind:-chains}
mkdir -p "$build"
cd "$build"
rm -f sim.log
SECONDS=0

# Chains and netlist
SCAN_DB=$database SCAN_OUT=$build SCAN_BREAK=$break_kind \
    openroad -threads 4 -no_init -exit "$root/tests/scan/chains.tcl" > chains.log 2>&1 \
    || { cat chains.log; echo "scan: FAIL, chains do not trace"; exit 1; }
grep -E '^(Chain|Scan flops|Break)' chains.log

# Cell models from the SS libraries the flow reads
lib_dir=$flow_home/platforms/asap7/lib/NLDM
tclsh "$root/tests/scan/cell_models.tcl" gfr_scan.v cells.v \
    "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_211120.lib.gz \
    "$lib_dir"/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_SS_nldm_220122.lib.gz \
    "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib

# The kit's SRAM model without its specify block and per-access warning
sed -e '/^ *specify/,/endspecify/d' -e '/\$display/d' \
    "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > fakeram_256x128.v

iverilog -g2005-sv -o scan.vvp "$root/tests/scan/scan_tb.v" gfr_scan.v cells.v fakeram_256x128.v
status=0
vvp -n scan.vvp | tee sim.log || status=$?
echo "scan: run time $SECONDS s"
if [ $status -ne 0 ] || ! grep -q '^scan: PASS' sim.log; then
    exit 1
fi
