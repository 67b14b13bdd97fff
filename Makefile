SHELL := /bin/bash
THREADS ?= 4
TILE_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)

include tools/flow.mk
include tools/top.mk
include tools/scan.mk
include tools/flat.mk
include tools/view_check.mk
include tools/rc_variants.mk
include tools/power.mk
include mk/checks.mk
include mk/rc.mk

.PHONY: ci model-check unit bench tiles16 fourstate mutants-check function-tile function-top function-top16 early-tile early-top early-top16 \
	floorplan-check size top-inputs pictures top-floorplan-check top16-floorplan-check top-final-checks handoff signoff \
	signoff-steps-test survivor-proof survivor-proof-broken

# REFERENCE MODEL
model-check:
	bash tests/model/run_model_check.sh
	bash tests/model/run_model_check.sh tests/cases/model_vectors_bad.hex

# UNIT BENCHES
unit:
	bash tests/unit/run_front.sh
	bash tests/unit/run_slab.sh
	bash tests/unit/run_tile.sh
	bash tests/unit/run_top.sh

# TOP-LEVEL BENCH
bench:
	bash tests/run_bench.sh

tiles16:
	bash tests/run_tiles16.sh

fourstate:
	bash tools/fourstate.sh

# MUTANTS OF EARLIER DRAWS
# Each kept patch must be caught by the runs it names, and a mutant that changes no output must survive.
mutants-check:
	bash tests/run_mutants.sh
	bash tests/run_mutants.sh --self-test

# PROOFS THAT A SURVIVING MUTANT CHANGES NO OUTPUT
# The reciprocal's inexact flag is 1 at every finish in function mode (doc/verification.rst, section Mutants
# and weaknesses).
survivor-proof:
	bash tests/formal/run_proofs.sh

# Each bad input must fail the one proof it names, with a counterexample; without the prover every task must
# end as ERROR, and a cover task that reaches fewer covers than its harness has must fail. The old copy
# enable fails the copy-enable harness at both sizes, and its cover tasks too, because port 0's copies then
# never stay idle while the port sends.
FORMAL_CASE = bash tests/formal/run_proofs.sh --patch tests/cases/formal/$(1).patch --out build/formal/$(1) \
	> build/formal/$(1).txt

survivor-proof-broken:
	mkdir -p build/formal
	! $(call FORMAL_CASE,remainder_start_zero)
	grep -q '^FAIL obt_reciprocal_inexact proof (FAIL' build/formal/remainder_start_zero.txt
	test "$$(grep -c '^FAIL' build/formal/remainder_start_zero.txt)" = 1
	! $(call FORMAL_CASE,launch_spacing_short)
	grep -q '^FAIL obt_tile_divider_schedule proof (FAIL' build/formal/launch_spacing_short.txt
	test "$$(grep -c '^FAIL' build/formal/launch_spacing_short.txt)" = 1
	! $(call FORMAL_CASE,direction_reload)
	grep -q '^FAIL obt_tile_divider_schedule proof (FAIL' build/formal/direction_reload.txt
	test "$$(grep -c '^FAIL' build/formal/direction_reload.txt)" = 1
	! $(call FORMAL_CASE,copy_enable_send)
	grep -q '^FAIL obt_copy_enable16 proof (FAIL' build/formal/copy_enable_send.txt
	grep -q '^FAIL obt_copy_enable12 proof (FAIL' build/formal/copy_enable_send.txt
	test "$$(grep -vc '^PASS\|^FAIL obt_copy_enable' build/formal/copy_enable_send.txt)" = 0
	! PATH=/usr/bin:/bin bash tests/formal/run_proofs.sh --out build/formal/no_prover > build/formal/no_prover.txt
	grep -q '^ERROR input: sby not found' build/formal/no_prover.txt
	! TILE_COVERS=4 bash tests/formal/run_proofs.sh --out build/formal/cover_count > build/formal/cover_count.txt
	grep -q '^FAIL obt_tile_divider_schedule cover (3 of 4 covers reached' build/formal/cover_count.txt

# SIGN-OFF GROUPS RUN AT EVERY LANDING
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-tile:
	signoff run signoff/obt_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/tile_function

function-top:
	signoff run signoff/obt_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/top_function

function-top16:
	signoff run signoff/obt_top16.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/top16_function

# The top is synthesized against the routed tile's timing views.
top-inputs:
	$(MAKE) --no-print-directory tile-views TILE_THREADS=$(THREADS)
	$(MAKE) --no-print-directory top-synth TOP_THREADS=$(THREADS)

size:
	signoff run signoff/obt_tile.toml --only size --out build/ci/tile_size
	signoff run signoff/obt_top.toml --only size --out build/ci/top_size
	signoff run signoff/obt_top16.toml --only size --out build/ci/top16_size

