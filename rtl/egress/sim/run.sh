#!/bin/sh
set -u

sim_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$sim_dir/../../.." && pwd)
work=${WORK_DIR:-$root/build/egress/sim}
mkdir -p "$work"

for tool in iverilog python3; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources="$sim_dir/rqm_egress_tb.v $root/rtl/egress/rqm_egress.v $root/rtl/egress/rqm_egress_reader.v
$root/rtl/egress/rqm_transmit_fifo.v $root/rtl/egress/rqm_framer.v $root/rtl/egress/rqm_frame_store.v $root/rtl/egress/rqm_frame_store_copy.v
$root/rtl/common/rqm_tmr_reg.v
$root/rtl/common/rqm_vote.v $root/rtl/common/rqm_secded_encode.v $root/rtl/common/rqm_secded_decode.v
$root/rtl/common/rqm_secded_correct.v"

failures=0

# scenario, seed, latency, pass chance, T0
run() {
    runs=$((runs + 1))
    name="s$1_seed$2_lat$3_pass$4"
    if ! iverilog -g2005 -I "$root/rtl/include" -o "$work/$name.vvp" \
        -P rqm_egress_tb.SCENARIO=$1 -P rqm_egress_tb.SEED=$2 -P rqm_egress_tb.LATENCY=$3 \
        -P rqm_egress_tb.PASS_CHANCE=$4 -P rqm_egress_tb.T0=$5 $sources > "$work/$name.log" 2>&1; then
        echo "FAIL: $name does not compile, see $work/$name.log"
        failures=$((failures + 1))
        return
    fi
    timeout 1800 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    summary=$(grep "^scenario" "$work/$name.log")
    if grep -q "^PASS" "$work/$name.log"; then
        echo "pass: $summary"
    else
        echo "FAIL: $name ${summary:-no summary}, see $work/$name.log"
        grep "ERROR" "$work/$name.log" | head -5
        failures=$((failures + 1))
    fi
}

runs=1
if python3 "$sim_dir/deadline_sweep.py" > "$work/deadline_sweep.log" 2>&1; then
    echo "pass: deadline sweep, $(grep '^worst' "$work/deadline_sweep.log")"
else
    echo "FAIL: deadline sweep, see $work/deadline_sweep.log"
    grep "FAIL" "$work/deadline_sweep.log"
    failures=$((failures + 1))
fi

for scenario in 0 1 2 3 4 5 6 7 8 9 10 11; do
    run $scenario 1 7 50 4096
    run $scenario 2 12 0 4096
done
run 2 3 7 50 4294963200
run 4 4 9 20 4294950000
run 1 5 15 0 4096
run 6 3 9 50 4294966000
run 9 5 15 0 4096
run 10 5 15 0 4096

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures of $runs runs"
    exit 1
fi
echo "PASS: $runs runs"
