#!/bin/bash
# Builds the three released levels (obt_tile, obt_top, obt_top16) from the checkout to GDS and hand-off views,
# runs each level's whole sign-off and the project's own checks of both tops, and writes one line a step into
# build/signoff_all/summary.txt. The layout steps keep the thread counts of the make rules, so that a rebuild
# repeats their results.
set -u
cd "$(dirname "$0")/.."
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

# Each sign-off run writes a folder of its own, and a folder left by a stopped run would be refused.
# RECORD=1 adds each level's figure row to runs/signoff.csv.
record=${RECORD:+--record}
rm -rf build/signoff/obt_tile build/signoff/obt_top build/signoff/obt_top16 build/signoff/obt_tile_endfeed

failed=0
# run_step NAME [--partial] COMMAND...: runs one step into $out/NAME.log and counts it in $failed.
source scripts/run_step.sh

# A step in the background counts its failure in its own shell, so it is counted here from its status.
background_failed() {
    local pid
    for pid in "$@"; do
        wait "$pid" || failed=$((failed + 1))
    done
}

# TILE
# A sign-off verdict of FAIL stops nothing, but a layout that does not reach its GDS stops the levels above.
run_step tile-layout make --no-print-directory tile-final tile-views tile-rc || exit 1
run_step tile-checks make -k --no-print-directory tile-final-checks tile-slices-broken
# The tile's sign-off and its run fed at the top's via stacks need nothing of the tops, so they run beside
# the tops' layouts, on cores of their own.
run_step tile-signoff signoff run signoff/obt_tile.toml -j "${TILE_SIGNOFF_JOBS:-4}" --out build/signoff/obt_tile $record &
tile_signoff=$!

# TOPS
top_layout=PASS
run_step top-layout make --no-print-directory top-synth top-place top-route top-rc top-views || top_layout=FAIL
run_step top16-layout make --no-print-directory top-synth top-place top-route top-rc top-views TOP_DESIGN=obt_top16 \
    || top_layout=FAIL
run_step tile-endfeed --partial make --no-print-directory tile-ir-endfeed
background_failed $tile_signoff
if [ "$top_layout" = FAIL ]; then
    echo "$failed step(s) failed; a top's layout did not reach its views" | tee -a "$out/summary.txt"
    exit 1
fi

# Both tops' sign-off runs side by side.
run_step top-signoff signoff run signoff/obt_top.toml -j "${TOP_SIGNOFF_JOBS:-6}" --out build/signoff/obt_top $record &
top_signoff=$!
run_step top16-signoff signoff run signoff/obt_top16.toml -j "${TOP16_SIGNOFF_JOBS:-8}" --out build/signoff/obt_top16 \
    $record &
top16_signoff=$!
background_failed $top_signoff $top16_signoff

# OWN CHECKS
# Each step goes on past a failed target (-k), so that one miss does not leave the step's other checks unrun.
run_step mutants make --no-print-directory mutants-check
run_step top-floorplan make -k --no-print-directory top-final-checks top-final-checks16 top-final-checks-broken
run_step scan make -k --no-print-directory scan-tile scan-top scan-tile-broken scan-top-broken \
    scan-table scan-table16 scan-table-broken scan-top16 scan-top16-broken
run_step flat-timing make -k --no-print-directory flat-timing flat-timing-broken flat-timing16
run_step flow-timing make -k --no-print-directory flow-timing-tile flow-timing-top flow-timing-top16 flow-timing-broken \
    rc-compare rc-compare-broken
run_step abstract make -k --no-print-directory lef-check lef-check-broken lef-check16 lef-check16-broken \
    view-check view-check-shift view-check16 view-check-shift16 view-check-broken view-check-shift-broken
run_step ir-drop make -k --no-print-directory ir-check ir-check16
run_step vt-share make -k --no-print-directory vt-check vt-check16 vt-check-broken vt-check16-broken ir-check-broken \
    ir-check16-broken
run_step hand-off make --no-print-directory handoff

# RELEASE BARS
# RELEASE=1 adds each level's release run (signoff run --release) once every step above has passed, each in a
# folder of its own. A release run judges the same layouts again with the release-only bars, and nothing may
# stand pending. The tile's and obt_top's runs go side by side, and obt_top16's follows them on the cores they
# free: with all three side by side, the machine's 47 GB ran out and obt_top16's run was killed (run 16).
if [ -n "${RELEASE:-}" ]; then
    if [ "$failed" -eq 0 ]; then
        rm -rf build/signoff_release
        mkdir -p build/signoff_release
        run_step tile-release signoff run signoff/obt_tile.toml --release -j "${RELEASE_TILE_JOBS:-5}" \
            --out build/signoff_release/obt_tile &
        tile_release=$!
        run_step top-release signoff run signoff/obt_top.toml --release -j "${RELEASE_TOP_JOBS:-8}" \
            --out build/signoff_release/obt_top &
        top_release=$!
        background_failed $tile_release $top_release
        run_step top16-release signoff run signoff/obt_top16.toml --release -j "${RELEASE_TOP16_JOBS:-12}" \
            --out build/signoff_release/obt_top16
    else
        echo "release runs not started: $failed step(s) failed" | tee -a "$out/summary.txt"
    fi
fi

echo "$failed step(s) failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]
