#!/bin/bash
# ============================================================================
# run.sh : flow/spef_merge.py on a two-net SPEF and a one-net patch
# ============================================================================
# good: the listed net's section comes from the patch, in the base's units
#       (PF to FF), and the other net stays.
# bad:  a listed net that the patch lacks stops the script, and no file is
#       written (the ECO must not time a net it could not find).
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/spef_merge_$1
rm -rf "$work"
mkdir -p "$work"
cat > "$work/base.spef" <<'SPEF'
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
cat > "$work/patch.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET u_x\[3\] 0.0075
*CONN
*I g3:Y O
*I g5:A I
*CAP
1 u_x\[3\]:1 0.0075
*RES
1 g3:Y g5:A 0.7
*END
SPEF
case $1 in
good)
    echo 'u_x[3]' > "$work/nets.txt"
    python3 "$root/flow/spef_merge.py" "$work/base.spef" "$work/patch.spef" "$work/nets.txt" "$work/out.spef"
    test "$(grep -c '^\*D_NET' "$work/out.spef")" = 2
    grep -q '^\*D_NET \*1 1.5' "$work/out.spef"
    grep -q '^\*D_NET u_x\\\[3\\\] 7.5' "$work/out.spef"
    grep -q '^1 u_x\\\[3\\\]:1 7.5$' "$work/out.spef"
    ! grep -q '^\*D_NET \*2 ' "$work/out.spef"
    grep -q '^\*2 u_x\\\[3\\\]' "$work/out.spef"
    echo "spef_merge good: one net kept, one replaced from the patch"
    ;;
bad)
    printf 'u_x[3]\nnet_missing\n' > "$work/nets.txt"
    if python3 "$root/flow/spef_merge.py" "$work/base.spef" "$work/patch.spef" "$work/nets.txt" "$work/out.spef"; then
        echo "spef_merge bad: a missing net was not caught"
        exit 1
    fi
    test ! -e "$work/out.spef" && test ! -e "$work/out.spef.part"
    echo "spef_merge bad: the missing net stopped the script, as it should"
    ;;
*)
    echo "usage: run.sh good|bad"
    exit 2
    ;;
esac
