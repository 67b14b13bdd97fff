export DESIGN_NAME = obt_tile
export DESIGN_NICKNAME = obt_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The platform list is replaced as a whole because it bars the scan flops, which the scan swap needs,
# and it allows flops that have no scan twin.
override export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/obt_tile.sdc

# FLOORPLAN
# These are the inputs of outline.tcl, which sizes the tile from the netlist.
export TILE_WIDTH = 104
export TILE_MARGIN = 1.08
export TILE_UTILIZATION = 0.60
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(TILE_FLOW_DIR)/slices.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# SLICES
export SLICE_ROW_FRACTION = 0.40
export SLICE_COLUMN_GAP = 1.08

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export SCAN_STRIP_WIDTH = 6.48
export SCAN_LEAF_BIN = 8.64
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/place_report.tcl

# RUNS
export NUM_CORES ?= 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
