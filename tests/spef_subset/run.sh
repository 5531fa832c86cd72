#!/bin/bash
# ============================================================================
# run.sh : flow/spef_subset.py on a two-net SPEF
# ============================================================================
# good: the listed net is copied with the header and nothing else.
# bad:  a listed net that the file lacks stops the script, and no file is
#       written (the ECO must not time a net it could not find).
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/spef_subset_$1
rm -rf "$work"
mkdir -p "$work"
cat > "$work/in.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_a
*2 u_x\[3\]

*D_NET *1 1.5
*CONN
*I g1:Y O
*I g2:A I
*CAP
1 *1:1 1.5
*RES
1 g1:Y g2:A 0.1
*END

*D_NET *2 2.5
*CONN
*I g3:Y O
*I g4:A I
*CAP
1 *2:1 2.5
*RES
1 g3:Y g4:A 0.2
*END
SPEF
case $1 in
good)
    echo 'u_x[3]' > "$work/nets.txt"
    python3 "$root/flow/spef_subset.py" "$work/in.spef" "$work/nets.txt" "$work/out.spef"
    test "$(grep -c '^\*D_NET' "$work/out.spef")" = 1
    grep -q '^\*D_NET \*2 2.5' "$work/out.spef"
    grep -q '^\*2 u_x\\\[3\\\]' "$work/out.spef"
    ! grep -q 'g1:Y' "$work/out.spef"
    echo "spef_subset good: one net of two copied"
    ;;
bad)
    printf 'net_a\nnet_missing\n' > "$work/nets.txt"
    if python3 "$root/flow/spef_subset.py" "$work/in.spef" "$work/nets.txt" "$work/out.spef"; then
        echo "spef_subset bad: a missing net was not caught"
        exit 1
    fi
    test ! -e "$work/out.spef"
    echo "spef_subset bad: the missing net stopped the script, as it should"
    ;;
*)
    echo "usage: run.sh good|bad"
    exit 2
    ;;
esac
