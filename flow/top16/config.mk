TOP16_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# The sixteen-tile block runs the scripts and constraints of the twelve-tile one, which read the tile
# count, with the settings below in place of its own.
export TOP_TILES = 16
export WORK_HOME ?= $(abspath $(TOP16_FLOW_DIR)/../..)/build/flow_top16
include $(TOP16_FLOW_DIR)/../top/config.mk

export DESIGN_NAME = obt_top16
export DESIGN_NICKNAME = obt_top16
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/obt_top16.v

# SCAN
# Every chain passes a tile, so each takes an equal share of the top's flops before its tile chain.
export SCAN_TILE_FLOPS = share

# PLACEMENT
# The skid registers of both node ports stand in a band of this width from the notch's inner corner
# along its south edge, over the second copy's band. At 60 um the drops to that copy overflowed the
# vertical layers at the band's west end by about 3,600 tracks. At 100 um the node1 pins' run to the
# band reached about 430 um, and after global routing it missed by up to 110 ps at SS, where repair had
# put delay cells for hold. At 230 um the run is about 220 um at most.
export TOP_SKID_WIDTH = 230
# The third south copy lies at the spine's north edge, where the trunk to it runs beside the node1 wires.
export TOP_NORTH_COPIES = 2

# CLOCK TREE
# The skid registers' gated branches span the 230 um band. Leaves of up to 35 sinks spread along it took
# 130 ps at FF on their wire alone, which put those registers 183 ps behind the reference register at FF and
# 78 ps at SS, so the node1 inputs missed hold at FF by 57 ps. The sink clusters are held to 25 um.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -max_skew 40 -sink_clustering_max_diameter 25
# The input ports' own buffers are real buffers, not delay cells.
export PORT_DELAY_CELLS = swap

# LIBRARIES
# Repair took the delay cells (HB1xp67 to HB4xp67) as buffers on long wires too: on the trunk to the third
# copy one HB1xp67 drove 14 fF in 233 ps at SS, and the path missed by 133 ps after global routing. They are
# barred here, so repair buffers with buffers and hold repair pads with them too.
override DONT_USE_CELLS += HB*_ASAP7*

# GLOBAL ROUTE
export TOP_STRIP_ADJUSTMENT = 0.3

# DETAILED ROUTE
# The router's second to fourth iterations stayed at about 10,400 shorts on M7 (each a track used twice
# along a whole near tile, between far tiles' outputs and bus wires), with the strip cut as well. Ended after
# its first iteration, the router's closing pass took 11,001 violations to 123, and the routed-layout ECO's
# incremental routes to 0.
export DETAILED_ROUTE_END_ITERATION = 1
