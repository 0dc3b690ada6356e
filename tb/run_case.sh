#!/bin/bash
# Usage: run_case.sh SIMULATOR CASE OUTPUT_DIR [TIMEOUT_S]
# SIMULATOR is the command that runs the testbench; +case_dir, +limit_us and the
# case's own plusargs are appended.
set -u

simulator=$1
case_file=$2
out=$3
time_limit=${4:-1800}
model=${MODEL:-../build/tb/rqm_model}
name=$(basename "$case_file" .scn)

rm -rf "$out"
mkdir -p "$out"

if ! "$model" gen "$case_file" "$out" > "$out/gen.txt"; then
    cat "$out/gen.txt"
    echo "FAIL $name: stimulus generation failed"
    exit 1
fi

start=$(date +%s)
timeout "$time_limit" $simulator +case_dir="$out" +limit_us="$(cat "$out/limit_us")" $(cat "$out/plusargs") \
    > "$out/sim.txt" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "FAIL $name: simulation timed out after ${time_limit} s"
    exit 1
fi
if [ $status -ne 0 ]; then
    tail -5 "$out/sim.txt"
    echo "FAIL $name: simulator exited with status $status"
    exit 1
fi
grep -h "walltime\|simulated" "$out/sim.txt" | sed 's/^/  /'
echo "  wall time ${seconds} s"

"$model" check "$case_file" "$out" | tee "$out/check.txt"
exit "${PIPESTATUS[0]}"
