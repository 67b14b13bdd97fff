SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7

# LEVEL
# TOP_DESIGN picks the top (obt_top or obt_top16). Each top has its own build folder, build/scan for
# obt_top and build/scan16 for obt_top16.
TOP_DESIGN ?= obt_top
SCAN_LEVEL := $(patsubst obt_%,%,$(TOP_DESIGN))
SCAN_BUILD := $(SCAN_ROOT)/build/scan$(patsubst obt_top%,%,$(TOP_DESIGN))
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 1800
POPPY ?= poppy

# NETLISTS AND CHAIN ORDER
# The tile's stitch hook prints each chain's length but writes no order file, so a one-row-per-chain file is
# made from its log until it does.
TILE_NETLIST ?= $(SCAN_ROOT)/build/flow_tile/final/obt_tile.v
TILE_STITCH_LOG ?= $(SCAN_ROOT)/build/flow_tile/orfs/logs/asap7/obt_tile/base/3_1_place_gp_skip_io.log
TILE_CHAINS ?= $(SCAN_BUILD)/obt_tile_chains.tsv
TOP_DEF ?= $(firstword $(wildcard $(SCAN_ROOT)/build/flow_$(SCAN_LEVEL)/final/$(TOP_DESIGN).def) \
    $(lastword $(sort $(wildcard $(SCAN_ROOT)/build/flow_$(SCAN_LEVEL)/def/[3-6]_*.def))))
TOP_NETLIST ?= $(SCAN_BUILD)/$(TOP_DESIGN).v
TOP_CHAINS ?= $(SCAN_ROOT)/build/flow_$(SCAN_LEVEL)/scan_chains.tsv
SCAN_TILE_LEF ?= $(SCAN_ROOT)/build/flow_tile/views/obt_tile.lef
SCAN_BREAKS := $(SCAN_ROOT)/tests/cases/scan_breaks.tsv

SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SCAN_MODELS := $(SCAN_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: scan-tile scan-tile-broken scan-top scan-top-broken scan-all scan-top16 scan-top16-broken scan-table \
	scan-table16 scan-table-broken FORCE_SCAN
FORCE_SCAN:

$(SCAN_BUILD)/obt_tile_chains.tsv: $(TILE_STITCH_LOG)
	mkdir -p $(dir $@)
	awk 'BEGIN {print "chain\tposition\tinstance\tscan_in\tscan_out\tlength"} \
	    /^Scan chain [0-9]+: [0-9]+ flops$$/ {sub(":", "", $$3); print $$3 "\t0\t-\tscan_in[" $$3 "]\tscan_out[" $$3 "]\t" $$4; n++} \
	    END {exit n == 0}' $< > $@.new || { echo "no chain lengths in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# The top netlist is written from the stitched layout, with the tile as a black box. The name of the DEF is
# kept, so that pointing TOP_DEF at an older stage writes the netlist again.
$(SCAN_BUILD)/top_def.txt: FORCE_SCAN
	mkdir -p $(dir $@)
	echo $(TOP_DEF) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_BUILD)/$(TOP_DESIGN).v: $(TOP_DEF) $(SCAN_BUILD)/top_def.txt
	@test -f "$(TOP_DEF)" || { echo "missing: no placed $(TOP_DESIGN) DEF in build/flow_$(SCAN_LEVEL)"; exit 1; }
	TECH_LEF=$(SCAN_PLATFORM)/lef/asap7_tech_1x_201209.lef LAYOUT_DEF=$(TOP_DEF) LAYOUT_NETLIST=$@.new \
	CELL_LEFS="$(foreach vt,R L SL,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SCAN_TILE_LEF)" \
	    laypnr -exit -no_splash -threads 1 $(SCAN_ROOT)/scripts/def_to_verilog.tcl > $(SCAN_BUILD)/$(TOP_DESIGN).netlist.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/$(TOP_DESIGN).netlist.log; exit 1; }
	mv $@.new $@

# FLUSH RUNS
# $(1) run folder, $(2) netlists with the top's first, $(3) top module, $(4) chain order file,
# $(5) further bench options, $(6) further check options
define scan_flush
	rm -rf $(1) && mkdir -p $(1)
	cd $(SCAN_ROOT) && python3 scripts/scan_flush.py bench $(addprefix --netlist ,$(2)) --top $(3) --chains $(4) \
	    $(addprefix --liberty ,$(SCAN_LIBERTY)) $(addprefix --model ,$(SCAN_MODELS)) --out $(1) $(5)
	cd $(1) && /usr/bin/time -v -o time.log timeout $(SCAN_TIMEOUT) $(POPPY) sim -f files.f --top scan_flush_tb \
	    -nospecify --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > sim.log 2>&1 \
	    || { tail -20 sim.log; echo "simulation failed or timed out"; exit 1; }
	grep -E "Elapsed|Maximum resident" $(1)/time.log
	cd $(SCAN_ROOT) && python3 scripts/scan_flush.py check --out $(1) --log $(1)/sim.log $(6)
