TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_THREADS ?= 4
TOP_PNR_THREADS = 8
# TOP_DESIGN picks the level: obt_top (twelve tiles) or obt_top16, each with its flow/ settings and work folder.
TOP_DESIGN ?= obt_top
TOP_LEVEL = $(patsubst obt_%,%,$(TOP_DESIGN))
TOP_WORK ?= $(TOP_ROOT)/build/flow_$(TOP_LEVEL)
TOP_CONFIG = $(TOP_ROOT)/flow/$(TOP_LEVEL)/config.mk
TOP_TILES = $(if $(filter obt_top16,$(TOP_DESIGN)),16,12)
TOP_SDC = constraints/obt_top.sdc
TOP_VIEWS ?= $(TOP_ROOT)/build/flow_tile/views
TOP_TILE_LEF ?= $(TOP_VIEWS)/obt_tile.lef
TOP_TILE_LIB ?= $(TOP_VIEWS)/obt_tile_SS.lib
TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP_DESIGN)/base
TOP_RTL = $(TOP_ROOT)/rtl/obt_pkg.sv $(filter-out %/obt_pkg.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

TOP_TILE_FAST_LIB ?= $(TOP_VIEWS)/obt_tile_FF.lib

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_PNR_THREADS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-place top-cts top-grt top-route top-views top-defs top-probe top-picture top-all top-trunk \
	top-m7-tracks

# SYNTHESIS
top-synth:
	mkdir -p $(TOP_WORK)/synth
	cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM) SYNTH_THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_SDC) SYNTH_TOP=$(TOP_DESIGN) \
		gatesyn tools/synth_top.tcl $(TOP_WORK)/synth $(TOP_TILE_LIB) $(TOP_RTL) > $(TOP_WORK)/synth/synth.log 2>&1

# LAYOUT TO GLOBAL PLACEMENT
# The stock flow would synthesize again: its synthesis outputs are taken from ours and marked old.
top-place:
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_WORK)/synth/$(TOP_DESIGN).v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/$(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-defs

# CLOCK TREE AND ROUTING
# As with the placement, each of these stages removes its own results and those after it first, because the
# flow's make sees no change of a hook. Each stage writes its DEF as soon as it ends. Detailed routing starts only from a global route that
# leaves every gcell edge with free tracks. The stage routes again after each repair, so the verdict is
# read after the last global_route command of its log: at most TOP_SHORT_EDGES edges may be short of free
# tracks (GRT-9012), and at most TOP_DERATED_EDGES edges may use part of the 15 to 25% of tracks that the
# layer derates hold back (GRT-9010, "all have free tracks"). Two edges one track short, at a far tile's pin
# edge where the bus fills M7, come and go with the repair's buffers; detailed routing clears them.
TOP_SHORT_EDGES ?= 2
TOP_DERATED_EDGES ?= 50

top-cts:
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory top-defs

top-grt:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory top-defs

top-route: top-grt
	@verdict=$$(awk -v limit=$(TOP_DERATED_EDGES) -v short_limit=$(TOP_SHORT_EDGES) \
		'/^global_route/ {over = 0; free = 1; short = ""} \
		/GRT-9010/ {over = $$3; free = /all have free tracks/} \
		/GRT-9012/ {match($$0, /[0-9]+ gcell edges short/); short = substr($$0, RSTART, RLENGTH)} \
		END {if (short == "") print "no congestion line after the last global route"; \
		     else if (short + 0 > short_limit) print short " of free tracks"; \
		     else if (!free) print "edges without free tracks"; \
		     else if (over > limit) print over " edges over their derated capacity"; else print "clean"}' \
		$(TOP_WORK)/logs/asap7/$(TOP_DESIGN)/base/5_1_grt.log); \
	echo "global route: $$verdict"; if [ "$$verdict" != "clean" ]; then echo "no detailed routing"; exit 1; fi
	$(TOP_ORFS) $(TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory top-defs
	mkdir -p $(TOP_WORK)/final
	cp $(TOP_WORK)/def/6_final.def $(TOP_WORK)/final/$(TOP_DESIGN).def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final/$(TOP_DESIGN).gds
	python3 $(TOP_ROOT)/scripts/gds_stamp.py $(TOP_WORK)/final/$(TOP_DESIGN).gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final/$(TOP_DESIGN).v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_WORK)/final/$(TOP_DESIGN).spef

# HAND-OFF VIEWS
# Abstract and one timing view a corner, each corner in a session of its own, from the parasitics of the
# final extraction (top-rc), with the tiles read through their view of the same corner. The abstract comes out as the die's box, obstructed on every
# layer and with the supply's cut ends as pins, so it is cut to the L with an OVERLAP polygon and its
# supply pins kept on M9.
# The shift views (obt_top_shift_SS.lib beside obt_top_SS.lib) are written the same way with the constraints
# in shift mode, again one corner a session, because a session with several corners loaded gives the fast
# view the slow delays. Their library is named TOP_DESIGN_shift_CORNER, and the abstract that the SS
# session writes again is dropped.
top-views:
	@test -f $(TOP_ROOT)/$(RC_TOP_SPEF) || { echo "top-views: no $(RC_TOP_SPEF); run make top-rc"; exit 1; }
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "top-views: missing $(TOP_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(TOP_WORK)/views.new && mkdir -p $(TOP_WORK)/views.new
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DESIGN=$(TOP_DESIGN) VIEW_DIR=$(TOP_WORK)/views.new PLATFORM_DIR=$(TOP_PLATFORM) \
	    VIEW_MACRO_LIBS="$(TOP_VIEWS)/obt_tile_CORNER.lib" SIGNOFF_MODE=func VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_ROOT)/$(RC_TOP_SPEF) VIEW_SDC=$(TOP_ROOT)/$(TOP_SDC) \
	        laypnr -exit -no_init -threads $(TOP_PNR_THREADS) $(TOP_ROOT)/flow/tile/views.tcl \
	        > $(TOP_WORK)/views.new/views_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/views.new/views_$$corner.log; exit 1; }; \
	done
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DESIGN=$(TOP_DESIGN)_shift VIEW_DIR=$(TOP_WORK)/views.new PLATFORM_DIR=$(TOP_PLATFORM) \
	    VIEW_MACRO_LIBS="$(TOP_VIEWS)/obt_tile_CORNER.lib" SIGNOFF_MODE=shift VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(TOP_ROOT)/$(RC_TOP_SPEF) VIEW_SDC=$(TOP_ROOT)/$(TOP_SDC) \
	        laypnr -exit -no_init -threads $(TOP_PNR_THREADS) $(TOP_ROOT)/flow/tile/views.tcl \
	        > $(TOP_WORK)/views.new/views_shift_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/views.new/views_shift_$$corner.log; exit 1; }; \
	done
	rm $(TOP_WORK)/views.new/$(TOP_DESIGN)_shift.lef
	mv $(TOP_WORK)/views.new/$(TOP_DESIGN).lef $(TOP_WORK)/views.new/$(TOP_DESIGN).box.lef
	python3 $(TOP_ROOT)/scripts/abstract_outline.py --lef $(TOP_WORK)/views.new/$(TOP_DESIGN).box.lef \
		--out $(TOP_WORK)/views.new/$(TOP_DESIGN).lef \
		--die "$$(TOP_TILES=$(TOP_TILES) tclsh $(TOP_ROOT)/flow/top/outline.tcl $(TOP_TILE_LEF) die)"
	rm -rf $(TOP_WORK)/views && mv $(TOP_WORK)/views.new $(TOP_WORK)/views

