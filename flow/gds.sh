#!/bin/bash
# ============================================================================
# gds.sh : stream the final DEF to GDS with KLayout and the platform's layers
# ============================================================================
# Usage: flow/gds.sh FLOW_DB
# The technology file is generated from the platform's template beside the
# DEF, because its LEF paths count from the DEF's folder.
set -euo pipefail
db=$(cd "$1" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
python=${PYTHON_EXE:-python3}

cp $platform/lef/asap7_tech_1x_201209.lef $db/klayout_tech.lef
$python $flow_home/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $db/klayout.lyt \
    --lef-files $db/klayout_tech.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram_256x128.lef \
    --reference-dir $db

# The SRAM model has no layout of its own: its cell stays empty
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=gfr \
    -rd in_def=$db/final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file=$db/final.gds \
    -rd tech_file=$db/klayout.lyt \
    -rd layer_map="" \
    -r $flow_home/util/def2stream.py 2>&1 | tee $db/gds.log
test -s $db/final.gds
if grep -q "ERROR" $db/gds.log; then
    echo "gds.sh: errors in the stream-out" >&2
    exit 1
fi
