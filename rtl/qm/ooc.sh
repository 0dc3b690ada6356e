#!/bin/sh
# Out-of-context synthesis and place and route of rqm_queue_manager at 120 MHz.
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/qm/ooc}
seed=${SEED:-1}
freq=${FREQ:-120}
threads=${THREADS:-2}
export TMPDIR=/tmp
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
read_verilog -I$repo/rtl/include $repo/rtl/common/rqm_vote.v
read_verilog $repo/rtl/common/rqm_secded_encode.v $repo/rtl/common/rqm_secded_decode.v $repo/rtl/common/rqm_secded_correct.v
read_verilog $repo/rtl/qm/rqm_queue_manager.v $repo/rtl/qm/rqm_qm_control.v $repo/rtl/qm/rqm_qm_table.v
read_verilog $repo/rtl/qm/rqm_qm_bit_ram.v $repo/rtl/qm/rqm_qm_slot_ram.v $repo/rtl/qm/rqm_qm_voq_ram.v
synth_ecp5 -nowidelut -top rqm_queue_manager
tee -o $out/synth.stat stat
write_json $out/rqm_queue_manager.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq "$freq" --seed "$seed" --threads "$threads" \
    --json "$out/rqm_queue_manager.json" --report "$out/report.json" \
    --log "$out/pnr.log" > /dev/null 2>&1 || { echo "FAIL: nextpnr-ecp5, see $out/pnr.log"; exit 1; }

echo "seed $seed, $freq MHz"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)" "$out/synth.stat"
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$out/pnr.log"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -1
