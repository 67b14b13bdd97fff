VIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# LEVEL
# TOP_DESIGN picks the top, obt_top (build/view_check) or obt_top16 (build/view_check16). The flat sessions
# take obt_top's settings by default; the tile instances of obt_top16 carry the prefix u_top.
TOP_DESIGN ?= obt_top
VIEW_LEVEL := $(patsubst obt_%,%,$(TOP_DESIGN))
ifeq ($(TOP_DESIGN),obt_top16)
VIEW_LEVEL_ENV := FLAT_DESIGN=obt_top16 FLAT_TILES=16 FLAT_TILE_PREFIX=u_top.
endif

VIEW_WORK ?= $(VIEW_ROOT)/build/view_check$(patsubst obt_top%,%,$(TOP_DESIGN))
VIEW_THREADS ?= 4
VIEW_LAYPNR ?= laypnr
VIEW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEW_DIR ?= $(VIEW_ROOT)/build/flow_$(VIEW_LEVEL)/views
VIEW_TILE_OUT ?= $(abspath $(VIEW_ROOT)/build/signoff/obt_tile)
VIEW_TOP_OUT ?= $(abspath $(VIEW_ROOT)/build/signoff/$(TOP_DESIGN))
VIEW_TOP_NETLIST ?= $(VIEW_TOP_OUT)/layout/final.v
VIEW_TOP_SPEF ?= $(VIEW_TOP_OUT)/parasitics/CORNER.spef

# SAMPLE
# Ports of every group, the first and last bit of the wide buses. view-check times the scan inputs flat in
# shift as well, with no view to compare them with; view-check-shift compares every sampled port against
# the shift view.
VIEW_INPUTS ?= node0_valid node0_tag[6] node0_data[0] node0_data[575] node1_valid node1_data[288] \
	ray_valid ray_config ray_tag[3] ray_data[255] res0_ready res1_ready rst_n
VIEW_OUTPUTS ?= node0_ready node1_ready ray_ready res0_valid res0_tag[0] res0_hit[7] res0_dist[31] \
	res1_valid res1_order[23] res1_dist[0] scan_out[0] scan_out[31]
VIEW_SHIFT_INPUTS ?= scan_in[0] scan_in[16]

# laypnr writes the clock-to-output arcs without the constraints' derates and the setup and hold arcs with them.
# A chip timer with the same derates puts them on the former as on any cell, so the comparison does too.
VIEW_DELAY_DERATE ?= 0.95 1.05

.PHONY: view-check view-check-shift view-check16 view-check-shift16 view-inputs

# One flat session of the sign-off layout: mode, corner, input ports, output ports, and the folder when it
# is not VIEW_WORK.
view_session = mkdir -p $(or $(5),$(VIEW_WORK))/$(1)_$(2) && cd $(VIEW_ROOT) && \
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) PLATFORM_DIR=$(VIEW_PLATFORM) \
	FLAT_TOP_NETLIST=$(VIEW_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(VIEW_TOP_SPEF)) \
	FLAT_TILE_NETLIST=$(VIEW_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(VIEW_TILE_OUT)/parasitics/$(2).spef \
	FLAT_REPORT_DIR=$(or $(5),$(VIEW_WORK))/$(1)_$(2) FLAT_PATHS=1 VIEW_ARCS_OUT=$(or $(5),$(VIEW_WORK))/$(1)_$(2).tsv \
	VIEW_ARCS_INPUTS='$(3)' VIEW_ARCS_OUTPUTS='$(4)' $(VIEW_LEVEL_ENV) \
	$(VIEW_LAYPNR) -threads $(VIEW_THREADS) -exit -no_splash scripts/flat_port_arcs.tcl > $(or $(5),$(VIEW_WORK))/$(1)_$(2).log 2>&1 \
	|| { grep -E "^Error|ERROR" $(or $(5),$(VIEW_WORK))/$(1)_$(2).log | tail -5; exit 1; }

# INPUTS
# The views of the mode (VIEW_NAME is TOP_DESIGN or TOP_DESIGN_shift) and the signed-off layout of both levels
VIEW_NAME ?= $(TOP_DESIGN)
view-inputs:
	@for file in $(VIEW_DIR)/$(VIEW_NAME)_SS.lib $(VIEW_DIR)/$(VIEW_NAME)_FF.lib $(VIEW_TOP_NETLIST) \
		$(subst CORNER,SS,$(VIEW_TOP_SPEF)) $(subst CORNER,FF,$(VIEW_TOP_SPEF)) $(VIEW_TILE_OUT)/layout/final.v; do \
		test -f $$file || { echo "view-check: missing $$file"; exit 1; }; \
	done

view-check: view-inputs
	rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK)
	$(call view_session,func,SS,$(VIEW_INPUTS),$(VIEW_OUTPUTS))
	$(call view_session,func,FF,$(VIEW_INPUTS),$(VIEW_OUTPUTS))
	$(call view_session,shift,SS,$(VIEW_SHIFT_INPUTS),)
	$(call view_session,shift,FF,$(VIEW_SHIFT_INPUTS),)
	python3 $(VIEW_ROOT)/scripts/view_check.py --flat $(VIEW_WORK) \
		--liberty SS=$(VIEW_DIR)/$(TOP_DESIGN)_SS.lib --liberty FF=$(VIEW_DIR)/$(TOP_DESIGN)_FF.lib --delay-derate $(VIEW_DELAY_DERATE) \
		--detail $(VIEW_WORK)/arcs.tsv --out $(VIEW_WORK)/view_check.rst

# SHIFT VIEW
# The shift view against flat timing in shift, in a folder of its own so that view-check's results stay.
VIEW_SHIFT_WORK = $(VIEW_WORK)/shift

view-check-shift:
	$(MAKE) --no-print-directory view-inputs VIEW_NAME=$(TOP_DESIGN)_shift
	rm -rf $(VIEW_SHIFT_WORK) && mkdir -p $(VIEW_SHIFT_WORK)
	$(call view_session,shift,SS,$(VIEW_INPUTS) $(VIEW_SHIFT_INPUTS),$(VIEW_OUTPUTS),$(VIEW_SHIFT_WORK))
	$(call view_session,shift,FF,$(VIEW_INPUTS) $(VIEW_SHIFT_INPUTS),$(VIEW_OUTPUTS),$(VIEW_SHIFT_WORK))
	python3 $(VIEW_ROOT)/scripts/view_check.py --mode shift --flat $(VIEW_SHIFT_WORK) \
		--liberty SS=$(VIEW_DIR)/$(TOP_DESIGN)_shift_SS.lib --liberty FF=$(VIEW_DIR)/$(TOP_DESIGN)_shift_FF.lib \
		--delay-derate $(VIEW_DELAY_DERATE) --detail $(VIEW_SHIFT_WORK)/arcs.tsv --out $(VIEW_SHIFT_WORK)/view_check.rst

# SIXTEEN TILES
view-check16 view-check-shift16:
	$(MAKE) --no-print-directory $(patsubst %16,%,$@) TOP_DESIGN=obt_top16
