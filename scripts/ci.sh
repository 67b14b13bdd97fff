#!/bin/bash
# Runs every check of a landing, one make target a step, and prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci/logs

steps=(model-check unit tiles16 fourstate function-tile function-top tile-equivalence floorplan-check early-tile early-top size)
if [ $# -gt 0 ]; then
    steps=("$@")
fi

passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/logs/$step.log" 2>&1; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        tail -25 "build/ci/logs/$step.log" | sed "s/^/  $step: /"
    fi
    printf '%-18s %s  %4d s\n' "$step" "$verdict" $(( $(date +%s) - start ))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
