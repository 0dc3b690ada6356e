#!/bin/sh
# Lints the register bus and runs its unit test. Exits non-zero on any miss.
set -u

sim_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$sim_dir/../../.." && pwd)
work_dir=${WORK_DIR:-/tmp/rqm_regs_sim.$$}
mkdir -p "$work_dir"

failures=0

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done

regs="$root/rtl/regs/rqm_registers.v"
phy="$root/tb/models/tb_mdio_phy.v"
common_files=$(ls "$root"/rtl/common/*.v)
[ -f "$phy" ] || fail "MDIO PHY model $phy missing"

# LINT
verilator --lint-only -Wall -I"$root/rtl/include" -y "$root/rtl/common" --top-module rqm_registers "$regs" \
    > "$work_dir/lint.log" 2>&1 && echo "pass: lint rqm_registers" || { cat "$work_dir/lint.log"; fail "lint"; }

# UNIT TEST
run_test() {
    rm -f "$work_dir/$1" "$work_dir/$1.log"
    iverilog -g2005 -I"$root/rtl/include" -o "$work_dir/$1" "$sim_dir/tb_registers.v" "$2" "$phy" \
        $common_files || fail "compile $1"
    rm -f "$work_dir/$1.log"
    vvp -n "$work_dir/$1" > "$work_dir/$1.log" 2>&1
}

run_test registers "$regs"
if grep -q FAIL "$work_dir/registers.log" || [ "$(grep -c '^PASS' "$work_dir/registers.log")" -ne 1 ]; then
    grep FAIL "$work_dir/registers.log" | head -5
    fail tb_registers
else
    echo "pass: tb_registers"
fi

# a write taken one edge early must be caught
sed "s/transfer_end = rise \&\& bit_count == 6'd47/transfer_end = rise \&\& bit_count == 6'd46/" "$regs" \
    > "$work_dir/registers_early.v"
cmp -s "$regs" "$work_dir/registers_early.v" && fail "planted fault did not apply"
run_test registers_early "$work_dir/registers_early.v"
if grep -q FAIL "$work_dir/registers_early.log" && ! grep -q '^PASS' "$work_dir/registers_early.log"; then
    echo "pass: early write is caught"
else
    fail "early write was not caught"
fi

if [ $failures -ne 0 ]; then
    echo "$failures failure(s)"
    exit 1
fi
echo "all register unit tests pass"
