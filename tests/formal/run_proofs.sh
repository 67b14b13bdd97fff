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

# write_sby NAME MULTICLOCK PROOF_MODE PROOF_DEPTH COVER_DEPTH SOURCES...
# The divider's registers sit behind clock gates, so its harness runs with every clock edge modelled;
# the tile's proof keeps no gated register once the queues are cut, and runs on one clock.
write_sby() {
  local name=$1 multiclock=$2 mode=$3 depth=$4 cover_depth=$5 top=$1
  shift 5
  {
    printf '[tasks]\nproof\ncover\n\n'
    printf '[options]\nproof: mode %s\nproof: depth %s\ncover: mode cover\ncover: depth %s\nmulticlock %s\n\n' \
      "$mode" "$depth" "$cover_depth" "$multiclock"
    printf '[engines]\nsmtbmc yices\n\n'
    printf '[script]\nread_slang %s %s.sv --top %s\nprep -top %s\n' "$*" "$name" "$top" "$top"
    if [ "$top" = obt_tile_divider_schedule ]; then
      # The RTL's own assertions need invariants of their own and are not part of this proof.
      printf 'chformal -remove %s/c:u_tile.*\n' "$top"
      printf 'cutpoint w:u_tile.head_valid w:u_tile.result_space\nopt_clean\n'
    fi
    printf '\n[files]\n'
    for f in "$@"; do echo "$out/rtl/$f"; done
    echo "$root/tests/formal/$name.sv"
  } > "$out/$name.sby"
}

write_sby obt_reciprocal_inexact on bmc 20 20 \
  obt_reciprocal.sv obt_clock_gate.sv ICGx1_ASAP7_75t_L.v
write_sby obt_tile_divider_schedule off prove 16 24 \
  $tile_files ICGx1_ASAP7_75t_L.v

# A cover task passes only when it reached every cover statement that its harness has, so that a harness
# whose properties were lost cannot pass. TILE_COVERS is for the bad case that wants one more.
declare -A covers=([obt_reciprocal_inexact]=1 [obt_tile_divider_schedule]=${TILE_COVERS:-3})

status=0
for name in obt_reciprocal_inexact obt_tile_divider_schedule; do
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
