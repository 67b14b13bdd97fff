# FINAL EXTRACTION
# Each level's routed layout extracted from its final DEF, as the sign-off extracts it (flow/common/final_rc.tcl).
# The flow's last timing report (flow-timing) and the hand-off take these parasitics. top-rc extracts the
# top that TOP_DESIGN names (obt_top or obt_top16).
RC_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
RC_CELL_LEFS := $(RC_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL SRAM,$(RC_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TILE_DEF ?= build/flow_tile/final/obt_tile.def
RC_TOP_DEF ?= build/flow_$(TOP_LEVEL)/final/$(TOP_DESIGN).def
RC_TILE_LEF ?= build/flow_tile/views/obt_tile.lef
RC_TILE_SPEF := build/flow_tile/final/obt_tile.rc.spef
RC_TOP_SPEF := build/flow_$(TOP_LEVEL)/final/$(TOP_DESIGN).rc.spef

# $(1) LEF files, $(2) DEF, $(3) SPEF
final_rc = RC_LEFS="$(1)" RC_DEF=$(2) RC_RULES=$(RC_PLATFORM)/rcx_patterns.rules RC_SPEF=$(3).part \
	openroad -no_splash -no_init -threads 1 -exit flow/common/final_rc.tcl > $(3).log 2>&1 \
	|| { tail -5 $(3).log; exit 1; }; \
	mv $(3).part $(3)

.PHONY: tile-rc top-rc

tile-rc:
	@test -f $(RC_TILE_DEF) || { echo "tile-rc: no $(RC_TILE_DEF)"; exit 1; }
	$(call final_rc,$(RC_CELL_LEFS),$(RC_TILE_DEF),$(RC_TILE_SPEF))

top-rc:
	@test -f $(RC_TOP_DEF) || { echo "top-rc: no $(RC_TOP_DEF)"; exit 1; }
	@test -f $(RC_TILE_LEF) || { echo "top-rc: no $(RC_TILE_LEF)"; exit 1; }
	$(call final_rc,$(RC_CELL_LEFS) $(RC_TILE_LEF),$(RC_TOP_DEF),$(RC_TOP_SPEF))

# THE LAYOUT TOOL'S EXTRACTION AGAINST THE FINAL ONE
# A report, not a check: the wire capacitance of the flow's own SPEF of each level against its final extraction.
RC_COMPARE := python3 scripts/spef_caps.py
RC_CASES := tests/cases/rc

.PHONY: rc-compare rc-compare-broken

rc-compare:
	mkdir -p build/checks
	set -o pipefail; { $(RC_COMPARE) --spef $(TILE_RESULTS)/6_final.spef --reference $(RC_TILE_SPEF) \
		--title "obt_tile: the flow's extraction against the final one" && \
		$(RC_COMPARE) --spef build/flow_top/final/obt_top.spef --reference $(RC_TOP_SPEF) \
		--title "obt_top: the flow's extraction against the final one"; } | tee build/checks/rc_compare.txt

# An unparsed *D_NET or *CAP line must fail, and the good case must pass.
rc-compare-broken:
	! $(RC_COMPARE) --spef $(RC_CASES)/unparsed.spef --reference $(RC_CASES)/good.spef > /dev/null
	$(RC_COMPARE) --spef $(RC_CASES)/unparsed.spef --reference $(RC_CASES)/good.spef | grep -q '^FAIL .*unparsed \*D_NET'
	$(RC_COMPARE) --spef $(RC_CASES)/unparsed_cap.spef --reference $(RC_CASES)/good.spef | grep -q '^FAIL .*unparsed \*CAP'
	! $(RC_COMPARE) --spef $(RC_CASES)/unparsed_cap.spef --reference $(RC_CASES)/good.spef > /dev/null
	$(RC_COMPARE) --spef $(RC_CASES)/good.spef --reference $(RC_CASES)/good.spef | grep -q 'ratio 1.0000'
