#!/usr/bin/env bash
# Builds the bench around a sixteen-tile top and runs a short set of its runs.
verilate=$(cd "$(dirname "$0")/.." && pwd)/tools/verilate.sh
set -u
cd "$(dirname "$0")/.."

out=${TILES16_OUT:-build/bench/tiles16}
rtl=${TILES16_RTL:-rtl}
runs=(
  "+test=latency"
  "+test=reserved"
  "+test=ordering"
  "+test=workload"
  "+test=random +seed=11"
)

mkdir -p "$out"
{
  echo tb/models/ICGx1_ASAP7_75t_L.v
  echo "$rtl/obt_pkg.sv"
  ls "$rtl"/*.sv | grep -v "^$rtl/obt_pkg.sv\$"
  echo tb/obt_model_pkg.sv
  echo tb/obt_bench_pkg.sv
  echo tb/obt_bench.sv
  echo tb/obt_tb_tiles16.sv
} > "$out/files.f"

"$verilate" --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --unroll-count 4 -fno-expand -CFLAGS -O1 --top-module obt_tb_tiles16 -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -A3 '%Error' "$out/build.log" | head -40
  echo "bench build failed, see $out/build.log"
  exit 1
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vobt_tb_tiles16" $plusargs +period_ns=0.889 > "$log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "$name: pass $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  else
    echo "$name: FAIL"
    grep -E '^ERROR|^BENCH' "$log" | head -5
    failed=$((failed + 1))
  fi
done
echo "sixteen tiles: $failed runs failed"
[ "$failed" -eq 0 ]
