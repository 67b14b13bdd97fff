export DESIGN_NAME = obt_tile
export DESIGN_NICKNAME = obt_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Repair after placement sees both ends of the kit: setup at the slow corner, hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform list is replaced as a whole because it bars the scan flops, which the scan swap needs,
# and it allows flops that have no scan twin.
override export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*

# CONSTRAINTS
export SDC_FILE = $(PROJECT_ROOT)/constraints/obt_tile.sdc
# The flow unsets SDC_FILE before the clock tree, and the port budgets must be read again behind it.
export TILE_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/parasitics.tcl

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
# Under the dense slice columns a leaf bin of 8.64 um gave one scan-enable buffer nearly 100 flops and a slew over
# the library's 320 ps limit, so the bins are smaller.
export SCAN_LEAF_BIN = 6.48
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/place_report.tcl

# CLOCK TREE
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_repair.tcl

# REPAIR MARGINS
# The hold margin leaves room for the few picoseconds that flat timing at the top reads worse than the tile alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# THRESHOLD VOLTAGES
# The share is kept below the limit of a quarter, because repair on the global routes adds a few SLVT cells again.
export TILE_SLVT_SHARE = 0.225
export TILE_VT_KEEP_SLACK = 20

# ROUTED-LAYOUT ECO
# Hold at FF ended at +5.2 ps after routing, which leaves nothing for the few picoseconds that flat timing at
# the top reads worse than the tile alone. The ECO pads it to 12 ps. The setup margin lies under the routed slack
# at SS (+7.8 ps), so the ECO spends nothing on setup and its hold cells cannot take setup below 5 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/tile_eco.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 12

# FINISH
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_report.tcl

# RUNS
export NUM_CORES ?= 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