early-tile: tile-place
	signoff run signoff/obt_tile.toml -j $(THREADS) --early build/flow_tile/obt_tile.place.def --out build/ci/tile_early

# Run after top-floorplan-check, which places the top with its scan chains stitched.
early-top:
	signoff run signoff/obt_top.toml -j $(THREADS) --early build/flow_top/def/3_place.def --out build/ci/top_early

# Run after top16-floorplan-check.
early-top16:
	signoff run signoff/obt_top16.toml -j $(THREADS) --early build/flow_top16/def/3_place.def --out build/ci/top16_early

floorplan-check: tile-checks

# The top is placed against the placed tile's abstract and held to the floorplan targets. The legalized
# placement is judged: global placement may leave a repair buffer where there are no rows, such as in the
# notch (one did, rebuffer12034), and legalization moves it out.
top-floorplan-check: top-inputs
	$(MAKE) --no-print-directory top-place top-defs TOP_THREADS=$(THREADS)
	python3 scripts/check_top_floorplan.py --def build/flow_top/def/3_place.def --config flow/top/config.mk \
		--lef build/flow_tile/views/obt_tile.lef

# EVERY CHECK OF A LANDING
ci:
	bash scripts/ci.sh

# PICTURES FOR THE DOCUMENTS
# doc/images holds reduced copies of the layout pictures that the flows draw.
pictures: tile-image tile-routed-image top-picture
	$(MAKE) --no-print-directory top-picture TOP_DESIGN=obt_top16
	mkdir -p doc/images
	convert build/flow_tile/obt_tile.place.png -resize 500x500 doc/images/obt_tile_placed.png
	convert build/flow_tile/obt_tile.routed.png -resize 500x500 doc/images/obt_tile_routed.png
	convert build/flow_top/placed.png -resize 600x600 doc/images/obt_top_placed.png
	convert build/flow_top/routed.png -resize 600x600 doc/images/obt_top_routed.png
	convert build/flow_top16/placed.png -resize 800x800 doc/images/obt_top16_placed.png
	convert build/flow_top16/routed.png -resize 800x800 doc/images/obt_top16_routed.png

# The sixteen-tile top, placed from the same tile views and held to its own floorplan targets.
top16-floorplan-check: top-inputs
	$(MAKE) --no-print-directory top-synth top-place top-defs TOP_DESIGN=obt_top16 TOP_THREADS=$(THREADS)
	python3 scripts/check_top_floorplan.py --def build/flow_top16/def/3_place.def --lef build/flow_tile/views/obt_tile.lef \
		$(CHECK_FLOORPLAN_TOP16)

# TOP FLOORPLAN TARGETS ON THE ROUTED LAYOUT
# Each top has targets of its own: the notch's share of the bounding box, the largest bounding box and, for
# obt_top16, the west pins within the spine. The settings of obt_top16 are those of obt_top with its own
# file read over them.
CHECK_FLOORPLAN_TOP := --config flow/top/config.mk --max-area 214000
CHECK_FLOORPLAN_TOP16 := --config flow/top/config.mk --config flow/top16/config.mk --tiles 16 --notch-share 0.22 0.28 \
	--max-area 332000 --west-in-spine
CHECK_FLOORPLAN_TARGETS ?= $(if $(filter obt_top16,$(TOP_DESIGN)),$(CHECK_FLOORPLAN_TOP16),$(CHECK_FLOORPLAN_TOP))
CHECK_FLOORPLAN_DEF ?= build/flow_$(TOP_LEVEL)/final/$(TOP_DESIGN).def

.PHONY: top-final-checks16 top-final-checks-broken handoff16

top-final-checks:
	python3 scripts/check_top_floorplan.py --def $(CHECK_FLOORPLAN_DEF) --lef build/flow_tile/views/obt_tile.lef \
		$(CHECK_FLOORPLAN_TARGETS)

top-final-checks16:
	$(MAKE) --no-print-directory top-final-checks TOP_DESIGN=obt_top16

# A small DEF of sixteen tiles with a narrow notch, 12 um channels and a ray pin above the spine must fail on
# those four rows alone.
CHECK_FLOORPLAN_BAD := build/checks16/top_floorplan_bad.txt

top-final-checks-broken:
	mkdir -p $(dir $(CHECK_FLOORPLAN_BAD))
	! python3 scripts/check_top_floorplan.py --def tests/cases/floorplan/obt_top16_bad.def \
		--lef tests/cases/lef/obt_tile_size.lef $(CHECK_FLOORPLAN_TOP16) > $(CHECK_FLOORPLAN_BAD)
	grep '^FAIL notch share: 16.4% .*(range 22% to 28%)' $(CHECK_FLOORPLAN_BAD)
	grep '^FAIL bounding box: 338,891 um2 (maximum 332,000)' $(CHECK_FLOORPLAN_BAD)
	grep '^FAIL channels: widest channel between tiles 12.00 um' $(CHECK_FLOORPLAN_BAD)
	grep "^FAIL pin sides: .*'ray_data\[0\]', '(0.1, 339.6) outside the spine" $(CHECK_FLOORPLAN_BAD)
	test "$$(grep -c '^FAIL' $(CHECK_FLOORPLAN_BAD))" = 4

