#!/bin/sh
# Lints the timing units and runs their unit tests. Exits non-zero on any miss.
set -u

sim_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$sim_dir/../../.." && pwd)
work_dir=${WORK_DIR:-/tmp/rqm_timing_sim.$$}
mkdir -p "$work_dir"

failures=0

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done

common="$root/rtl/common"
timing="$root/rtl/timing"
common_files=$(ls "$common"/*.v)

# one PASS line and no FAIL line
judge() {
    if grep -q "FAIL" "$2"; then
        grep "FAIL" "$2" | head -5
        fail "$1"
    elif [ "$(grep -c '^PASS' "$2")" -ne 1 ]; then
        fail "$1, no verdict in $2"
    else
        grep -v '^PASS\|finish' "$2"
        echo "pass: $1"
    fi
}

# a planted fault must make the test fail
expect_miss() {
    if grep -q "FAIL" "$2" && ! grep -q '^PASS' "$2"; then
        echo "pass: $1 is caught"
    else
        fail "$1 was not caught"
    fi
}

# LINT
for module in rqm_timing_receiver rqm_time_base rqm_trigger_history rqm_throttle; do
    verilator --lint-only -Wall -I"$root/rtl/include" -y "$common" -y "$timing" --top-module $module \
        "$timing/$module.v" > "$work_dir/lint_$module.log" 2>&1 \
        && echo "pass: lint $module" || { cat "$work_dir/lint_$module.log"; fail "lint $module"; }
done

# TIME BASE
rm -f "$work_dir/time_base" "$work_dir/time_base.log"
iverilog -g2005 -I"$root/rtl/include" -o "$work_dir/time_base" "$sim_dir/tb_time_base.v" \
    "$timing/rqm_time_base.v" $common_files || fail "compile tb_time_base"
vvp -n "$work_dir/time_base" > "$work_dir/time_base.log" 2>&1
judge tb_time_base "$work_dir/time_base.log"

# the holdover rate of the review's case (40.000 MHz) must be caught
rm -f "$work_dir/time_base_slow" "$work_dir/time_base_slow.log"
iverilog -g2005 -I"$root/rtl/include" -P tb_time_base.STEP=1908874354 -o "$work_dir/time_base_slow" \
    "$sim_dir/tb_time_base.v" "$timing/rqm_time_base.v" $common_files || fail "compile slow time base"
vvp -n "$work_dir/time_base_slow" > "$work_dir/time_base_slow.log" 2>&1
expect_miss "holdover at 40.000 MHz" "$work_dir/time_base_slow.log"

# RECEIVER AND HISTORY
history_files="$timing/rqm_timing_receiver.v $timing/rqm_history_ram.v $timing/rqm_history_close.v $timing/rqm_history_close_node.v"
rm -f "$work_dir/history" "$work_dir/history.log"
iverilog -g2005 -I"$root/rtl/include" -o "$work_dir/history" "$sim_dir/tb_history.v" \
    "$timing/rqm_trigger_history.v" $history_files $common_files || fail "compile tb_history"
vvp -n "$work_dir/history" > "$work_dir/history.log" 2>&1
judge tb_history "$work_dir/history.log"

# a history that forgets the previous bank must be caught
sed 's/wire use_bank0 = !copy_bank || copy_window;/wire use_bank0 = !copy_bank;/; s/wire use_bank1 = copy_bank || copy_window;/wire use_bank1 = copy_bank;/' "$timing/rqm_trigger_history.v" \
    > "$work_dir/history_one_bank.v"
if cmp -s "$timing/rqm_trigger_history.v" "$work_dir/history_one_bank.v"; then
    fail "planted fault did not apply"
fi
rm -f "$work_dir/history_one_bank" "$work_dir/history_one_bank.log"
iverilog -g2005 -I"$root/rtl/include" -o "$work_dir/history_one_bank" "$sim_dir/tb_history.v" \
    "$work_dir/history_one_bank.v" $history_files $common_files || fail "compile one-bank history"
vvp -n "$work_dir/history_one_bank" > "$work_dir/history_one_bank.log" 2>&1
expect_miss "history without the previous bank" "$work_dir/history_one_bank.log"

# a check engine that reads every parser's request from parser 0 must be caught
sed 's/wire \[35:0\] issued = request\[slot\];/wire [35:0] issued = request[0];/' "$timing/rqm_trigger_history.v" \
    > "$work_dir/history_one_request.v"
if cmp -s "$timing/rqm_trigger_history.v" "$work_dir/history_one_request.v"; then
    fail "one-request history left the source unchanged"
fi
rm -f "$work_dir/history_one_request" "$work_dir/history_one_request.log"
iverilog -g2005 -I"$root/rtl/include" -o "$work_dir/history_one_request" "$sim_dir/tb_history.v" \
    "$work_dir/history_one_request.v" $history_files $common_files || fail "compile one-request history"
vvp -n "$work_dir/history_one_request" > "$work_dir/history_one_request.log" 2>&1
expect_miss "history serving parser 0's request to every parser" "$work_dir/history_one_request.log"

# THROTTLE
rm -f "$work_dir/throttle" "$work_dir/throttle.log"
iverilog -g2005 -o "$work_dir/throttle" "$sim_dir/tb_throttle.v" "$timing/rqm_throttle.v" $common_files \
    || fail "compile tb_throttle"
vvp -n "$work_dir/throttle" > "$work_dir/throttle.log" 2>&1
judge tb_throttle "$work_dir/throttle.log"

# asserting at the threshold instead of above it must be caught
sed 's/used_cells > throttle_on/used_cells >= throttle_on/' "$timing/rqm_throttle.v" > "$work_dir/throttle_early.v"
rm -f "$work_dir/throttle_early" "$work_dir/throttle_early.log"
iverilog -g2005 -o "$work_dir/throttle_early" "$sim_dir/tb_throttle.v" "$work_dir/throttle_early.v" \
    $common_files || fail "compile early throttle"
vvp -n "$work_dir/throttle_early" > "$work_dir/throttle_early.log" 2>&1
expect_miss "throttle at the threshold" "$work_dir/throttle_early.log"

if [ $failures -ne 0 ]; then
    echo "$failures failure(s)"
    exit 1
fi
echo "all timing unit tests pass"