endef

scan_break = $(shell awk -F'\t' '$$1 == "$(1)" {print $$2}' $(SCAN_BREAKS))

scan-tile: $(TILE_NETLIST) $(TILE_CHAINS)
	$(call scan_flush,$(SCAN_BUILD)/tile,$(TILE_NETLIST),obt_tile,$(TILE_CHAINS))

scan-top: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_CHAINS)
	$(call scan_flush,$(SCAN_BUILD)/top,$(TOP_NETLIST) $(TILE_NETLIST),$(TOP_DESIGN),$(TOP_CHAINS))

# A copy of the netlist with one chain broken must fail on that chain alone.
scan-tile-broken: $(TILE_NETLIST) $(TILE_CHAINS)
	@test -n "$(call scan_break,obt_tile)" || { echo "no obt_tile row in $(SCAN_BREAKS)"; exit 1; }
	$(call scan_flush,$(SCAN_BUILD)/tile_broken,$(TILE_NETLIST),obt_tile,$(TILE_CHAINS), \
	    --break-chain $(call scan_break,obt_tile),--expect-fail $(call scan_break,obt_tile))

scan-top-broken: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_CHAINS)
	@test -n "$(call scan_break,$(TOP_DESIGN))" || { echo "no $(TOP_DESIGN) row in $(SCAN_BREAKS)"; exit 1; }
	$(call scan_flush,$(SCAN_BUILD)/top_broken,$(TOP_NETLIST) $(TILE_NETLIST),$(TOP_DESIGN),$(TOP_CHAINS), \
	    --break-chain $(call scan_break,$(TOP_DESIGN)),--expect-fail $(call scan_break,$(TOP_DESIGN)))

scan-all: scan-tile scan-tile-broken scan-top scan-top-broken

# The chain order file must be there before the netlist is written, so that a missing one is named.
$(SCAN_ROOT)/build/flow_$(SCAN_LEVEL)/scan_chains.tsv:
	@echo "missing: $@, the stitch table of $(TOP_DESIGN)"; exit 1

# STITCH TABLE
# Every SDFH flop of the stitched netlist must stand in the chain order file exactly once, and every other
# row must be one chain of a tile instance.
SCAN_TABLE_CASES := $(SCAN_ROOT)/tests/cases/scan_table
scan_table = python3 $(SCAN_ROOT)/scripts/scan_flush.py table --netlist $(1) --top $(2) --chains $(3)

scan-table: $(TOP_NETLIST) $(TOP_CHAINS)
	set -o pipefail; $(call scan_table,$(TOP_NETLIST),$(TOP_DESIGN),$(TOP_CHAINS)) | tee $(SCAN_BUILD)/table.txt

scan-table-broken:
	mkdir -p $(SCAN_BUILD)
	$(call scan_table,$(SCAN_TABLE_CASES)/obt_top_small.v,obt_top_small,$(SCAN_TABLE_CASES)/good.tsv)
	! $(call scan_table,$(SCAN_TABLE_CASES)/obt_top_small.v,obt_top_small,$(SCAN_TABLE_CASES)/bad.tsv) \
		> $(SCAN_BUILD)/table_bad.txt
	cat $(SCAN_BUILD)/table_bad.txt
	grep -q '^FAIL listed twice: 1 flop, such as u_core.count_q\[1\]' $(SCAN_BUILD)/table_bad.txt
	grep -q '^FAIL not listed: 1 flop, such as u_core.count_q\[2\]' $(SCAN_BUILD)/table_bad.txt
	grep -q '^FAIL no scan flop: 2 rows, such as u_core.mode_q' $(SCAN_BUILD)/table_bad.txt
	grep -q '^FAIL tile chains: 1 fault, such as g_tile\[0\].u_tile scan_in\[0\] listed twice' $(SCAN_BUILD)/table_bad.txt
	grep -q '^SCAN TABLE FAIL obt_top_small' $(SCAN_BUILD)/table_bad.txt

# SIXTEEN TILES
scan-top16:
	$(MAKE) --no-print-directory scan-top TOP_DESIGN=obt_top16

scan-top16-broken:
	$(MAKE) --no-print-directory scan-top-broken TOP_DESIGN=obt_top16

scan-table16:
	$(MAKE) --no-print-directory scan-table TOP_DESIGN=obt_top16
