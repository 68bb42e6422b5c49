#!/bin/bash
# usage: tests/scan/bad_inputs.sh DATABASE [LANE_DATABASE] [THREADS]
# The scan shift check must fail on a copy of the database with one chain
# cut, and at the top also with a lane's chain entered past its lock-up
# latch. Each case builds the simulation again, about half an hour at the
# top. SCAN_TEST_WORK moves the scratch folder.
set -u
cd "$(dirname "$0")/../.."
database=$1
lane=${2:-}
threads=${3:-1}
scratch=${SCAN_TEST_WORK:-build/scan_shift/test}
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

expect_fail() {
    local name=$1 pattern=$2
    shift 2
    python3 scripts/scan_shift.py "$database" ${lane:+--lane "$lane"} --threads "$threads" \
        --work "$scratch/$name" "$@" >"$scratch/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$pattern" "$scratch/$name.log"; then
        echo "scan test: $name failed as it must: $(grep -m1 -- "$pattern" "$scratch/$name.log")"
    else
        echo "scan test: FAIL $name ended with status $status (see $scratch/$name.log)"
        failures=$((failures + 1))
    fi
}

expect_fail cut "FAIL chain 1 " --fault cut --fault-chain 1

if [ -n "$lane" ]; then
    expect_fail lockup "FAIL chain 9 enters u_lane2/1 with no lock-up latch" --fault lockup --fault-chain 9
fi

if [ $failures -ne 0 ]; then
    echo "scan test: FAIL"
    exit 1
fi
echo "scan test: PASS"
