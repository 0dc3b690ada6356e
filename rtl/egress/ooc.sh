#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/egress/ooc}
mkdir -p "$work"
export TMPDIR=/tmp

for tool in yosys nextpnr-ecp5; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

common=""
for name in tmr_reg vote secded_encode secded_decode secded_correct; do
    common="$common $root/rtl/common/rqm_$name.v"
done
egress=""
for name in egress egress_reader transmit_fifo framer; do
    egress="$egress $root/rtl/egress/rqm_$name.v"
done

failures=0

# module, bits of each control bundle copy
unit() {
    module=$1
    expected=$2
    yosys -p "read_verilog -I $root/rtl/include $egress $common; synth_ecp5 -nowidelut -top $module -json $work/$module.json; tee -o $work/$module.stat stat; tee -o $work/$module.copies select -count t:TRELLIS_FF n:*copy_a* %i t:TRELLIS_FF n:*copy_b* %i t:TRELLIS_FF n:*copy_c* %i" \
        > "$work/$module.synth.log" 2>&1 || { echo "FAIL: $module, yosys error, see $work/$module.synth.log"; failures=$((failures + 1)); return; }
    luts=$(awk '$2 == "LUT4" { print $1 }' "$work/$module.stat" | tail -1)
    carries=$(awk '$2 == "CCU2C" { print $1 }' "$work/$module.stat" | tail -1)
    flops=$(awk '$2 == "TRELLIS_FF" { print $1 }' "$work/$module.stat" | tail -1)
    copies=$(awk '$2 == "objects." { print $1 }' "$work/$module.copies" | tail -1)
    if [ "${copies:-0}" -ne $((3 * expected)) ]; then
        echo "FAIL: $module, ${copies:-no} triplicated flops after synthesis, expected $((3 * expected))"
        failures=$((failures + 1))
    fi

    nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static --threads 1 --freq 167 --seed 1 \
        --json "$work/$module.json" --report "$work/$module.report.json" > "$work/$module.pnr.log" 2>&1
    fmax=$(grep "Max frequency for clock" "$work/$module.pnr.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    comb=$(grep "TRELLIS_COMB:" "$work/$module.pnr.log" | tail -1 | awk '{ print $3 }' | tr -d /)
    brams=$(grep "DP16KD:" "$work/$module.pnr.log" | tail -1 | awk '{ print $3 }' | tr -d /)
    if [ -z "$fmax" ] || [ -z "$comb" ]; then
        echo "FAIL: $module, no Fmax or utilization in $work/$module.pnr.log"
        failures=$((failures + 1))
        return
    fi
    echo "$module: LUT4 ${luts:-0}, CCU2C ${carries:-0}, TRELLIS_COMB $comb, TRELLIS_FF ${flops:-0} ($copies triplicated), DP16KD $brams, Fmax $fmax MHz"
    if [ "$(echo "$fmax < 167" | bc)" -eq 1 ]; then
        echo "FAIL: $module below 167 MHz"
        failures=$((failures + 1))
    fi
}

unit rqm_egress_reader 157
unit rqm_transmit_fifo 31
unit rqm_framer 43
unit rqm_egress 251

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures checks"
    exit 1
fi
echo "PASS: egress units keep every triplicated flop and meet 167 MHz alone"
