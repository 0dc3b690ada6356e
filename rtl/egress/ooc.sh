#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/egress/ooc}
mkdir -p "$work"
export TMPDIR=/tmp
SEEDS=${SEEDS:-1}

for tool in yosys nextpnr-ecp5 bc; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

common=""
for name in tmr_reg vote secded_encode secded_decode secded_correct; do
    common="$common $root/rtl/common/rqm_$name.v"
done
egress=""
for name in egress egress_reader transmit_fifo framer frame_store frame_store_copy; do
    egress="$egress $root/rtl/egress/rqm_$name.v"
done

failures=0

# module, bits of each control bundle copy, distributed RAM blocks
unit() {
    module=$1
    expected=$2
    expected_rams=$3
    yosys -p "read_verilog -I $root/rtl/include $egress $common; synth_ecp5 -nowidelut -top $module -json $work/$module.json; tee -o $work/$module.stat stat; tee -o $work/$module.copies select -count t:TRELLIS_FF n:*copy_a* %i t:TRELLIS_FF n:*copy_b* %i t:TRELLIS_FF n:*copy_c* %i" \
        > "$work/$module.synth.log" 2>&1 || { echo "FAIL: $module, yosys error, see $work/$module.synth.log"; failures=$((failures + 1)); return; }
    luts=$(awk '$2 == "LUT4" { print $1 }' "$work/$module.stat" | tail -1)
    carries=$(awk '$2 == "CCU2C" { print $1 }' "$work/$module.stat" | tail -1)
    flops=$(awk '$2 == "TRELLIS_FF" { print $1 }' "$work/$module.stat" | tail -1)
    rams=$(awk '$2 == "TRELLIS_DPR16X4" { print $1 }' "$work/$module.stat" | tail -1)
    copies=$(awk '$2 == "objects." { print $1 }' "$work/$module.copies" | tail -1)
    if [ "${copies:-0}" -ne $((3 * expected)) ]; then
        echo "FAIL: $module, ${copies:-no} triplicated flops after synthesis, expected $((3 * expected))"
        failures=$((failures + 1))
    fi
    if [ "${rams:-0}" -ne "$expected_rams" ]; then
        echo "FAIL: $module, ${rams:-no} distributed RAM blocks after synthesis, expected $expected_rams"
        failures=$((failures + 1))
    fi

    # Every seed is placed at once, one thread each.
    for seed in $SEEDS; do
        nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static --threads 1 --freq 167 \
            --seed $seed --json "$work/$module.json" --report "$work/$module.seed$seed.report.json" \
            > "$work/$module.seed$seed.pnr.log" 2>&1 &
    done
    wait

    for seed in $SEEDS; do
        log="$work/$module.seed$seed.pnr.log"
        fmax=$(grep "Max frequency for clock" "$log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
        comb=$(grep "TRELLIS_COMB:" "$log" | tail -1 | awk '{ print $3 }' | tr -d /)
        brams=$(grep "DP16KD:" "$log" | tail -1 | awk '{ print $3 }' | tr -d /)
        if [ -z "$fmax" ] || [ -z "$comb" ]; then
            echo "FAIL: $module seed $seed, no Fmax or utilization in $log"
            failures=$((failures + 1))
            continue
        fi
        echo "$module seed $seed: LUT4 ${luts:-0}, CCU2C ${carries:-0}, TRELLIS_DPR16X4 ${rams:-0}, TRELLIS_COMB $comb, TRELLIS_FF ${flops:-0} ($copies triplicated), DP16KD $brams, Fmax $fmax MHz"
        if [ "$(echo "$fmax < 167" | bc)" -eq 1 ]; then
            echo "FAIL: $module seed $seed below 167 MHz"
            failures=$((failures + 1))
        fi
    done
}

unit rqm_egress_reader 272 36
unit rqm_transmit_fifo 31 0
unit rqm_framer 44 0
unit rqm_egress 367 36

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures checks"
    exit 1
fi
echo "PASS: egress units keep every triplicated flop and meet 167 MHz alone"
