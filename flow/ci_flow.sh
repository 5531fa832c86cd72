#!/bin/sh
# ============================================================================
# ci_flow.sh : synthesis to placement, early sign-off, floorplan check
# ============================================================================

set -e
cd "$(dirname "$0")/.."
build="${FLOW_BUILD:-build/flow}"
start=$(date +%s)

# Eight threads, so that the run time compares between machines.  The quick
# placement skips timing repair, which the early checks do not judge.
make -f flow/flow.mk place THREADS=8 GFR_QUICK=1 FLOW_BUILD="$PWD/$build" FLOW_DB="$PWD/$build/ci"
placed=$(date +%s)

signoff run signoff/gfr.toml -j 8 --early "$build/ci/4_place.odb" --out "$build/signoff_early"
scripts/check_floorplan "$build/ci/4_place.odb"

end=$(date +%s)
echo "ci_flow: placement $((placed - start)) s, total $((end - start)) s"
