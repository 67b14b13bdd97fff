#!/bin/bash
# Runs every check of a landing in three lanes side by side, one make target a step, and prints one line a
# step and a closing count.
set -u
cd "$(dirname "$0")/.."
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

run_lane() {
    local threads=$1
    shift
    for step in "$@"; do
        local start=$(date +%s)
        if make --no-print-directory "$step" THREADS="$threads" > "$logs/$step.log" 2>&1; then
            echo PASS > "$logs/$step.verdict"
        else
            echo FAIL > "$logs/$step.verdict"
        fi
        echo $(( $(date +%s) - start )) > "$logs/$step.seconds"
    done
}

# LANES
simulation_top16=(function-top16)
simulation_top=(function-top)
simulation_tile=(model-check function-tile unit tiles16 fourstate rc-compare-broken signoff-steps-test survivor-proof
    survivor-proof-broken power-breakdown-broken)
layout=(tile-equivalence floorplan-check early-tile tile-equivalence-placed top-floorplan-check early-top
    top16-floorplan-check early-top16 size)

run_lane 4 "${simulation_top16[@]}" &
run_lane 4 "${simulation_top[@]}" &
run_lane 3 "${simulation_tile[@]}" &
run_lane 4 "${layout[@]}" &
wait

# SUMMARY
passed=0
failed=0
for step in "${simulation_tile[@]}" "${simulation_top[@]}" "${simulation_top16[@]}" "${layout[@]}"; do
    verdict=$(cat "$logs/$step.verdict" 2>/dev/null || echo FAIL)
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -25 "$logs/$step.log" 2>/dev/null | sed "s/^/  $step: /"
    fi
    printf '%-18s %s  %4s s\n' "$step" "$verdict" "$(cat "$logs/$step.seconds" 2>/dev/null)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
