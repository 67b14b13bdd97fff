TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME = obt_top
export DESIGN_NICKNAME = obt_top
export PLATFORM = asap7
export WORK_HOME ?= $(TOP_ROOT)/build/flow_top

export SDC_FILE = $(TOP_ROOT)/constraints/obt_top.sdc
# The flow unsets SDC_FILE before the clock tree, and the port budgets must be read again behind it.
export TOP_SDC_FILE = $(SDC_FILE)
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/obt_top.v

# LIBRARIES
# Timing is judged at the slow corner. LVT comes first, RVT serves leakage and SLVT the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The platform list bars the scan flops and allows flops without a scan twin, so it is replaced whole.
# Its *xp* pattern would also bar the delay cells (HB1xp67 to HB4xp67): the other weak cells are barred by
# their first letters instead, so hold repair on the input ports can take one delay cell where it took
# three buffers. Repair put about 3,000 clock inverters (CKINVDCx16 and x20) on the node bus, whose wide
# pins crowded the west arm's pin edge, so they are barred from repair as well; the tree uses BUFx12.
override export DONT_USE_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
    X*xp*_ASAP7* HAxp5_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* CKINVDC*

# TILE VIEWS
export TOP_TILE_LEF ?= $(TOP_ROOT)/build/flow_tile/views/obt_tile.lef
export TOP_TILE_LIB ?= $(TOP_ROOT)/build/flow_tile/views/obt_tile_SS.lib
export TOP_TILE_FAST_LIB ?= $(TOP_ROOT)/build/flow_tile/views/obt_tile_FF.lib
export TOP_TILE_GDS ?= $(TOP_ROOT)/build/flow_tile/final/obt_tile.gds
export ADDITIONAL_LEFS += $(TOP_TILE_LEF)
export ADDITIONAL_GDS += $(TOP_TILE_GDS)
export ADDITIONAL_LIBS += $(TOP_TILE_LIB)

# Setup is repaired at the slow corner and hold at the fast one, each with the tile's own view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB)

# FLOORPLAN
# The die is the L that flow/top/outline.tcl derives from the tile outline. The core follows the die
# (but for one row under the notch), so the outer tiles and the west ports sit on the die edge.
export TOP_TILES ?= 12
export DIE_AREA := $(shell TOP_TILES=$(TOP_TILES) tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_TILE_LEF) die)
export CORE_AREA := $(shell TOP_TILES=$(TOP_TILES) tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_TILE_LEF) core)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/tiles.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/tile/scan_swap.tcl

# ROUTING
# Signals stay on M2 to M7, and M8 and M9 carry only the supply.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/bus.tcl
# The column wires of the tiles' heavy inputs (cfg_miss, scan_en) keep off M2 and M3, whose resistance
# set their slew at the far tiles; the router's own command for it is in the hook.
export HEAVY_NET_LAYERS = M4-M7
export HEAVY_NET_HOOK = $(TOP_ROOT)/tools/heavy_nets.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export OR_SEED = 1

# SCAN
# Chains 2k and 2k+1 take SCAN_TILE_FLOPS top flops each and then tile k's chains 0 and 1, of SCAN_TILE_CHAIN
# flops. The other chains share the rest of the top's flops. A small share keeps the longest chain
# close to the tile's own.
export SCAN_TILE_FLOPS = 64
export SCAN_TILE_CHAIN = 4046 4047
export SCAN_STRIP_WIDTH = 6.48
# A leaf bin of 8.64 um gave one scan-enable buffer about 100 flops of a dispatch copy and a slew of
# 359 ps at their SE pins, so the bins are halved.
export SCAN_LEAF_BIN = 4.32
export TOP_SCAN_CHAINS ?= $(WORK_HOME)/scan_chains.tsv

# CLOCK TREE
# The tree starts at clk on the notch's inner corner. The tiles' clock pins are balanced against their
# insertion delay, which the tree builder reads from the tile view's clock tree path arcs.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Delay cells behind each scan_in buffer, sized from sign-off's shift hold in the plan
export SCAN_IN_DELAY_CELL = HB4xp67_ASAP7_75t_R
export SCAN_IN_DELAY_CELLS = 2
# Hold on the input ports is repaired against a budget this many ps earlier than the top's mean clock
# arrival, which covers the block's own mean with the tiles' registers in it (flow/top/port_hold.tcl).
export PORT_HOLD_TCL = $(TOP_FLOW_DIR)/port_hold.tcl
export PORT_HOLD_MARGIN = 30

# GLOBAL ROUTE
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/tile_routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_report.tcl
# A congested route is kept, to be read, and the detailed route is not started from it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# DETAILED ROUTE
# The last misses are repaired on the routed layout by an ECO step, which routes the changed nets again.
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/tools/top_eco.tcl
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 10
# Rounds of slew check and repair at most, each routing the changed nets again. The dont_touch bus and
# column wires whose slew is over ECO_SLEW_OPEN ps (6% under the 320 ps limit, for the spread between
# extractions) are let go for the repair.
export ECO_SLEW_ROUNDS = 3
export ECO_SLEW_OPEN = 300

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
