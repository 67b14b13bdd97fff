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
# The skid registers of both node ports stand in a band of this width under the notch's inner corner,
# over the second copy's band, whose inputs drop straight down from it. At 60 um the drops overflowed
# the vertical layers at the band's west end by about 3,600 tracks.
export TOP_SKID_WIDTH = 100
# The third south copy lies at the spine's north edge, where the trunk to it runs beside the node1 wires.
export TOP_NORTH_COPIES = 2
