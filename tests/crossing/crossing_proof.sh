#!/bin/bash
# usage: tests/crossing/crossing_proof.sh [FAULT | second_reset]
# Proves the crossing unit of dve (tests/crossing/crossing_check.sv) in
# SymbiYosys by k-induction (smtbmc with yices), with abc pdr beside it, on
# copies of the RTL under build/crossing. second_reset proves the same with
# one main reset more, falling in the request or release state of a round.
# With FAULT the copy carries that fault, and the run passes only if the
# proof finds a counterexample:
#   reset_clear    the fabric side clears its FIFO pointers on its own reset
#   reset_counted  the fabric side keeps its burst count through its reset
#   gray_late      a FIFO's Gray write pointer lags its binary one by a push
#   reset_anytime  either reset pin may fall at any time
#   clear_early    the main side clears its FIFO pointers in the request state too
#   read_half      the acknowledge falls without the return read pointer at zero
#   binary_sent    a FIFO sends its binary write pointer across, not the Gray one
#   pointer_back   a pointer's synchronizer may go back to its oldest stage
#   error_word     the fabric side stores each beat with its error bit inverted
#   settle_short   the main domain has four settling edges at power-up, not five
# and with the second main reset:
#   restart_skipped  a main reset in RELEASE goes back to REQUEST at once
#   restart_early    a main reset in REQUEST waits in RESTART too
#   restart_request  the request is high in RESTART too
#   round_ends       the harness ends the round with the second reset on its way
set -u
cd "$(dirname "$0")/../.."
fault=${1:-}
work=build/crossing/${fault:-rtl}
limit=1200
rm -rf "$work"
mkdir -p "$work"

cp tests/crossing/crossing.sby tests/crossing/crossing_check.sv tests/crossing/dve_sync.sv \
    tests/xcheck/ICGx1_ASAP7_75t_L.v "$work"/
for module in dve_clock_gate dve_async_fifo dve_reset_bridge dve_axi_fabric dve_fill_return; do
    cp rtl/$module.sv "$work"/
done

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

# Yosys's Verilog reader takes no return statement, so the copy assigns the
# function's name instead.
rewrite dve_async_fifo.sv '    return bin;' '    to_bin = bin;'

second_reset() {
    rewrite crossing_check.sv '        assume ($past(idle));' '        assume ($past(idle) || (!second_used && rst_n_fell && $past(second_allowed)));'
}

expect=counterexample
case $fault in
    "") expect=pass ;;
    second_reset) expect=pass; second_reset ;;
    reset_clear) rewrite dve_reset_bridge.sv 'assign fabric_clear = request_seen;' 'assign fabric_clear = request_seen || alarm;' ;;
    reset_counted) rewrite dve_axi_fabric.sv "      outstanding <= '0;" '      outstanding <= outstanding;' ;;
    gray_late) rewrite dve_async_fifo.sv '      write_gray <= write_bin_next ^ (write_bin_next >> 1);' '      write_gray <= write_bin ^ (write_bin >> 1);' ;;
    reset_anytime) rewrite crossing_check.sv '        assume ($past(idle));' '        assume (1'"'"'b1);' ;;
    clear_early) rewrite dve_reset_bridge.sv 'main_clear <= (state_next == RELEASE);' 'main_clear <= (state_next != RUN);' ;;
    read_half) rewrite crossing_check.sv 'assign main_cleared = request_written_cleared && return_read_cleared;' 'assign main_cleared = request_written_cleared;' ;;
    binary_sent) rewrite dve_async_fifo.sv '    .d  (write_gray),' '    .d  (write_bin),' ;;
    pointer_back) rewrite dve_sync.sv '    if (lag_choice > lag + 2'"'"'d1) begin' '    if (WIDTH < 3 && lag_choice > lag + 2'"'"'d1) begin' ;;
    settle_short) rewrite crossing_check.sv "assign main_started = (main_settle_edges == 3'd5);" "assign main_started = (main_settle_edges == 3'd4);" ;;
    restart_skipped) second_reset; rewrite dve_reset_bridge.sv '      state_reset = RESTART;' '      state_reset = REQUEST;' ;;
    restart_early) second_reset; rewrite dve_reset_bridge.sv '(state == RELEASE || state == RESTART) && acknowledge_seen' '(state != RUN) && acknowledge_seen' ;;
    restart_request) second_reset; rewrite dve_reset_bridge.sv 'assign request = (state == REQUEST);' 'assign request = (state == REQUEST || state == RESTART);' ;;
    round_ends) second_reset; rewrite crossing_check.sv 'rst_n && aresetn && !again && (round == BOTH' 'rst_n && aresetn && (round == BOTH' ;;
    error_word) rewrite dve_axi_fabric.sv 'assign return_data = {m_axi_rdata, m_axi_rresp[1], m_axi_rlast, m_axi_rid};' 'assign return_data = {m_axi_rdata, !m_axi_rresp[1], m_axi_rlast, m_axi_rid};' ;;
    *) echo "crossing proof: FAIL unknown fault $fault"; exit 1 ;;
esac

# An undecided run, a time-out or an error is a failure, with a fault as
# without one.
started=$(date +%s)
(cd "$work" && timeout $limit sby -f crossing.sby) >"$work/sby.log" 2>&1
status=$?
seconds=$(($(date +%s) - started))
if [ $expect = pass ] && [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "crossing proof: PASS in $seconds s (${fault:-rtl}, $work/sby.log)"
    exit 0
fi
if [ $expect = counterexample ] && grep -q 'DONE (FAIL' "$work/sby.log"; then
    grep -E 'summary: +failed assertion .* step [0-9]+' "$work/sby.log"
    echo "crossing proof: FAIL as required in $seconds s ($fault, counterexample in $work/sby.log)"
    exit 0
fi
grep -m3 -E 'failed assertion|ERROR|DONE' "$work/sby.log"
echo "crossing proof: FAIL in $seconds s, status $status (${fault:-rtl}, $work/sby.log)"
exit 1
