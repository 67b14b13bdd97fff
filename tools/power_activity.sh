#!/usr/bin/env bash
# Gate-level run of one bench test on a routed top, with the tile's RTL in each tile instance.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 4 ]; then
  echo "usage: power_activity.sh DESIGN_JSON NETLIST OUT_DIR bench|run [TEST]" >&2
  exit 1
fi
design_json=$1
netlist=$2
out=$3
window=$4
test_name=${5:-workload}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${POWER_SIM_THREADS:-1}
timeout_s=${POWER_SIM_TIMEOUT:-3600}

fail() { echo "power activity: $*" >&2; exit 1; }

for path in "$design_json" "$netlist"; do
  [ -f "$path" ] || fail "missing input $path"
done
case "$window" in
  bench|run) ;;
  *) fail "unknown window '$window', expected bench or run" ;;
esac
command -v poppy > /dev/null || fail "poppy not found"

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/activity.vcd" "$out/window.txt"

# DESIGN AND BENCH FILES
read -r top bench_top < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(d["top"], d["bench"]["top"])' "$design_json") || fail "cannot read $design_json"
python3 - "$design_json" "$root" > "$out/sources.f" <<'PY' || fail "cannot list sources of $design_json"
import json, os, sys
design = json.load(open(sys.argv[1]))
root = sys.argv[2]
# The top's own RTL is replaced by the netlist; every other module stays for the tile.
tops = {"rtl/obt_top.sv", "rtl/%s.sv" % design["top"]}
for path in design["files"]:
    if path not in tops:
        print(os.path.join(root, path))
for path in design["bench"]["files"]:
    print(os.path.join(root, path))
PY
grep -q "rtl/obt_tile.sv$" "$out/sources.f" || fail "no rtl/obt_tile.sv among the design's files"

# CELL MODELS
# The platform has behavioural models of the RVT cells only. The LVT and SLVT cells have the same functions, so
# their modules are the RVT text under the other suffix. The UDPs are repeated in every file and kept once.
# The clock gate comes from the bench's own model.
cat "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$platform"/verilog/stdcell/empty.v |
  awk '
    /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; in_prim = 1 }
    in_prim { if (keep) print; if ($1 == "endprimitive") in_prim = 0; next }
    /^module / { block = ""; in_mod = 1; name = $2; sub(/\(.*/, "", name); sub(/;.*/, "", name) }
    in_mod {
      block = block $0 "\n"
      if ($1 == "endmodule") {
        in_mod = 0
        for (i = 1; i <= 3; i++) {
          suffix = (i == 1) ? "R" : (i == 2) ? "L" : "SL"
          copy = block
          gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" suffix, copy)
          renamed = name; sub(/_R$/, "_" suffix, renamed)
          if (renamed == "ICGx1_ASAP7_75t_L") continue
          printf "%s", copy
        }
      }
      next
    }
  ' > "$out/cells.v" || fail "cannot write cell models"
echo "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$out/models.f"
echo "$out/cells.v" >> "$out/models.f"

# WINDOW
# Dumping starts at the window's first edge and the file is cut at its last, because the simulator keeps
# writing after $dumpoff.
if [ "$window" = bench ]; then
  start_wait="wait (bench.window_on === 1'b1);"
  stop_wait="wait (bench.window_on === 1'b0);"
else
  start_wait="wait (dut.rst_n === 1'b0); wait (dut.rst_n === 1'b1); @(posedge dut.clk);"
  stop_wait="wait (bench.finished === 1'b1);"
fi
cat > "$out/power_window.sv" <<SV
\`timescale 1ps/1ps
module power_window;
  initial begin
    \$dumpfile("$out/activity.vcd");
    $start_wait
    \$display("POWER WINDOW START %0d", \$time);
    \$dumpvars(2, dut);
    $stop_wait
    \$display("POWER WINDOW END %0d", \$time);
  end
endmodule

bind $bench_top power_window power_window ();
SV

# BUILD
{
  cat "$out/models.f"
  echo "$netlist"
  cat "$out/sources.f"
  echo "$out/power_window.sv"
} > "$out/files.f"
rm -rf "$out/obj"
/usr/bin/time -v -o "$out/build.time" timeout "$timeout_s" poppy verilate --binary --timing -j "$threads" \
  --trace-vcd --trace-underscore --trace-depth 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --top-module "$bench_top" -Mdir "$out/obj" \
  -f "$out/files.f" > "$out/build.log" 2>&1 || {
  grep -A3 '%Error' "$out/build.log" | head -30
  fail "build failed, see $out/build.log"
}

# RUN
/usr/bin/time -v -o "$out/run.time" timeout "$timeout_s" "$out/obj/V$bench_top" "+test=$test_name" +period_ns=0.889 \
  > "$out/run.log" 2>&1
status=$?
grep -q '^BENCH PASS' "$out/run.log" && ! grep -q 'BENCH FAIL' "$out/run.log" ||
  fail "bench run $test_name failed (exit $status), see $out/run.log"
start=$(awk '$1 == "POWER" && $3 == "START" {print $4}' "$out/run.log")
stop=$(awk '$1 == "POWER" && $3 == "END" {print $4}' "$out/run.log")
[ -n "$start" ] || fail "no window start in $out/run.log"
[ -s "$out/activity.vcd" ] || fail "no VCD written"

# CUT AT THE WINDOW'S END
# Value changes at the closing edge are left out, and a last time stamp closes the window there.
if [ -n "$stop" ]; then
  awk -v stop="$stop" '
    /^#[0-9]+/ { if (substr($1, 2) + 0 >= stop + 0) { print "#" stop; exit } }
    { print }
  ' "$out/activity.vcd" > "$out/activity.vcd.cut" && mv "$out/activity.vcd.cut" "$out/activity.vcd"
else
  [ "$window" = run ] || fail "no window end in $out/run.log"
  stop=$(grep '^#[0-9]' "$out/activity.vcd" | tail -1 | cut -c2-)
fi
{
  echo "test $test_name"
  echo "window $window"
  echo "start_ps $start"
  echo "end_ps $stop"
  echo "netlist $netlist"
} > "$out/window.txt"
cat "$out/window.txt"
