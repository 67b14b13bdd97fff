PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_THREADS ?= 4
TILE_ROUTE_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# SOURCES
TOP_ONLY_UNITS := obt_top obt_config obt_dispatch obt_merge_node obt_node_intake obt_ray_port obt_reset \
                  obt_responder obt_result_merge obt_skid2
TILE_RTL ?= rtl/obt_pkg.sv $(filter-out rtl/obt_pkg.sv $(TOP_ONLY_UNITS:%=rtl/%.sv), \
    $(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/obt_*.sv))))
TILE_SDC := constraints/obt_tile.sdc
TILE_FLOW := flow/tile
TILE_HOOKS := $(filter-out %/image.tcl %/views.tcl,$(sort $(wildcard $(PROJECT_ROOT)/$(TILE_FLOW)/*.tcl))) \
    $(PROJECT_ROOT)/tools/tile_eco.tcl

# OUTPUTS
TILE_BUILD := $(PROJECT_ROOT)/build/flow_tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/obt_tile/base
TILE_REPORTS := $(TILE_ORFS)/reports/asap7/obt_tile/base
TILE_LOGS := $(TILE_ORFS)/logs/asap7/obt_tile/base
TILE_FINAL := $(TILE_BUILD)/final
TILE_VIEWS := $(TILE_BUILD)/views

.PHONY: tile-synth tile-place tile-route tile-final tile-views tile-final-checks tile-image tile-routed-image tile-checks tile-equivalence \
    tile-equivalence-placed tile-equivalence-placed-swapped tile-equivalence-placed-broken tile-rtl-list FORCE
FORCE:

# CONTENT STAMPS
# A stamp is rewritten only when the tools or the text of its inputs change, so a stage is redone on a change of
# content, never of dates alone.
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(PROJECT_ROOT) && { $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(TILE_BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(GATESYN) --version,$(TILE_RTL) tools/synth_tile.tcl $(TILE_SDC))

$(TILE_BUILD)/place.stamp: $(TILE_SYNTH)/obt_tile.v FORCE
	$(call content_stamp,$(LAYPNR) -version,$(TILE_SYNTH)/obt_tile.v $(TILE_SDC) $(TILE_FLOW)/config.mk $(TILE_HOOKS))

# SYNTHESIS
tile-synth: $(TILE_SYNTH)/obt_tile.v

$(TILE_SYNTH)/obt_tile.v: $(TILE_BUILD)/synth.stamp
	rm -rf $(TILE_SYNTH).new && mkdir -p $(TILE_SYNTH).new
	cd $(PROJECT_ROOT) && SIGNOFF_MODE=func TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(TILE_THREADS) \
	    $(GATESYN) tools/synth_tile.tcl $(TILE_SYNTH).new $(TILE_RTL) > $(TILE_SYNTH).new/synth.log 2>&1 \
	    || { tail -20 $(TILE_SYNTH).new/synth.log; exit 1; }
	rm -rf $(TILE_SYNTH) && mv $(TILE_SYNTH).new $(TILE_SYNTH)
	grep -E "FLOW-040|PROOF-001" $(TILE_SYNTH)/synth.log

# LAYOUT THROUGH PLACEMENT
ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_ORFS) \
    OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(TILE_SYNTH)/obt_tile.v NUM_CORES=$(TILE_THREADS) SIGNOFF_MODE=func

tile-place: $(TILE_BUILD)/obt_tile.place.def

$(TILE_BUILD)/obt_tile.place.def: $(TILE_BUILD)/place.stamp
	rm -rf $(TILE_ORFS)
	$(ORFS_TILE) $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc
	for stage in 2_1_floorplan 2_3_floorplan_tapcell 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place; do \
	    LAYOUT_ODB=$(TILE_RESULTS)/$$stage.odb LAYOUT_DEF=$(TILE_RESULTS)/$$stage.def \
	        $(LAYPNR) -exit -no_init -threads 1 $(PROJECT_ROOT)/tools/odb_to_def.tcl > $(TILE_ORFS)/def_$$stage.log 2>&1 || exit 1; \
	done
	cp $(TILE_RESULTS)/slice_sites.tsv $(TILE_BUILD)/obt_tile.slice_sites.tsv
	cp $(TILE_RESULTS)/obt_tile.abstract.lef $(TILE_BUILD)/obt_tile.lef
	cp $(TILE_REPORTS)/place_timing.rpt $(TILE_BUILD)/obt_tile.place_timing.rpt
	cp $(TILE_RESULTS)/3_place.def $@

# LAYOUT FROM THE CLOCK TREE TO GDS
# The placed stage is marked old, so that the flow starts at the tree and never redoes placement on a date alone.
# The later stages are cleared first, so each run from a new placement redoes all of them.
TILE_ROUTE_STAGES := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell

tile-route: $(TILE_BUILD)/obt_tile.route.def

$(TILE_BUILD)/obt_tile.route.def: $(TILE_BUILD)/obt_tile.place.def
	rm -f $(TILE_RESULTS)/[456]_* $(TILE_RESULTS)/route.guide $(TILE_LOGS)/[456]_* $(TILE_REPORTS)/[456]_*
	$(ORFS_TILE) NUM_CORES=$(TILE_ROUTE_THREADS) -o $(TILE_RESULTS)/3_place.odb \
	    $(TILE_RESULTS)/3_place.sdc $(TILE_RESULTS)/6_final.gds > $(TILE_ORFS)/route.log 2>&1 || { tail -30 $(TILE_ORFS)/route.log; exit 1; }
	for stage in $(TILE_ROUTE_STAGES); do \
	    LAYOUT_ODB=$(TILE_RESULTS)/$$stage.odb LAYOUT_DEF=$(TILE_RESULTS)/$$stage.def \
	        $(LAYPNR) -exit -no_init -threads 1 $(PROJECT_ROOT)/tools/odb_to_def.tcl > $(TILE_ORFS)/def_$$stage.log 2>&1 || exit 1; \
	done
	grep -h "CTS-0901\|LPN-0001\] clock_tree" $(TILE_LOGS)/4_1_cts.log > $(TILE_BUILD)/obt_tile.route_summary.txt
	grep -h "Total wirelength\|Number of violations\|total drv\|Elapsed" $(TILE_LOGS)/5_*.log $(TILE_LOGS)/6_*.log \
	    >> $(TILE_BUILD)/obt_tile.route_summary.txt
	cp $(TILE_REPORTS)/cts_clock.rpt $(TILE_BUILD)/obt_tile.cts_clock.rpt
	cp $(TILE_REPORTS)/eco.rpt $(TILE_BUILD)/obt_tile.eco.rpt
	cp $(TILE_REPORTS)/final_timing.rpt $(TILE_BUILD)/obt_tile.final_timing.rpt
	cp $(TILE_RESULTS)/6_final.def $@

# FINAL LAYOUT
tile-final: $(TILE_FINAL)/obt_tile.def

$(TILE_FINAL)/obt_tile.def: $(TILE_BUILD)/obt_tile.route.def
	rm -rf $(TILE_FINAL) && mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/obt_tile.gds
	python3 $(PROJECT_ROOT)/scripts/gds_stamp.py $(TILE_FINAL)/obt_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/obt_tile.v
	cp $(TILE_RESULTS)/6_final.def $@

# The slice report is kept beside the final DEF for the hand-off only when it passes.
tile-final-checks: $(TILE_FINAL)/obt_tile.def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $< --config $(PROJECT_ROOT)/$(TILE_FLOW)/config.mk \
	    --sites $(TILE_BUILD)/obt_tile.slice_sites.tsv
	rm -f $(TILE_FINAL)/obt_tile.slices.rpt
	python3 $(PROJECT_ROOT)/scripts/slice_report.py --def $< --sites $(TILE_BUILD)/obt_tile.slice_sites.tsv \
	    > $(TILE_FINAL)/obt_tile.slices.rpt.new; status=$$?; cat $(TILE_FINAL)/obt_tile.slices.rpt.new; \
	    [ $$status -eq 0 ] && mv $(TILE_FINAL)/obt_tile.slices.rpt.new $(TILE_FINAL)/obt_tile.slices.rpt

# VIEWS FOR THE TOP
# Each corner is written in a session of its own: with several corners loaded, the fast model takes the slow
# clock-to-output. The abstract is written in the first one.
tile-views: $(TILE_VIEWS)/obt_tile.lef

$(TILE_BUILD)/views.stamp: $(TILE_FINAL)/obt_tile.def FORCE
	$(call content_stamp,$(LAYPNR) -version,$(TILE_FINAL)/obt_tile.def $(TILE_SDC) $(TILE_FLOW)/views.tcl)

$(TILE_VIEWS)/obt_tile.lef: $(TILE_BUILD)/views.stamp
	rm -rf $(TILE_VIEWS).new && mkdir -p $(TILE_VIEWS).new
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DESIGN=obt_tile VIEW_DIR=$(TILE_VIEWS).new PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
	    VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=$(PROJECT_ROOT)/$(TILE_SDC) \
	        $(LAYPNR) -exit -no_init -threads $(TILE_THREADS) $(PROJECT_ROOT)/$(TILE_FLOW)/views.tcl \
	        > $(TILE_VIEWS).new/views_$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS).new/views_$$corner.log; exit 1; }; \
	done
	rm -rf $(TILE_VIEWS) && mv $(TILE_VIEWS).new $(TILE_VIEWS)

# PICTURE
tile-image: $(TILE_BUILD)/obt_tile.place.png

$(TILE_BUILD)/obt_tile.place.png: $(TILE_BUILD)/obt_tile.place.def
	cd $(TILE_BUILD) && QT_QPA_PLATFORM=offscreen TILE_DEF=$< TILE_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/$(TILE_FLOW)/image.tcl > $(TILE_BUILD)/image.log 2>&1

# The routed tile, from the final DEF
tile-routed-image: $(TILE_BUILD)/obt_tile.routed.png

$(TILE_BUILD)/obt_tile.routed.png: $(TILE_FINAL)/obt_tile.def
	cd $(TILE_BUILD) && QT_QPA_PLATFORM=offscreen TILE_DEF=$< TILE_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/$(TILE_FLOW)/image.tcl > $(TILE_BUILD)/image_routed.log 2>&1

# FLOORPLAN AND SLICE CHECKS
tile-checks: $(TILE_BUILD)/obt_tile.place.def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $< --floorplan-def $(TILE_RESULTS)/2_floorplan.def \
	    --config $(PROJECT_ROOT)/$(TILE_FLOW)/config.mk --sites $(TILE_BUILD)/obt_tile.slice_sites.tsv
	python3 $(PROJECT_ROOT)/scripts/slice_report.py --def $< --sites $(TILE_BUILD)/obt_tile.slice_sites.tsv

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below. The reference reads its six-entry arrays with a 3-bit slot, which gives x for slots
# 6 and 7 that the tile never sees, so an x of the reference may stand for any value (golden_x: dont_care).
TILE_EQ := $(realpath $(PROJECT_ROOT)/build)/flow_tile/equivalence
TILE_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# $(1) job folder, $(2) netlist, $(3) further reference options, $(4) hint folder, $(5) commands that print further job lines
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	cd $(PROJECT_ROOT) && $(GATESYN) ref --top obt_tile $(addprefix --lib ,$(TILE_LIBS)) $(3) -o $(1)/in/ref.v \
	    --findings $(1)/in/findings.txt $(TILE_RTL) > $(1)/ref.log 2>&1
	cp $(2) $(1)/in/net.v
	$(if $(4),cp -r $(4) $(1)/in/stages)
	for lib in $(TILE_LIBS); do case $$lib in *.gz) gunzip -c $$lib > $(1)/in/$$(basename $$lib .gz);; *) cp $$lib $(1)/in/;; esac; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'obt_tile'"; \
	  echo "verilog_design2_top: 'obt_tile'"; \
	  echo "liberty_files: [$$(cd $(1) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(4),echo "hints: ['in/stages']";) \
	  $(5) \
	  echo "threads: $(TILE_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep Verdict eqcheck.log; exit $$status
endef

tile-equivalence: $(TILE_SYNTH)/obt_tile.v
	$(call equivalence_job,$(TILE_EQ)/synth,$(TILE_SYNTH)/obt_tile.v,,$(TILE_SYNTH)/stages)

# The placed netlist has its scan chains, so the scan outputs come off both sides and scan_en is held low. Repair
# has moved it away from the synthesis stages, so the checker pairs the registers from a held reset instead.
EQ_RESET_LINES := echo "reset: {rst_n: 0}"; echo "reset_cycles: 4";
tile-equivalence-placed: $(TILE_BUILD)/obt_tile.place.def
	mkdir -p $(TILE_EQ)
	LAYOUT_ODB=$(TILE_RESULTS)/3_place.odb LAYOUT_NETLIST=$(TILE_EQ)/obt_tile.place.v \
	    $(LAYPNR) -exit -no_init -threads 1 $(PROJECT_ROOT)/tools/lec_netlist.tcl > $(TILE_EQ)/netlist.log 2>&1
	$(call equivalence_job,$(TILE_EQ)/place,$(TILE_EQ)/obt_tile.place.v,--remove-port scan_out,$(TILE_SYNTH)/stages,$(EQ_RESET_LINES))

# Two flops of the placed netlist with their D inputs swapped, as a placement step that rewired them would leave
# them, must be found unequal.
EQ_SWAPPED := $(TILE_EQ)/place_swapped
tile-equivalence-placed-swapped:
	python3 $(PROJECT_ROOT)/scripts/swap_flop_inputs.py --netlist $(TILE_EQ)/obt_tile.place.v \
	    --out $(TILE_EQ)/obt_tile.place_swapped.v --first 'child_box_q[0]$$_DFF_P_' --second 'child_box_q[11]$$_DFF_P_'
	$(call equivalence_job,$(EQ_SWAPPED),$(TILE_EQ)/obt_tile.place_swapped.v,--remove-port scan_out,$(TILE_SYNTH)/stages,$(EQ_RESET_LINES))

tile-equivalence-placed-broken: tile-equivalence-placed
	! $(MAKE) --no-print-directory tile-equivalence-placed-swapped
	grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_SWAPPED)/eqcheck.log

tile-rtl-list:
	@echo $(TILE_RTL)