# A DEF of every stage, for the sign-off checks and for the picture.
top-defs:
	mkdir -p $(TOP_WORK)/def
	rm -f $(TOP_WORK)/def/*.def
	for odb in $(TOP_RESULTS)/[2-6]_*.odb; do \
		TOP_ODB=$$odb TOP_DEF_DIR=$(TOP_WORK)/def laypnr -threads $(TOP_PNR_THREADS) -exit -no_splash \
			$(TOP_ROOT)/flow/top/write_def.tcl >> $(TOP_WORK)/def/write_def.log 2>&1 || exit 1; \
	done

top-probe:
	mkdir -p $(TOP_WORK)/probe
	cd $(TOP_WORK)/probe && TOP_TILES=$(TOP_TILES) TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
		TOP_SDC=$(TOP_ROOT)/$(TOP_SDC) TOP_THREADS=$(TOP_PNR_THREADS) TOP_PLACED=$(TOP_RESULTS)/3_place.odb \
		laypnr -threads $(TOP_PNR_THREADS) -exit -no_splash $(TOP_ROOT)/flow/top/probe.tcl > probe.log 2>&1

# TRUNK AND MERGE PATHS ON THE ROUTED LAYOUT
# The paths of flow/top/trunk_report.tcl at SS in func, from the final extraction, as the probe reports them
# after placement.
top-trunk:
	@test -f $(TOP_ROOT)/$(RC_TOP_SPEF) || { echo "top-trunk: no $(RC_TOP_SPEF); run make top-rc"; exit 1; }
	rm -rf $(TOP_WORK)/trunk && mkdir -p $(TOP_WORK)/trunk
	cd $(TOP_ROOT) && SIGNOFF_MODE=func TIMING_CORNER=SS PLATFORM_DIR=$(TOP_PLATFORM) TIMING_ODB=$(TOP_RESULTS)/6_final.odb \
		TIMING_SPEF=$(TOP_ROOT)/$(RC_TOP_SPEF) TIMING_SDC=$(TOP_ROOT)/$(TOP_SDC) TIMING_MACRO_LIBS="$(TOP_VIEWS)/obt_tile_CORNER.lib" \
		TIMING_OUT=$(TOP_WORK)/trunk/func_SS.tsv TIMING_EXTRA=$(TOP_ROOT)/flow/top/trunk_report.tcl TRUNK_DIR=$(TOP_WORK)/trunk \
		laypnr -threads $(TOP_PNR_THREADS) -exit -no_splash flow/common/mode_timing.tcl > $(TOP_WORK)/trunk/trunk.log 2>&1 \
		|| { tail -5 $(TOP_WORK)/trunk/trunk.log; exit 1; }
	cat $(TOP_WORK)/trunk/trunk_paths.txt

# M7 TRACKS OVER THE NEAR TILES
# The count of flow/top/m7_tracks.tcl on a layout database (by default the clock tree's), one row a stretch
# of each near tile.
TOP_TRACKS_ODB ?= $(TOP_RESULTS)/4_cts.odb

top-m7-tracks:
	@test -f $(TOP_TRACKS_ODB) || { echo "top-m7-tracks: missing $(TOP_TRACKS_ODB)"; exit 1; }
	mkdir -p $(TOP_WORK)/tracks
	M7_TRACKS_ODB=$(TOP_TRACKS_ODB) M7_TRACKS_OUT=$(TOP_WORK)/tracks/m7_tracks.tsv \
		laypnr -exit -no_init -threads 1 $(TOP_ROOT)/flow/top/m7_tracks.tcl > $(TOP_WORK)/tracks/m7_tracks.log 2>&1 \
		|| { tail -5 $(TOP_WORK)/tracks/m7_tracks.log; exit 1; }
	column -t $(TOP_WORK)/tracks/m7_tracks.tsv

# The placed picture, and the routed one once the final DEF exists.
top-picture:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(TOP_TILE_LEF) \
		TOP_PICTURE_DEF=def/3_place.def TOP_PICTURE_NAME=placed \
		openroad -exit -no_splash -gui $(TOP_ROOT)/flow/top/picture.tcl > picture.log 2>&1
	if [ -f $(TOP_WORK)/final/$(TOP_DESIGN).def ]; then cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PLATFORM=$(TOP_PLATFORM) \
		TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_PICTURE_DEF=final/$(TOP_DESIGN).def TOP_PICTURE_NAME=routed \
		openroad -exit -no_splash -gui $(TOP_ROOT)/flow/top/picture.tcl > picture_routed.log 2>&1; fi

top-all: top-synth top-place top-defs top-probe top-picture

# IR PROBE
# The grid's drop on the newest layout stage, the cells at the powers of the last sign-off run and the
# tiles at their own run's power, fed at the bump points of the top's sign-off configuration.
TOP_IR_ODB ?= $(lastword $(sort $(wildcard $(TOP_RESULTS)/[3-6]_*.odb)))
TOP_IR_POWER ?= $(TOP_ROOT)/build/signoff/obt_top/power/instances.tsv
TOP_IR_TILE_WATTS ?= 0.01135
TOP_IR_BUMP ?= 4.0

top-ir-probe:
	rm -rf $(TOP_WORK)/ir_probe && mkdir -p $(TOP_WORK)/ir_probe
	for net in VDD VSS; do \
		volts=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
		python3 $(TOP_ROOT)/scripts/bump_points.py --config $(TOP_ROOT)/signoff/obt_top.toml --net $$net --size $(TOP_IR_BUMP) \
			--volts $$volts > $(TOP_WORK)/ir_probe/$$net.vsrc || exit 1; \
	done
	IR_PDN=$(TOP_IR_PDN) IR_ODB=$(TOP_IR_ODB) IR_POWER=$(TOP_IR_POWER) IR_TILE_WATTS=$(TOP_IR_TILE_WATTS) IR_OUT=$(TOP_WORK)/ir_probe \
		IR_VSRC_VDD=$(TOP_WORK)/ir_probe/VDD.vsrc IR_VSRC_VSS=$(TOP_WORK)/ir_probe/VSS.vsrc \
		laypnr -threads $(TOP_PNR_THREADS) -exit -no_splash $(TOP_ROOT)/flow/top/ir_probe.tcl > $(TOP_WORK)/ir_probe/probe.log 2>&1
	grep -A8 "IR report" $(TOP_WORK)/ir_probe/probe.log | grep "Net\|Worstcase\|Percentage"

# NETLISTS WITH SUPPLY PINS
# For the hand-off, beside the flow's netlists without them.
pg-netlists:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "pg-netlists: missing $(TOP_RESULTS)/6_final.odb"; exit 1; }
	LAYOUT_ODB=$(TOP_ROOT)/build/flow_tile/orfs/results/asap7/obt_tile/base/6_final.odb \
	LAYOUT_NETLIST=$(TOP_ROOT)/build/flow_tile/final/obt_tile.pg.v \
		laypnr -exit -no_init -threads 1 $(TOP_ROOT)/tools/pg_netlist.tcl > $(TOP_ROOT)/build/flow_tile/final/pg_netlist.log 2>&1
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_NETLIST=$(TOP_WORK)/final/$(TOP_DESIGN).pg.v \
		laypnr -exit -no_init -threads 1 $(TOP_ROOT)/tools/pg_netlist.tcl > $(TOP_WORK)/final/pg_netlist.log 2>&1
	grep -c "\.VDD(VDD)" $(TOP_WORK)/final/$(TOP_DESIGN).pg.v $(TOP_ROOT)/build/flow_tile/final/obt_tile.pg.v
