#!/usr/bin/env bash
# Short four-state runs of the top-level bench in poppy. The bench fails a run when a ready or valid
# output is X or Z after reset, or high while reset is applied.
set -u
cd "$(dirname "$0")/.."

out=build/bench/fourstate
mkdir -p "$out"
{
  echo tb/models/ICGx1_ASAP7_75t_L.v
  echo rtl/obt_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/obt_pkg.sv$'
  echo tb/obt_model_pkg.sv
  echo tb/obt_bench_pkg.sv
  echo tb/obt_bench.sv
  echo tb/obt_tb.sv
} > "$out/files.f"

failed=0
run() {
  local name=$1
  shift
  poppy sim -f "$out/files.f" --top obt_tb --timescale 1ns/1ps "$@" +period_ns=0.889 > "$out/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "$name: pass"
  else
    echo "$name: FAIL (exit $status)"
    grep -E 'ERROR|BENCH FAIL' "$out/$name.log" | sort | uniq -c | sort -rn | head -8
    failed=$((failed + 1))
  fi
}

# Registers start at X
run x_start --seed 1 +test=latency
run x_start_reserved --seed 2 +test=reserved

# Random two-state start of the block, then the reset run
run random_start --seed 3 --two-state=random:3 --two-state-module obt_top +test=reset +seed=3

echo "four-state runs: $failed failed"
[ "$failed" -eq 0 ]
