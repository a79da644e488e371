#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "$@"; do
    log="build/ci/${step}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    echo "$result $step ($(( $(date +%s) - start )) s, log $log)"
    if [ "$result" = FAIL ]; then
        tail -n 40 "$log" | sed 's/^/    /'
    fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
