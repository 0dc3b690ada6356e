#!/bin/sh
# Out-of-context synthesis and place and route of the register bus and counter bank at 120 MHz
# and of one delta counter at 167 MHz.
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/regs/ooc}
seed=${SEED:-1}
threads=${THREADS:-1}
export TMPDIR=/tmp
mkdir -p "$out"

common="rqm_vote rqm_tmr_reg rqm_delta_counter rqm_secded_encode rqm_secded_decode rqm_secded_correct"
sources=""
for name in $common; do
    sources="$sources $repo/rtl/common/$name.v"
done

status=0
for entry in ${UNITS:-rqm_registers:120 rqm_counter_bank:120 rqm_delta_counter:167}; do
    unit=${entry%%:*}
    freq=${FREQ:-${entry##*:}}

    yosys -q -l "$out/$unit.synth.log" -p "
read_verilog -I$repo/rtl/include $sources
read_verilog -I$repo/rtl/include $repo/rtl/regs/rqm_registers.v $repo/rtl/regs/rqm_counter_bank.v
synth_ecp5 -nowidelut -top $unit
tee -o $out/$unit.stat stat
write_json $out/$unit.json"

    # A timing failure makes nextpnr exit non-zero. The figures are printed either way.
    unit_status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --freq "$freq" --seed "$seed" --threads "$threads" \
        --json "$out/$unit.json" --report "$out/$unit.report.json" \
        --log "$out/$unit.pnr.log" > /dev/null 2>&1 || unit_status=$?

    grep -q "Max frequency for clock" "$out/$unit.pnr.log" || { echo "FAIL: no timing in $out/$unit.pnr.log"; exit 1; }
    echo "$unit: seed $seed, $freq MHz, nextpnr exit $unit_status"
    grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$out/$unit.stat"
    grep -E "Max frequency for clock" "$out/$unit.pnr.log" | tail -2
    awk '/Critical path report for clock/ { on = 1 }
         on && /Source/ && !first { first = $NF }
         on && /setup/ { print "critical path: " first " -> " $NF ", " $(NF-2) " ns"; exit }' "$out/$unit.pnr.log"
    [ $unit_status -eq 0 ] || status=$unit_status
done
exit $status
