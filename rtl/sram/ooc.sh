#!/bin/sh
# Out-of-context synthesis and place and route of rqm_sram_controller at 167 MHz.
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$repo/build/sram/ooc}
seed=${SEED:-1}
io_registers=${IO_REGISTERS:-0}
export TMPDIR=/tmp
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
read_verilog -I$repo/rtl/include $repo/rtl/common/rqm_vote.v $repo/rtl/common/rqm_tmr_reg.v
read_verilog $repo/rtl/common/rqm_secded_encode.v $repo/rtl/common/rqm_secded_correct.v
read_verilog $repo/rtl/sram/rqm_sram_controller.v
chparam -set IO_REGISTERS $io_registers rqm_sram_controller
synth_ecp5 -nowidelut -top rqm_sram_controller
tee -o $out/synth.stat stat
write_json $out/rqm_sram_controller.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 167 --seed "$seed" --threads 2 \
    --json "$out/rqm_sram_controller.json" --report "$out/report.json" \
    --log "$out/pnr.log" > /dev/null 2>&1 || { echo "FAIL: nextpnr-ecp5, see $out/pnr.log"; exit 1; }

echo "seed $seed, IO_REGISTERS $io_registers"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)" "$out/synth.stat"
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$out/pnr.log"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -1
grep -E "Max delay posedge sram_rd_clk" "$out/pnr.log" | tail -1
