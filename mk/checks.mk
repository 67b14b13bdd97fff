# LEVEL
# TOP_DESIGN picks the top, obt_top (build/checks) or obt_top16 (build/checks16). The options below hold the
# sixteen-tile top to its own tile count and abstract.
TOP_DESIGN ?= obt_top
CHECK_LEVEL := $(patsubst obt_%,%,$(TOP_DESIGN))
ifeq ($(TOP_DESIGN),obt_top16)
CHECK_IR_LEVEL := --tiles 16
CHECK_VT_LEVEL := --copies obt_tile=16
CHECK_LEF_LEVEL := --macro obt_top16 --tiles 16
endif

CHECK_BUILD ?= build/checks$(patsubst obt_top%,%,$(TOP_DESIGN))
CHECK_TILE_DEF ?= build/flow_tile/final/obt_tile.def
CHECK_TILE_LEF ?= build/flow_tile/views/obt_tile.lef
CHECK_TILE_SITES ?= build/flow_tile/obt_tile.slice_sites.tsv
# The tile's drop is taken from a run fed where the top actually reaches its stripes.
CHECK_TILE_IR ?= build/signoff/obt_tile_endfeed/ir
CHECK_TOP_FINAL_DEF ?= build/flow_$(CHECK_LEVEL)/final/$(TOP_DESIGN).def
CHECK_TOP_IR ?= build/signoff/$(TOP_DESIGN)/ir
CHECK_LIMITS ?= signoff/obt_tile.limits.toml signoff/$(TOP_DESIGN).limits.toml

