VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VIEW_WORK ?= $(VIEW_ROOT)/build/view_check
VIEW_THREADS ?= 4
VIEW_LAYPNR ?= laypnr
VIEW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEW_DIR ?= $(VIEW_ROOT)/build/flow_top/views
VIEW_TILE_OUT ?= $(abspath $(VIEW_ROOT)/build/signoff/obt_tile)
VIEW_TOP_OUT ?= $(abspath $(VIEW_ROOT)/build/signoff/obt_top)
VIEW_TOP_NETLIST ?= $(VIEW_TOP_OUT)/layout/final.v
VIEW_TOP_SPEF ?= $(VIEW_TOP_OUT)/parasitics/CORNER.spef

# SAMPLE
# Ports of every group, the first and last bit of the wide buses. The view is written in func only, so the
# scan inputs are timed flat in shift and have nothing to compare with.
VIEW_INPUTS ?= node0_valid node0_tag[6] node0_data[0] node0_data[575] node1_valid node1_data[288] \
	ray_valid ray_config ray_tag[3] ray_data[255] res0_ready res1_ready rst_n
VIEW_OUTPUTS ?= node0_ready node1_ready ray_ready res0_valid res0_tag[0] res0_hit[7] res0_dist[31] \
	res1_valid res1_order[23] res1_dist[0] scan_out[0] scan_out[31]
VIEW_SHIFT_INPUTS ?= scan_in[0] scan_in[16]

# laypnr writes the clock-to-output arcs without the constraints' derates and the setup and hold arcs with them.
# A chip timer with the same derates puts them on the former as on any cell, so the comparison does too.
VIEW_DELAY_DERATE ?= 0.95 1.05

.PHONY: view-check

# One flat session of the sign-off layout: mode, corner, input ports, output ports.
view_session = mkdir -p $(VIEW_WORK)/$(1)_$(2) && cd $(VIEW_ROOT) && \
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) PLATFORM_DIR=$(VIEW_PLATFORM) \
	FLAT_TOP_NETLIST=$(VIEW_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(VIEW_TOP_SPEF)) \
	FLAT_TILE_NETLIST=$(VIEW_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(VIEW_TILE_OUT)/parasitics/$(2).spef \
	FLAT_REPORT_DIR=$(VIEW_WORK)/$(1)_$(2) FLAT_PATHS=1 VIEW_ARCS_OUT=$(VIEW_WORK)/$(1)_$(2).tsv \
	VIEW_ARCS_INPUTS='$(3)' VIEW_ARCS_OUTPUTS='$(4)' \
	$(VIEW_LAYPNR) -threads $(VIEW_THREADS) -exit -no_splash scripts/flat_port_arcs.tcl > $(VIEW_WORK)/$(1)_$(2).log 2>&1 \
	|| { grep -E "^Error|ERROR" $(VIEW_WORK)/$(1)_$(2).log | tail -5; exit 1; }

view-check:
	rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK)
	$(call view_session,func,SS,$(VIEW_INPUTS),$(VIEW_OUTPUTS))
	$(call view_session,func,FF,$(VIEW_INPUTS),$(VIEW_OUTPUTS))
	$(call view_session,shift,SS,$(VIEW_SHIFT_INPUTS),)
	$(call view_session,shift,FF,$(VIEW_SHIFT_INPUTS),)
	python3 $(VIEW_ROOT)/scripts/view_check.py --flat $(VIEW_WORK) \
		--liberty SS=$(VIEW_DIR)/obt_top_SS.lib --liberty FF=$(VIEW_DIR)/obt_top_FF.lib --delay-derate $(VIEW_DELAY_DERATE) \
		--detail $(VIEW_WORK)/arcs.tsv --out $(VIEW_WORK)/view_check.rst
