#!/bin/bash
# Runs the property proofs of tests/formal with SymbiYosys, on the RTL or on a patched copy of it.
#   run_proofs.sh [--patch FILE] [--out DIR]
# Prints one line a task, PASS, FAIL (a counterexample or an unreached cover) or ERROR (no answer: a
# tool error, a time-out or a missing file), and exits 0 only when every task passes.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=
out=$root/build/formal/rtl
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) echo "ERROR usage: unknown argument $1"; exit 2 ;;
  esac
done
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "ERROR input: $tool not found"; exit 2; }
done

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
cp "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$out/rtl/"
if [ -n "$patch_file" ]; then
  (cd "$out" && patch -p1 --quiet < "$patch_file") || { echo "ERROR input: $patch_file does not apply"; exit 2; }
fi

# The tile's sources in the order of its design file.
tile_files=$(python3 -c "import json, sys; print(' '.join(f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/obt_tile.json") || { echo "ERROR input: designs/obt_tile.json unreadable"; exit 2; }

# write_sby NAME HARNESS TILES MULTICLOCK PROOF_MODE PROOF_DEPTH COVER_DEPTH SOURCES...
# The divider's and the intakes' registers sit behind clock gates, so their harnesses run with every
# clock edge modelled. The tile's proof keeps no gated register once the queues are cut, and runs on one
# clock. TILES is passed to the harness as a parameter ("-" for none).
write_sby() {
  local name=$1 top=$2 tiles=$3 multiclock=$4 mode=$5 depth=$6 cover_depth=$7 parameters=
  shift 7
  [ "$tiles" = - ] || parameters=" -G TILES=$tiles"
  {
    printf '[tasks]\nproof\ncover\n\n'
    printf '[options]\nproof: mode %s\nproof: depth %s\ncover: mode cover\ncover: depth %s\nmulticlock %s\n\n' \
      "$mode" "$depth" "$cover_depth" "$multiclock"
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\nread_slang %s %s.sv --top %s%s\nprep -top %s\n' "$*" "$top" "$top" "$parameters" "$top"
    if [ "$top" = obt_tile_divider_schedule ]; then
      # The RTL's own assertions need invariants of their own and are not part of this proof.
      printf 'chformal -remove %s/c:u_tile.*\n' "$top"
      printf 'cutpoint w:u_tile.head_valid w:u_tile.result_space\nopt_clean\n'
    fi
    if [ "$top" = obt_copy_enable ]; then
      # The harness counts its own covers, so the dispatcher's are dropped. Its assertions stay in the
      # proof. The busy bits are mapped to registers and the divisions by four to shifts, because with
      # arrays and divisions each induction step took minutes.
      printf 'chformal -cover -remove %s/c:u_dispatch.*\n' "$top"
      printf 'memory_map\nopt_expr -fine\nwreduce\nopt_clean\n'
    fi
    printf '\n[files]\n'
    for f in "$@"; do echo "$out/rtl/$f"; done
    echo "$root/tests/formal/$top.sv"
  } > "$out/$name.sby"
}

write_sby obt_reciprocal_inexact obt_reciprocal_inexact - on bmc 20 20 \
  obt_reciprocal.sv obt_clock_gate.sv ICGx1_ASAP7_75t_L.v
write_sby obt_tile_divider_schedule obt_tile_divider_schedule - off prove 16 24 \
  $tile_files ICGx1_ASAP7_75t_L.v
for tiles in 16 12; do
  write_sby obt_copy_enable$tiles obt_copy_enable $tiles on prove 12 16 \
    obt_clock_gate.sv obt_check_enable.sv obt_node_intake.sv obt_dispatch.sv ICGx1_ASAP7_75t_L.v
done

# A cover task passes only when it reached every cover statement that its harness has, so that a harness
# whose properties were lost cannot pass. TILE_COVERS is for the bad case that wants one more.
declare -A covers=([obt_reciprocal_inexact]=1 [obt_tile_divider_schedule]=${TILE_COVERS:-3}
  [obt_copy_enable16]=16 [obt_copy_enable12]=12)

status=0
for name in obt_reciprocal_inexact obt_tile_divider_schedule obt_copy_enable16 obt_copy_enable12; do
  for task in proof cover; do
    timeout 600 sby -f -d "$out/${name}_$task" "$out/$name.sby" "$task" > "$out/${name}_$task.log" 2>&1
    result=$(grep -o 'DONE ([A-Z]*' "$out/${name}_$task.log" | tail -1 | cut -d'(' -f2)
    case $result in
      PASS) verdict=PASS ;;
      FAIL) verdict=FAIL; status=1 ;;
      *) verdict=ERROR; status=1; result=${result:-no result} ;;
    esac
    reached=$(grep -c 'Reached cover statement' "$out/${name}_$task.log")
    if [ "$task" = cover ] && [ "$verdict" = PASS ] && [ "$reached" -ne "${covers[$name]}" ]; then
      verdict=FAIL
      status=1
      result="$reached of ${covers[$name]} covers reached"
    fi
    echo "$verdict $name $task ($result, log $out/${name}_$task.log)"
  done
done
exit $status
