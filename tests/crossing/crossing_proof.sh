#!/bin/bash
# usage: tests/crossing/crossing_proof.sh [FAULT]
# Proves the crossing unit of dve (tests/crossing/crossing_check.sv) in
# SymbiYosys with abc pdr, on copies of the RTL under build/crossing. With
# FAULT the copy carries that fault and the proof must fail:
#   reset_clear  the fabric side clears its FIFO pointers on its own reset
set -u
cd "$(dirname "$0")/../.."
fault=${1:-}
work=build/crossing/${fault:-rtl}
rm -rf "$work"
mkdir -p "$work"

cp tests/crossing/crossing.sby tests/crossing/crossing_check.sv tests/crossing/dve_sync.sv \
    tests/xcheck/ICGx1_ASAP7_75t_L.v "$work"/
for module in dve_clock_gate dve_async_fifo dve_reset_bridge dve_axi_fabric dve_fill_return; do
    cp rtl/$module.sv "$work"/
done

# Yosys's Verilog reader takes no return statement, so the copy assigns the
# function's name instead.
rewrite() {
    local file=$1 old=$2 new=$3
    if [ "$(grep -cF -- "$old" "$work/$file")" -ne 1 ]; then
        echo "crossing proof: FAIL expected one '$old' in $file"
        exit 1
    fi
    OLD=$old NEW=$new python3 -c 'import os, sys; p = sys.argv[1]; t = open(p).read(); open(p, "w").write(t.replace(os.environ["OLD"], os.environ["NEW"]))' "$work/$file" || exit 1
    if [ "$(grep -cF -- "$new" "$work/$file")" -ne 1 ]; then
        echo "crossing proof: FAIL could not write '$new' into $file"
        exit 1
    fi
}
rewrite dve_async_fifo.sv '    return bin;' '    to_bin = bin;'

case $fault in
    "") ;;
    reset_clear) rewrite dve_reset_bridge.sv 'assign fabric_clear = request_seen;' 'assign fabric_clear = request_seen || alarm;' ;;
    *) echo "crossing proof: FAIL unknown fault $fault"; exit 1 ;;
esac

started=$(date +%s)
(cd "$work" && timeout 3600 sby -f crossing.sby) >"$work/sby.log" 2>&1
status=$?
seconds=$(($(date +%s) - started))
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "crossing proof: PASS in $seconds s (${fault:-rtl}, $work/sby.log)"
    exit 0
fi
grep -m3 -E 'failed assertion|ERROR|DONE' "$work/sby.log"
echo "crossing proof: FAIL in $seconds s, status $status (${fault:-rtl}, $work/sby.log)"
exit 1
