#!/bin/bash
# usage: tests/flat_sta/bad_inputs.sh TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF [ALLOWANCE]
# The flat timing check must stop with an error, not pass, on a lane SPEF
# cut short at a net boundary, on a lane cell of no library, on
# constraints that leave a register input unconstrained where no lock-up
# latch drives it, and on a missing netlist.
set -u
cd "$(dirname "$0")/../.."
top_netlist=$1
top_spef=$2
lane_netlist=$3
lane_spef=${4//\{corner\}/slow}
lane_spef=${lane_spef//\{signoff_corner\}/SS}
allowance=${5:-0}
scratch=build/flat_sta/test
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

expect_error() {
    local name=$1 pattern=$2
    shift 2
    python3 scripts/flat_sta.py --modes func --corners slow --jobs 1 --allowance "$allowance" \
        --work "$scratch/$name" "$@" >"$scratch/$name.log" 2>&1
    local status=$?
    if [ $status -eq 2 ] && grep -q -- "$pattern" "$scratch/$name/summary.txt"; then
        echo "flat_sta test: $name stopped as it must: $(grep -m1 '^ERROR' "$scratch/$name/summary.txt")"
    else
        echo "flat_sta test: FAIL $name ended with status $status (see $scratch/$name.log)"
        failures=$((failures + 1))
    fi
}

# lane parasitics cut after the *END of the net nearest the middle of the file
if [ ! -s "$lane_spef" ]; then
    echo "flat_sta test: FAIL no lane SPEF $lane_spef"
    exit 1
fi
lines=$(wc -l <"$lane_spef")
cut=$(awk -v half=$((lines / 2)) '/^\*END/ && NR >= half { print NR; exit }' "$lane_spef")
if [ -z "$cut" ]; then
    echo "flat_sta test: FAIL no *END after line $((lines / 2)) of $lane_spef"
    exit 1
fi
head -n "$cut" "$lane_spef" >"$scratch/lane_truncated.spef"
echo "flat_sta test: lane SPEF cut at line $cut of $lines"
expect_error truncated_spef "unannotated nets beyond the allowance" \
    --top-netlist "$top_netlist" --top-spef "$top_spef" \
    --lane-netlist "$lane_netlist" --lane-spef "$scratch/lane_truncated.spef"

# one lane cell renamed to a master that no library holds
sed '0,/^ *BUFx2_ASAP7_75t_L /s//  BUFx2_ASAP7_75t_MISSING /' "$lane_netlist" >"$scratch/lane_unlinked.v"
if cmp -s "$lane_netlist" "$scratch/lane_unlinked.v"; then
    echo "flat_sta test: FAIL no BUFx2_ASAP7_75t_L in $lane_netlist to rename"
    exit 1
fi
expect_error unlinked_cell "BUFx2_ASAP7_75t_MISSING" \
    --top-netlist "$top_netlist" --top-spef "$top_spef" \
    --lane-netlist "$scratch/lane_unlinked.v" --lane-spef "$lane_spef"

# constraints that leave the command input register's valid flop
# unconstrained: an endpoint that no lock-up latch drives
sdc=flow/sdc/dve.sdc
{ cat "$sdc"; echo 'set_false_path -from [get_ports rc_valid]'; } >"$scratch/false_path.sdc"
expect_error false_path "unconstrained endpoint" \
    --top-netlist "$top_netlist" --top-spef "$top_spef" \
    --lane-netlist "$lane_netlist" --lane-spef "$lane_spef" --sdc "$scratch/false_path.sdc"

expect_error missing_netlist "missing or empty file" \
    --top-netlist "$scratch/missing.v" --top-spef "$top_spef" \
    --lane-netlist "$lane_netlist" --lane-spef "$lane_spef"

if [ $failures -ne 0 ]; then
    echo "flat_sta test: FAIL"
    exit 1
fi
echo "flat_sta test: PASS"
