#!/bin/sh
set -eu

repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$repo/build/qm/sim}
mkdir -p "$out"

iverilog -g2005 -DQM_SELF_TEST -o "$out/tb_qm" -I"$repo/rtl/include" "$repo/rtl/qm/sim/tb_qm.v" \
    "$repo"/rtl/qm/rqm_*.v "$repo"/rtl/common/rqm_secded_*.v "$repo/rtl/common/rqm_vote.v" "$repo/rtl/common/rqm_tmr_reg.v"

status=0
for run in scrub collision hazard lag plain inject; do
    vvp -n "$out/tb_qm" +$run > "$out/$run.log" 2>&1 || true
    grep -E "drained|operations|upset of|flagged|trials|lag:|scrub read|PASS|FAIL|ERROR" "$out/$run.log" | head -n 40
    grep -q "^PASS" "$out/$run.log" || { echo "$run: FAIL"; status=1; }
done
exit $status
