#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/ingress/ooc}
seed=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$out"
status=0

for unit in ${UNITS:-rqm_parser rqm_cell_writer}; do
    yosys -q -l "$out/$unit.synth.log" -p "
read_verilog -I$repo/rtl/include $repo/rtl/common/rqm_vote.v $repo/rtl/common/rqm_tmr_reg.v
read_verilog $repo/rtl/common/rqm_secded_encode.v $repo/rtl/common/rqm_secded_decode.v $repo/rtl/common/rqm_secded_correct.v
read_verilog -I$repo/rtl/include $repo/rtl/ingress/rqm_ingress_fifo.v $repo/rtl/ingress/$unit.v
synth_ecp5 -nowidelut -top $unit
tee -o $out/$unit.stat stat
write_json $out/$unit.json"

    python3 "$repo/scripts/check_tmr.py" --top "$unit" --depth 2 "$out/$unit.json" > "$out/$unit.tmr" ||
        { cat "$out/$unit.tmr"; echo "FAIL: $unit lost a triplicated copy"; exit 1; }

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --freq 167 --seed "$seed" --threads "${THREADS:-2}" \
        --json "$out/$unit.json" --report "$out/$unit.report.json" \
        --log "$out/$unit.pnr.log" > /dev/null 2>&1 || { echo "FAIL: nextpnr-ecp5 on $unit, see $out/$unit.pnr.log"; status=1; }

    echo "$unit, seed $seed"
    grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)" "$out/$unit.stat"
    tail -1 "$out/$unit.tmr"
    grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$out/$unit.pnr.log"
    grep -E "Max frequency for clock" "$out/$unit.pnr.log" | tail -1
done
exit $status
