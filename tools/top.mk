TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_THREADS ?= 4
TOP_WORK ?= $(TOP_ROOT)/build/flow_top
TOP_VIEWS ?= $(TOP_ROOT)/build/flow_tile/views
TOP_TILE_LEF ?= $(TOP_VIEWS)/obt_tile.lef
TOP_TILE_LIB ?= $(TOP_VIEWS)/obt_tile_SS.lib
TOP_RESULTS = $(TOP_WORK)/results/asap7/obt_top/base
TOP_RTL = $(TOP_ROOT)/rtl/obt_pkg.sv $(filter-out %/obt_pkg.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_WORK) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
	OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: tile-views-placed top-synth top-place top-defs top-probe top-picture top-all

# PLACED TILE VIEWS
# Stand-ins until the routed views exist, from the placed tile. Each corner's model is written in a
# session of its own, and the sign-off configuration names all three.
TOP_TILE_PLACED ?= $(TOP_ROOT)/build/flow_tile/orfs/results/asap7/obt_tile/base/3_place.odb

tile-views-placed:
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_ROOT)/build/flow_tile/obt_tile.lef $(TOP_VIEWS)/obt_tile.lef
	for corner in SS TT FF; do \
		cd $(TOP_ROOT) && VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) TILE_ODB=$(TOP_TILE_PLACED) \
			TILE_SDC=constraints/obt_tile.sdc SIGNOFF_MODE=func PLATFORM_DIR=$(TOP_PLATFORM) \
			laypnr -threads $(TOP_THREADS) -exit -no_splash flow/top/tile_views.tcl > $(TOP_VIEWS)/placed_views_$$corner.log 2>&1 \
			|| { tail -20 $(TOP_VIEWS)/placed_views_$$corner.log; exit 1; }; \
	done

# SYNTHESIS
top-synth:
	mkdir -p $(TOP_WORK)/synth
	cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM) SYNTH_THREADS=$(TOP_THREADS) TOP_SDC=constraints/obt_top.sdc \
		gatesyn tools/synth_top.tcl $(TOP_WORK)/synth $(TOP_TILE_LIB) $(TOP_RTL) > $(TOP_WORK)/synth/synth.log 2>&1

# LAYOUT TO GLOBAL PLACEMENT
# The stock flow would synthesize again: its synthesis outputs are taken from ours and marked old.
top-place:
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_WORK)/synth/obt_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/obt_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.odb

# A DEF of every stage, for the sign-off checks and for the picture.
top-defs:
	mkdir -p $(TOP_WORK)/def
	for odb in $(TOP_RESULTS)/[23]_*.odb; do \
		TOP_ODB=$$odb TOP_DEF_DIR=$(TOP_WORK)/def laypnr -threads $(TOP_THREADS) -exit -no_splash \
			$(TOP_ROOT)/flow/top/write_def.tcl >> $(TOP_WORK)/def/write_def.log 2>&1 || exit 1; \
	done

top-probe:
	mkdir -p $(TOP_WORK)/probe
	cd $(TOP_WORK)/probe && TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_LIB=$(TOP_TILE_LIB) \
		TOP_SDC=$(TOP_ROOT)/constraints/obt_top.sdc TOP_THREADS=$(TOP_THREADS) TOP_PLACED=$(TOP_RESULTS)/3_place.odb \
		laypnr -threads $(TOP_THREADS) -exit -no_splash $(TOP_ROOT)/flow/top/probe.tcl > probe.log 2>&1

top-picture:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(TOP_TILE_LEF) \
		openroad -exit -no_splash -gui $(TOP_ROOT)/flow/top/picture.tcl > picture.log 2>&1

top-all: top-synth top-place top-defs top-probe top-picture