# HAND-OFF VIEWS
# GDS, abstract, one timing view a corner, netlist, parasitics of the final extraction and constraints of each
# level, and the tile's slice report, which tile-final-checks keeps only when it passes.
HANDOFF := build/handoff

# The netlists with supply pins come from pg-netlists, and each mode's constraints as timed, with the port
# budgets' reference register resolved, from the flow-to-sign-off timing sessions at SS.
handoff: pg-netlists
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/obt_tile $(HANDOFF)/obt_top
	for design in obt_tile obt_top; do for mode in func shift; do \
		cp build/flow_timing/$$design/$${mode}_SS.sdc $(HANDOFF)/$$design/$${design}_$$mode.sdc || exit 1; \
	done; done
	cp build/flow_tile/final/obt_tile.pg.v $(HANDOFF)/obt_tile/
	cp build/flow_top/final/obt_top.pg.v $(HANDOFF)/obt_top/
	cp build/flow_tile/final/obt_tile.gds build/flow_tile/final/obt_tile.v build/flow_tile/views/obt_tile.lef \
		build/flow_tile/views/obt_tile_SS.lib build/flow_tile/views/obt_tile_TT.lib build/flow_tile/views/obt_tile_FF.lib \
		constraints/obt_tile.sdc build/flow_tile/final/obt_tile.slices.rpt $(HANDOFF)/obt_tile/
	cp $(RC_TILE_SPEF) $(HANDOFF)/obt_tile/obt_tile.spef
	cp $(RC_TOP_SPEF) $(HANDOFF)/obt_top/obt_top.spef
	cp build/flow_top/final/obt_top.gds build/flow_top/final/obt_top.v \
		build/flow_top/views/obt_top.lef build/flow_top/views/obt_top_SS.lib build/flow_top/views/obt_top_TT.lib \
		build/flow_top/views/obt_top_FF.lib constraints/obt_top.sdc $(HANDOFF)/obt_top/
	cp build/flow_top/views/obt_top_shift_SS.lib build/flow_top/views/obt_top_shift_TT.lib \
		build/flow_top/views/obt_top_shift_FF.lib $(HANDOFF)/obt_top/
	ls -l $(HANDOFF)/obt_tile $(HANDOFF)/obt_top
	$(MAKE) --no-print-directory handoff16

# The sixteen-tile top goes to a folder of its own beside the release's, with the same files as obt_top. Its
# tile is the one in build/handoff/obt_tile. Every input is looked for first, so that a missing one stops the
# copy before it starts.
HANDOFF16 := build/handoff16
HANDOFF16_FILES := build/flow_top16/final/obt_top16.gds build/flow_top16/final/obt_top16.v \
	build/flow_top16/final/obt_top16.rc.spef build/flow_top16/views/obt_top16.lef \
	$(foreach view,obt_top16 obt_top16_shift,$(foreach corner,SS TT FF,build/flow_top16/views/$(view)_$(corner).lib)) \
	build/flow_timing/obt_top16/func_SS.sdc build/flow_timing/obt_top16/shift_SS.sdc

handoff16:
	@for file in $(HANDOFF16_FILES); do test -f $$file || { echo "handoff16: missing $$file"; exit 1; }; done
	$(MAKE) --no-print-directory pg-netlists TOP_DESIGN=obt_top16
	rm -rf $(HANDOFF16) && mkdir -p $(HANDOFF16)/obt_top16
	for mode in func shift; do \
		cp build/flow_timing/obt_top16/$${mode}_SS.sdc $(HANDOFF16)/obt_top16/obt_top16_$$mode.sdc || exit 1; \
	done
	cp build/flow_top16/final/obt_top16.rc.spef $(HANDOFF16)/obt_top16/obt_top16.spef
	cp constraints/obt_top.sdc $(HANDOFF16)/obt_top16/obt_top16.sdc
	cp $(filter-out %.sdc %.rc.spef,$(HANDOFF16_FILES)) build/flow_top16/final/obt_top16.pg.v $(HANDOFF16)/obt_top16/
	ls -l $(HANDOFF16)/obt_top16

# WHOLE SIGN-OFF
# Both levels from the checkout to GDS, each level's whole sign-off run and the own checks.
# RECORD=1 adds each level's figure row to runs/signoff.csv, and RELEASE=1 each level's release run.
signoff:
	bash scripts/signoff_all.sh

# The step judge of make signoff on good and bad inputs
signoff-steps-test:
	bash scripts/run_step_test.sh