# Until the top is routed, feed points and the Vt mix come from its newest stage DEF.
CHECK_TOP_DEF ?= $(firstword $(wildcard $(CHECK_TOP_FINAL_DEF)) $(lastword $(sort $(wildcard build/flow_$(CHECK_LEVEL)/def/*.def))))

IR_CASES := tests/cases/ir
VT_CASES := tests/cases/vt
TILE_DROP := python3 scripts/tile_drop.py --lef $(CHECK_TILE_LEF) --tile-ir $(CHECK_TILE_IR) $(addprefix --limits ,$(CHECK_LIMITS))
# The synthetic cases take the signed-off tile, fed along its stripes, so that the good case is within both shares.
CASE_DROP := python3 scripts/tile_drop.py --lef $(CHECK_TILE_LEF) --tile-ir build/signoff/obt_tile/ir $(addprefix --limits ,$(CHECK_LIMITS))

.PHONY: tile-ir-endfeed bump-sources ir-check ir-check-case ir-check-broken vt-check vt-check-broken \
	tile-slices-broken bump-sources16 ir-check16 vt-check16 lef-check16 check-top-def ir-check16-broken vt-check16-broken

$(CHECK_BUILD):
	mkdir -p $@

check-top-def:
	@test -n "$(CHECK_TOP_DEF)" || { echo "missing: no DEF of $(TOP_DESIGN) in build/flow_$(CHECK_LEVEL)"; exit 1; }

# FEED POINTS
# The lines for the [power] table of the top's sign-off configuration, written to the build folder only
bump-sources: check-top-def | $(CHECK_BUILD)
	python3 scripts/bump_sources.py --def $(CHECK_TOP_DEF) --out $(CHECK_BUILD)/bump_sources.toml \
		--tile-lef $(CHECK_TILE_LEF) --tile-out $(CHECK_BUILD)/tile_feed_sources.toml

# TILE FED AT THE TOP'S VIA STACKS
tile-ir-endfeed:
	signoff run signoff/obt_tile_endfeed.toml --only ir --out build/signoff/obt_tile_endfeed

# IR DROP OF TILE AND TOP
ir-check: | $(CHECK_BUILD)
	set -o pipefail; $(TILE_DROP) --def $(CHECK_TOP_FINAL_DEF) --top-ir $(CHECK_TOP_IR) $(CHECK_IR_LEVEL) | tee $(CHECK_BUILD)/tile_drop.txt

ir-check-case: | $(CHECK_BUILD)
	set -o pipefail; $(CASE_DROP) --def $(IR_CASES)/top.def --top-ir $(IR_CASES)/good | tee $(CHECK_BUILD)/tile_drop_case.txt

# A broken input counts only when the check fails with the expected message, not merely with a non-zero status.
ir-check-broken: | $(CHECK_BUILD)
	! $(CASE_DROP) --def $(IR_CASES)/top.def --top-ir $(IR_CASES)/over_limit > $(CHECK_BUILD)/tile_drop_over_limit.txt
	grep '^FAIL g_tile\[6\].u_tile VDD' $(CHECK_BUILD)/tile_drop_over_limit.txt
	! $(CASE_DROP) --def $(IR_CASES)/top.def --top-ir $(IR_CASES)/unparsed > $(CHECK_BUILD)/tile_drop_unparsed.txt
	grep '^FAIL input: .*VSS.voltage.csv:8: cannot parse' $(CHECK_BUILD)/tile_drop_unparsed.txt
	! python3 scripts/bump_sources.py --def $(IR_CASES)/top.def --out $(CHECK_BUILD)/bump_sources_case.toml \
		> $(CHECK_BUILD)/bump_sources_case.txt
	grep '^FAIL .*no UNITS, DIEAREA or SPECIALNETS' $(CHECK_BUILD)/bump_sources_case.txt

# The twelve-tile case held to sixteen tiles must fail on the tile count.
ir-check16-broken: | $(CHECK_BUILD)
	! $(CASE_DROP) --def $(IR_CASES)/top.def --top-ir $(IR_CASES)/good --tiles 16 > $(CHECK_BUILD)/tile_drop_tiles16.txt
	grep '^FAIL input: .*12 instances of obt_tile, expected 16' $(CHECK_BUILD)/tile_drop_tiles16.txt

# THRESHOLD VOLTAGE MIX
vt-check: check-top-def | $(CHECK_BUILD)
	set -o pipefail; python3 scripts/vt_share.py --def $(CHECK_TILE_DEF) --def $(CHECK_TOP_DEF) $(CHECK_VT_LEVEL) \
		| tee $(CHECK_BUILD)/vt_share.txt

vt-check-broken: | $(CHECK_BUILD)
	! python3 scripts/vt_share.py --def $(VT_CASES)/top.def --def $(VT_CASES)/tile_slvt.def > $(CHECK_BUILD)/vt_share_over.txt
	grep '^FAIL obt_tile: SLVT 30.00%' $(CHECK_BUILD)/vt_share_over.txt
	grep '^FAIL block: SLVT 29.84%' $(CHECK_BUILD)/vt_share_over.txt
	! python3 scripts/vt_share.py --def $(VT_CASES)/unknown_cell.def > $(CHECK_BUILD)/vt_share_unknown.txt
	grep '^FAIL obt_top: 1 unknown cells' $(CHECK_BUILD)/vt_share_unknown.txt

# The twelve-tile block held to sixteen tile copies must fail on that alone.
vt-check16-broken: | $(CHECK_BUILD)
	! python3 scripts/vt_share.py --def $(CHECK_TILE_DEF) --def build/flow_top/final/obt_top.def --copies obt_tile=16 \
		> $(CHECK_BUILD)/vt_share_copies.txt
	grep '^FAIL obt_tile: 12 copies in the block, expected 16' $(CHECK_BUILD)/vt_share_copies.txt
	test "$$(grep -c '^FAIL' $(CHECK_BUILD)/vt_share_copies.txt)" = 1

# BLOCK ABSTRACT AGAINST THE FLOORPLAN
CHECK_TOP_LEF ?= build/flow_$(CHECK_LEVEL)/views/$(TOP_DESIGN).lef
LEF_CASES := tests/cases/lef
BLOCK_LEF := python3 scripts/check_block_lef.py
CASE_LEF = $(BLOCK_LEF) --tile-lef $(LEF_CASES)/obt_tile_size.lef --lef $(LEF_CASES)/$(1).lef > $(CHECK_BUILD)/block_lef_$(1).txt

.PHONY: lef-check lef-check-broken lef-check16-broken view-check-broken view-check-shift-broken

lef-check: | $(CHECK_BUILD)
	set -o pipefail; $(BLOCK_LEF) --lef $(CHECK_TOP_LEF) --tile-lef $(CHECK_TILE_LEF) $(CHECK_LEF_LEVEL) | tee $(CHECK_BUILD)/block_lef.txt

# The small abstract must pass, and its copy with node1_data[1] and [2] swapped must fail on that row alone.
lef-check-broken: | $(CHECK_BUILD)
	$(call CASE_LEF,obt_top_small)
	! $(call CASE_LEF,obt_top_swapped)
	grep '^FAIL node1 bit order .*node1_data\[2\] before node1_data\[1\]' $(CHECK_BUILD)/block_lef_obt_top_swapped.txt
	test "$$(grep -c '^FAIL' $(CHECK_BUILD)/block_lef_obt_top_swapped.txt)" = 1
	! $(BLOCK_LEF) --tile-lef $(LEF_CASES)/obt_tile_size.lef --lef $(LEF_CASES)/obt_tile_size.lef > $(CHECK_BUILD)/block_lef_no_macro.txt
	grep '^FAIL input: no MACRO obt_top' $(CHECK_BUILD)/block_lef_no_macro.txt

# The twelve-tile abstract held to the sixteen-tile floorplan must fail on its outline.
lef-check16-broken: | $(CHECK_BUILD)
	! $(BLOCK_LEF) --tile-lef $(LEF_CASES)/obt_tile_size.lef --lef $(LEF_CASES)/obt_top_small.lef --tiles 16 \
		> $(CHECK_BUILD)/block_lef_tiles16.txt
	grep '^FAIL outline .*SIZE 446.04 x 475.47, die box 674.028 x 491.67' $(CHECK_BUILD)/block_lef_tiles16.txt

# VIEW AGAINST FLAT TIMING
# A cut session table of make view-check must stop the comparison.
view-check-broken: | $(CHECK_BUILD)
	! python3 scripts/view_check.py --flat tests/cases/view_flat_bad --liberty SS=build/flow_top/views/obt_top_SS.lib \
		> $(CHECK_BUILD)/view_check_cut.txt
	grep '^FAIL input: .*view_flat_bad/func_SS.tsv:7: unparsed line' $(CHECK_BUILD)/view_check_cut.txt

# A cut shift table must pass against the shift view and be refused against the func view.
view-check-shift-broken: | $(CHECK_BUILD)
	python3 scripts/view_check.py --mode shift --flat tests/cases/view_flat_shift \
		--liberty SS=build/flow_top/views/obt_top_shift_SS.lib > $(CHECK_BUILD)/view_check_shift_case.txt
	! python3 scripts/view_check.py --mode shift --flat tests/cases/view_flat_shift \
		--liberty SS=build/flow_top/views/obt_top_SS.lib > $(CHECK_BUILD)/view_check_shift_func_view.txt
	grep '^FAIL input: .*library obt_top_SS is no shift view at SS' $(CHECK_BUILD)/view_check_shift_func_view.txt

# SLICE COLUMNS
# Copies of the final DEF with one column moved by 1.5 um, or given a larger flop, must fail the slice report on
# that column. The column holds 35 of the 585 bits, so the share falls under 98%.
SLICE_BREAK_WORD ?= u_slab.slice_entry_x_q
SLICE_BREAK_CELL ?= SDFHx2_ASAP7_75t_R
SLICE_BREAK := python3 scripts/break_slice_column.py --def $(CHECK_TILE_DEF) --sites $(CHECK_TILE_SITES) \
	--word $(SLICE_BREAK_WORD)
SLICE_REPORT := python3 scripts/slice_report.py --sites $(CHECK_TILE_SITES)

tile-slices-broken: | $(CHECK_BUILD)
	$(SLICE_BREAK) --dx 1.5 --out $(CHECK_BUILD)/obt_tile.column_moved.def
	! $(SLICE_REPORT) --def $(CHECK_BUILD)/obt_tile.column_moved.def > $(CHECK_BUILD)/slices_column_moved.txt
	grep -E '^$(SLICE_BREAK_WORD) +[0-9]+ +0 +0 +1\.500$$' $(CHECK_BUILD)/slices_column_moved.txt
	grep '^SLICE FAIL$$' $(CHECK_BUILD)/slices_column_moved.txt
	$(SLICE_BREAK) --cell $(SLICE_BREAK_CELL) --out $(CHECK_BUILD)/obt_tile.column_resized.def
	! $(SLICE_REPORT) --def $(CHECK_BUILD)/obt_tile.column_resized.def > $(CHECK_BUILD)/slices_column_resized.txt
	grep -E '^SLICE bits [0-9]+ within_1um [0-9]+ share 100\.00% worst_um 0\.000 resized [1-9]' \
		$(CHECK_BUILD)/slices_column_resized.txt
	grep '^SLICE FAIL$$' $(CHECK_BUILD)/slices_column_resized.txt

# SIXTEEN TILES
bump-sources16 ir-check16 vt-check16 lef-check16:
	$(MAKE) --no-print-directory $(patsubst %16,%,$@) TOP_DESIGN=obt_top16
