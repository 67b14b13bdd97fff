#!/bin/bash
# The step judge of make signoff on good and bad inputs: each case must give the verdict named.
set -u
cd "$(dirname "$0")/.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
failed=0
source scripts/run_step.sh
wrong=0
expect() {
    local want=$1 name=$2
    shift 2
    run_step "$name" "$@" > /dev/null
    local got=$(awk -v n="$name" '$1 == n { print $2 }' "$out/summary.txt" | tail -1)
    if [ "$got" != "$want" ]; then
        echo "run_step_test: $name gave $got, not $want"
        wrong=$((wrong + 1))
    fi
}
expect PASS pass_plain true
expect FAIL fail_exit false
expect PASS signoff_pass bash -c 'echo "SIGNOFF PASS obt_x: 3 passed"'
expect FAIL signoff_open bash -c 'echo "SIGNOFF OPEN obt_x: 1 pending"'
expect FAIL signoff_partial bash -c 'echo "SIGNOFF PARTIAL obt_x (not signed off)"'
expect FAIL signoff_fail bash -c 'echo "SIGNOFF FAIL obt_x"; exit 1'
expect PASS partial_pass --partial bash -c 'echo "PASS  ir  1 of 1"; echo "SIGNOFF PARTIAL obt_x (not signed off): 1 passed"'
expect FAIL partial_check_failed --partial bash -c 'echo "FAIL  ir  0 of 1"; echo "SIGNOFF PARTIAL obt_x (not signed off)"'
expect FAIL partial_no_verdict --partial true
expect FAIL partial_whole_pass --partial bash -c 'echo "SIGNOFF PASS obt_x: 3 passed"'
if [ "$failed" -ne 7 ]; then
    echo "run_step_test: counted $failed failed steps, not 7"
    wrong=$((wrong + 1))
fi
[ "$wrong" -eq 0 ] && echo "run_step_test: 10 cases as expected"
[ "$wrong" -eq 0 ]
