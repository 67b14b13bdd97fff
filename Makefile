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
include mk/checks.mk
include mk/rc.mk

.PHONY: ci model-check unit bench tiles16 fourstate mutants-check function-tile function-top early-tile early-top \
	floorplan-check size top-inputs pictures top-floorplan-check top-final-checks handoff signoff \
	signoff-steps-test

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

# SIGN-OFF GROUPS RUN AT EVERY LANDING
FUNCTION_CHECKS ?= lock,design,bench,mutants

function-tile:
	signoff run signoff/obt_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/tile_function

function-top:
	signoff run signoff/obt_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/top_function

# The top is synthesized against the routed tile's timing views.
top-inputs:
	$(MAKE) --no-print-directory tile-views TILE_THREADS=$(THREADS)
	$(MAKE) --no-print-directory top-synth TOP_THREADS=$(THREADS)

size:
	signoff run signoff/obt_tile.toml --only size --out build/ci/tile_size
	signoff run signoff/obt_top.toml --only size --out build/ci/top_size

early-tile: tile-place
	signoff run signoff/obt_tile.toml -j $(THREADS) --early build/flow_tile/obt_tile.place.def --out build/ci/tile_early

# Run after top-floorplan-check, which places the top with its scan chains stitched.
early-top:
	signoff run signoff/obt_top.toml -j $(THREADS) --early build/flow_top/def/3_place.def --out build/ci/top_early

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
	mkdir -p doc/images
	convert build/flow_tile/obt_tile.place.png -resize 500x500 doc/images/obt_tile_placed.png
	convert build/flow_tile/obt_tile.routed.png -resize 500x500 doc/images/obt_tile_routed.png
	convert build/flow_top/placed.png -resize 600x600 doc/images/obt_top_placed.png
	convert build/flow_top/routed.png -resize 600x600 doc/images/obt_top_routed.png

# TOP FLOORPLAN TARGETS ON THE ROUTED LAYOUT
top-final-checks:
	python3 scripts/check_top_floorplan.py --def build/flow_top/final/obt_top.def --config flow/top/config.mk \
		--lef build/flow_tile/views/obt_tile.lef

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
	ls -l $(HANDOFF)/obt_tile $(HANDOFF)/obt_top

# WHOLE SIGN-OFF
# Both levels from the checkout to GDS, each level's whole sign-off run and the own checks.
# RECORD=1 adds each level's figure row to runs/signoff.csv, and RELEASE=1 each level's release run.
signoff:
	bash scripts/signoff_all.sh

# The step judge of make signoff on good and bad inputs
signoff-steps-test:
	bash scripts/run_step_test.sh
