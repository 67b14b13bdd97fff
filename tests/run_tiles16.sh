#!/usr/bin/env bash
# Builds the sixteen-tile bench (obt_tb16 around obt_top16) and runs every sign-off run of it on the RTL, with
# the scan output check on (+scan_hold), or the runs named.
verilate=$(cd "$(dirname "$0")/.." && pwd)/tools/verilate.sh
set -u
cd "$(dirname "$0")/.."

out=${TILES16_OUT:-build/bench/tiles16}
rtl=${TILES16_RTL:-rtl}
period_ns=0.889
all_runs=(
  "+test=workload"
  "+test=latency"
  "+test=ordering"
  "+test=backpressure"
  "+test=config"
  "+test=reserved"
  "+test=pairing"
  "+test=back_to_back"
  "+test=known"
  "+test=edges"
  "+test=reset +seed=3"
  "+test=random +seed=7"
)

# RUN SELECTION
runs=()
if [ $# -eq 0 ]; then
  runs=("${all_runs[@]}")
fi
for wanted in "$@"; do
  found=0
  for plusargs in "${all_runs[@]}"; do
    case " $plusargs " in
      *" +test=$wanted "*) runs+=("$plusargs"); found=1 ;;
    esac
  done
  if [ $found -eq 0 ]; then
    echo "no run named $wanted"
    exit 1
  fi
done

mkdir -p "$out"
{
  echo tb/models/ICGx1_ASAP7_75t_L.v
  echo "$rtl/obt_pkg.sv"
  ls "$rtl"/*.sv | grep -v "^$rtl/obt_pkg.sv\$"
  echo tb/obt_model_pkg.sv
  echo tb/obt_bench_pkg.sv
  echo tb/obt_bench.sv
  echo tb/obt_tb16.sv
} > "$out/files.f"

# BUILD
"$verilate" --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O1 --top-module obt_tb16 -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -A3 '%Error' "$out/build.log" | head -40
  echo "bench build failed, see $out/build.log"
  exit 1
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
printf '%-26s %-6s %8s  %s\n' run result seconds figures
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vobt_tb16" $plusargs +scan_hold +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -E '^ERROR|^BENCH' "$log" | head -5
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'sixteen tiles, all runs: %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
