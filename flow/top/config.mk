TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME = obt_top
export DESIGN_NICKNAME = obt_top
export PLATFORM = asap7
export WORK_HOME ?= $(TOP_ROOT)/build/flow_top

export SDC_FILE = $(TOP_ROOT)/constraints/obt_top.sdc
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/obt_top.v

# LIBRARIES
# Timing is judged at the slow corner. LVT comes first, RVT serves leakage and SLVT the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DONT_USE_CELLS += DFFHQx4*

# TILE VIEWS
export TOP_TILE_LEF ?= $(TOP_ROOT)/build/flow_tile/views/obt_tile.lef
export TOP_TILE_LIB ?= $(TOP_ROOT)/build/flow_tile/views/obt_tile_SS.lib
export ADDITIONAL_LEFS += $(TOP_TILE_LEF)
export ADDITIONAL_LIBS += $(TOP_TILE_LIB)

# FLOORPLAN
# The die is the L that flow/top/outline.tcl derives from the tile outline. The core follows the die
# (but for one row under the notch), so the outer tiles and the west ports sit on the die edge.
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_TILE_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_TILE_LEF) core)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# ROUTING
# Signals stay on M2 to M7, and M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/bus.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
