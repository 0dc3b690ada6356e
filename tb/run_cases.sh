#!/bin/bash
# Usage: run_cases.sh RUN_NAME SIMULATOR TIMEOUT_S CASE...
# @CASE@ in SIMULATOR is replaced by the case name. Environment: MODEL, BUILD,
# CASES, KNOWN_FAILURES, PARALLEL.
set -u

run_name=$1
simulator=$2
time_limit=$3
shift 3
model=${MODEL:?}
build=${BUILD:?}
cases=${CASES:?}
known_file=${KNOWN_FAILURES:?}
parallel=${PARALLEL:-1}

runs=$build/runs
summary=$runs/$run_name.summary
mkdir -p "$runs"
rm -f "$summary"

# KNOWN FAILURES
# One test a line, its name and then the reason; # starts a comment.
declare -A known
list_ok=1
if [ ! -f "$known_file" ]; then
    echo "FAIL known failures: no list at $known_file"
    list_ok=0
else
    while read -r name reason; do
        [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
        if [ -z "$reason" ]; then
            echo "FAIL known failures: '$name' has no reason"
            list_ok=0
        elif [ "$name" != selftest ] && [ ! -f "$cases/$name.scn" ]; then
            echo "FAIL known failures: '$name' is no test in $cases"
            list_ok=0
        else
            known[$name]=$reason
        fi
    done < "$known_file"
fi

# CHECKER SELF-TEST
mkdir -p "$build/selftest"
selftest_status=FAIL
if "$model" gen "$cases/checker_selftest.scn" "$build/selftest" > /dev/null \
        && "$model" selftest "$cases/checker_selftest.scn" "$build/selftest" > "$build/selftest.txt" 2>&1; then
    grep -q '^PASS selftest' "$build/selftest.txt" && selftest_status=PASS
fi
grep -v '^    ' "$build/selftest.txt" 2>/dev/null
echo "$selftest_status selftest" > "$runs/selftest.result"

# CASES
# Each case runs in its own process and leaves its output and result line.
run_one() {
    local name=$1
    local command=${simulator//@CASE@/$name}
    MODEL=$model ./run_case.sh "$command" "$cases/$name.scn" "$runs/$name" "$time_limit" > "$runs/$name.out" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$runs/$name.out"; then
        echo "PASS $name" > "$runs/$name.result"
    else
        echo "FAIL $name" > "$runs/$name.result"
    fi
    { echo "== $name"; grep -v '^  note' "$runs/$name.out"; } | flock "$runs/.print" cat
}

for name in "$@"; do
    rm -f "$runs/$name.result"
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_one "$name" &
done
wait

# RESULTS
# A listed test must fail, and it is reported apart from the others, so that
# the closing count follows the list.
passed=0
failed=0
known_count=0
for name in selftest "$@"; do
    result=$(cat "$runs/$name.result" 2>/dev/null)
    cat "$runs/$name.out" >> "$summary" 2>/dev/null
    if [ -n "${known[$name]+listed}" ]; then
        if [ "$result" = "FAIL $name" ]; then
            echo "KNOWN FAILURE $name: ${known[$name]}" | tee -a "$summary"
            known_count=$((known_count + 1))
        else
            echo "FAIL $name: passes but is listed in $known_file, remove it from the list" | tee -a "$summary"
            failed=$((failed + 1))
        fi
    elif [ "$result" = "PASS $name" ]; then
        echo "PASS $name" >> "$summary"
        passed=$((passed + 1))
    else
        echo "FAIL $name" | tee -a "$summary"
        failed=$((failed + 1))
    fi
done
if [ $list_ok -eq 0 ]; then
    echo "FAIL known failures list" | tee -a "$summary"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
echo "$known_count known failures"
[ $failed -eq 0 ]
