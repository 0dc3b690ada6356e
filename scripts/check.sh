#!/bin/bash
passed=0
failed=0
for target in "$@"; do
    echo "=== make $target"
    if make --no-print-directory "$target"; then
        echo "=== $target: passed"
        passed=$((passed + 1))
    else
        echo "=== $target: FAILED"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
