#!/bin/bash
# Builds both levels from the checkout to GDS and hand-off views, runs each level's whole sign-off and the
# project's own checks, and writes one line a step into build/signoff_all/summary.txt. The layout steps keep
# the thread counts of the make rules, so that a rebuild repeats their results.
set -u
cd "$(dirname "$0")/.."
# Cores for the top's sign-off, and for the tile's, which runs beside the top's layout.
signoff_jobs=${SIGNOFF_JOBS:-12}
tile_jobs=${TILE_SIGNOFF_JOBS:-6}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

# Each sign-off run writes a folder of its own, and a folder left by a stopped run would be refused.
# RECORD=1 adds each level's figure row to runs/signoff.csv.
record=${RECORD:+--record}
rm -rf build/signoff/obt_tile build/signoff/obt_top build/signoff/obt_tile_endfeed

failed=0
# run_step NAME [--partial] COMMAND...: runs one step into $out/NAME.log and counts it in $failed.
source scripts/run_step.sh

# TILE
# A sign-off verdict of FAIL stops nothing, but a layout that does not reach its GDS stops the levels above.
run_step tile-layout make --no-print-directory tile-final tile-views tile-rc || exit 1
run_step tile-checks make -k --no-print-directory tile-final-checks tile-slices-broken
# The tile's sign-off needs nothing of the top, so it runs beside the top's layout, on cores of its own.
run_step tile-signoff signoff run signoff/obt_tile.toml -j "$tile_jobs" --out build/signoff/obt_tile $record &
tile_signoff=$!

# TOP
top_layout=PASS
run_step top-layout make --no-print-directory top-synth top-place top-route top-rc top-views || top_layout=FAIL
# A failed step of the tile's sign-off is counted in its own shell, so it is counted here from its status.
wait $tile_signoff || failed=$((failed + 1))
if [ "$top_layout" = FAIL ]; then
    echo "$failed step(s) failed; the top's layout did not reach its views" | tee -a "$out/summary.txt"
    exit 1
fi
run_step top-signoff signoff run signoff/obt_top.toml -j "$signoff_jobs" --out build/signoff/obt_top $record

# OWN CHECKS
# Each step goes on past a failed target (-k), so that one miss does not leave the step's other checks unrun.
run_step mutants make --no-print-directory mutants-check
run_step top-floorplan make --no-print-directory top-final-checks
run_step scan make -k --no-print-directory scan-tile scan-top scan-tile-broken scan-top-broken
run_step flat-timing make -k --no-print-directory flat-timing flat-timing-broken
run_step flow-timing make -k --no-print-directory flow-timing-tile flow-timing-top flow-timing-broken \
    rc-compare rc-compare-broken
run_step abstract make -k --no-print-directory lef-check lef-check-broken view-check view-check-broken
run_step tile-endfeed --partial make --no-print-directory tile-ir-endfeed
run_step ir-drop make --no-print-directory ir-check
run_step vt-share make -k --no-print-directory vt-check vt-check-broken ir-check-broken
run_step hand-off make --no-print-directory handoff

# RELEASE BARS
# RELEASE=1 adds each level's release run (signoff run --release) once every step above has passed, both
# levels side by side, each in a folder of its own. A release run judges the same layouts again with the
# release-only bars, and nothing may stand pending.
if [ -n "${RELEASE:-}" ]; then
    if [ "$failed" -eq 0 ]; then
        rm -rf build/signoff_release
        mkdir -p build/signoff_release
        run_step tile-release signoff run signoff/obt_tile.toml --release -j "${RELEASE_TILE_JOBS:-4}" \
            --out build/signoff_release/obt_tile &
        tile_release=$!
        run_step top-release signoff run signoff/obt_top.toml --release -j "${RELEASE_TOP_JOBS:-10}" \
            --out build/signoff_release/obt_top
        wait $tile_release || failed=$((failed + 1))
    else
        echo "release runs not started: $failed step(s) failed" | tee -a "$out/summary.txt"
    fi
fi

echo "$failed step(s) failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]
