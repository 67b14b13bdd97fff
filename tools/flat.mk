FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# LEVEL
# TOP_DESIGN picks the top, obt_top (build/flat) or obt_top16 (build/flat16). The sessions take obt_top's
# settings by default; obt_top16 wraps it, so its tile instances carry the prefix u_top.
TOP_DESIGN ?= obt_top
FLAT_LEVEL := $(patsubst obt_%,%,$(TOP_DESIGN))
FLAT_WORK ?= $(FLAT_ROOT)/build/flat$(patsubst obt_top%,%,$(TOP_DESIGN))
ifeq ($(TOP_DESIGN),obt_top16)
FLAT_LEVEL_ENV := FLAT_DESIGN=obt_top16 FLAT_TILES=16 FLAT_TILE_PREFIX=u_top.
FLAT_REPORT_LEVEL := --design obt_top16 --tiles 16 --tile-prefix u_top.
FLAT_WRONG_TILES := 12
FLAT_SPEF_MISSING := build/flat16/broken/tile7_SS.spef
FLAT_SPEF_MISSING_MAP := tests/cases/flat16_tile_spef_missing.tsv
else
FLAT_WRONG_TILES := 16
FLAT_SPEF_MISSING := build/flat/broken/tile7_SS.spef
FLAT_SPEF_MISSING_MAP := tests/cases/flat_tile_spef_missing.tsv
endif
FLAT_THREADS ?= 2
FLAT_LAYPNR ?= laypnr
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_COMMA := ,

TILE_SIGNOFF_OUT ?= $(FLAT_ROOT)/build/signoff/obt_tile
TOP_SIGNOFF_OUT ?= $(FLAT_ROOT)/build/signoff/$(TOP_DESIGN)
FLAT_TILE_OUT = $(abspath $(TILE_SIGNOFF_OUT))
FLAT_TOP_OUT = $(if $(TOP_SIGNOFF_OUT),$(abspath $(TOP_SIGNOFF_OUT)))
FLAT_TOP_RESULTS ?= $(FLAT_ROOT)/build/flow_$(FLAT_LEVEL)/results/asap7/$(TOP_DESIGN)/base

.PHONY: flat-timing flat-timing-dev flat-dev-inputs flat-timing-layout flat-timing-broken \
	flat-timing16 flat-timing-dev16 flat-timing-layout16 flat-timing-broken16

# ONE SESSION
# A session runs in the project root, where the SDC is read as the sign-off reads it. The shell variables mode and
# corner pick the session, and the arguments are the run folder, the top netlist, the top SPEF and further settings.
flat_session = mkdir -p $(1)/$${mode}_$${corner} && cd $(FLAT_ROOT) && \
	SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner PLATFORM_DIR=$(FLAT_PLATFORM) \
	FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(3) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/$${corner}.spef \
	FLAT_REPORT_DIR=$(1)/$${mode}_$${corner} $(FLAT_LEVEL_ENV) $(4) \
	$(FLAT_LAYPNR) -threads $(FLAT_THREADS) -exit -no_splash flow/flat/flat_timing.tcl > $(1)/$${mode}_$${corner}.log 2>&1

flat_all_sessions = for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	echo "flat timing $$mode $$corner"; \
	$(call flat_session,$(1),$(2),$(3),$(4)) || { grep -E "^Error|ERROR" $(1)/$${mode}_$${corner}.log | tail -5; exit 1; }; \
	done; done

# SIGNED-OFF LAYOUT
# Both levels come from their sign-off folders: layout/final.v and parasitics/CORNER.spef of each.
flat-timing:
	@test -n "$(FLAT_TOP_OUT)" || { echo "flat-timing: TOP_SIGNOFF_OUT must name the top's sign-off folder"; exit 1; }
	@for file in report.json layout/final.v parasitics/SS.spef parasitics/FF.spef; do \
		test -f $(FLAT_TOP_OUT)/$$file || { echo "flat-timing: $(FLAT_TOP_OUT)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(FLAT_WORK)/final && mkdir -p $(FLAT_WORK)/final
	$(call flat_all_sessions,$(FLAT_WORK)/final,$(FLAT_TOP_OUT)/layout/final.v,$(FLAT_TOP_OUT)/parasitics/$${corner}.spef,)
	python3 $(FLAT_ROOT)/scripts/flat_report.py --logs $(FLAT_WORK)/final --reference $(FLAT_TOP_OUT) --final \
		$(FLAT_REPORT_LEVEL) --out $(FLAT_WORK)/final/flat_timing.rst
	cat $(FLAT_WORK)/final/flat_timing.rst

# DEVELOPMENT RUN
# The top's netlist is written from its latest layout stage and its wires are estimated from the global
# routes, one estimate for both corners. flat-timing refuses these logs. The placed and clock tree stages have
# no global routes, so their wires are estimated from the placement instead.
FLAT_TOP_ODB ?= $(lastword $(sort $(wildcard $(FLAT_TOP_RESULTS)/[3-6]_*.odb)))
FLAT_DEV := $(FLAT_WORK)/dev

flat-dev-inputs:
	@test -f "$(FLAT_TOP_ODB)" || { echo "flat-dev-inputs: no layout stage of the top in $(FLAT_TOP_RESULTS)"; exit 1; }
	rm -rf $(FLAT_DEV) && mkdir -p $(FLAT_DEV)
	cp $(FLAT_TOP_ODB) $(FLAT_DEV)/$(TOP_DESIGN).odb
	echo $(FLAT_TOP_ODB) > $(FLAT_DEV)/source.txt
	PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_TILE_LIB=$(FLAT_ROOT)/build/flow_tile/views/obt_tile_SS.lib \
		FLAT_TOP_ODB=$(FLAT_DEV)/$(TOP_DESIGN).odb FLAT_DEV_DIR=$(FLAT_DEV) \
		$(if $(filter 3_% 4_%,$(notdir $(FLAT_TOP_ODB))),FLAT_ESTIMATE=placement) \
		$(FLAT_LAYPNR) -threads $(FLAT_THREADS) -exit -no_splash $(FLAT_ROOT)/flow/flat/estimate_top.tcl \
		> $(FLAT_DEV)/estimate.log 2>&1 || { tail -5 $(FLAT_DEV)/estimate.log; exit 1; }

$(FLAT_DEV)/$(TOP_DESIGN).v:
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/tools/flat.mk flat-dev-inputs

flat-timing-dev: flat-dev-inputs
	$(call flat_all_sessions,$(FLAT_DEV),$(FLAT_DEV)/$(TOP_DESIGN).v,$(FLAT_DEV)/$(TOP_DESIGN).estimated.spef,FLAT_TOP_WIRES=estimated)
	python3 $(FLAT_ROOT)/scripts/flat_report.py --logs $(FLAT_DEV) \
		$(if $(FLAT_TOP_OUT),--reference $(FLAT_TOP_OUT)) $(FLAT_REPORT_LEVEL) --out $(FLAT_DEV)/flat_timing.rst
	cat $(FLAT_DEV)/flat_timing.rst

# ROUTED TOP BEFORE SIGN-OFF
# The layout flow's own netlist and extracted SPEF of the routed top, copied first because the flow may write
# them again. The figures come close to the sign-off ones, but flat-timing still wants the sign-off folder.
FLAT_TOP_FINAL ?= $(FLAT_ROOT)/build/flow_$(FLAT_LEVEL)/final
FLAT_LAYOUT := $(FLAT_WORK)/layout

flat-timing-layout:
	@test -f $(FLAT_TOP_FINAL)/$(TOP_DESIGN).spef || { echo "flat-timing-layout: no $(FLAT_TOP_FINAL)/$(TOP_DESIGN).spef"; exit 1; }
	rm -rf $(FLAT_LAYOUT) && mkdir -p $(FLAT_LAYOUT)
	cp $(FLAT_TOP_FINAL)/$(TOP_DESIGN).v $(FLAT_TOP_FINAL)/$(TOP_DESIGN).spef $(FLAT_LAYOUT)/
	$(call flat_all_sessions,$(FLAT_LAYOUT),$(FLAT_LAYOUT)/$(TOP_DESIGN).v,$(FLAT_LAYOUT)/$(TOP_DESIGN).spef,)
	python3 $(FLAT_ROOT)/scripts/flat_report.py --logs $(FLAT_LAYOUT) \
		$(if $(FLAT_TOP_OUT),--reference $(FLAT_TOP_OUT)) $(FLAT_REPORT_LEVEL) --out $(FLAT_LAYOUT)/flat_timing.rst
	cat $(FLAT_LAYOUT)/flat_timing.rst

# BAD INPUTS
# Each case must fail, and with its own message, so that a failure for another reason is not taken for it.
# The sessions use the signed-off top when TOP_SIGNOFF_OUT is given, else the development inputs. For
# obt_top16 the twelve-tile logs must also fail the report's tile count.
FLAT_BAD := $(FLAT_WORK)/broken
FLAT_BAD_NETLIST = $(if $(FLAT_TOP_OUT),$(FLAT_TOP_OUT)/layout/final.v,$(FLAT_DEV)/$(TOP_DESIGN).v)
FLAT_BAD_SPEF = $(if $(FLAT_TOP_OUT),$(FLAT_TOP_OUT)/parasitics/SS.spef,$(FLAT_DEV)/$(TOP_DESIGN).estimated.spef)
FLAT_BAD_WIRES = $(if $(FLAT_TOP_OUT),extracted,estimated)

# The arguments are the case name, the expected message and the command. The message is looked for in the
# command's output and in the session logs that it wrote.
flat_expect_failure = if ( $(3) ) > $(FLAT_BAD)/$(1).log 2>&1; then \
		echo "$(1): passed on a bad input"; exit 1; \
	elif ! cat $(FLAT_BAD)/$(1).log $(FLAT_BAD)/$(1)/*.log 2>/dev/null | grep -qF "$(2)"; then \
		echo "$(1): failed, but not with '$(2)'"; tail -5 $(FLAT_BAD)/$(1).log; exit 1; \
	else echo "$(1): failed as expected"; fi

FLAT_CASES := $(FLAT_ROOT)/tests/cases
flat_report_case = $(call flat_expect_failure,$(1),$(2),python3 $(FLAT_ROOT)/scripts/flat_report.py --out $(FLAT_BAD)/$(1).rst $(3))

flat_bad_session = mode=func; corner=SS; $(call flat_session,$(FLAT_BAD)/$(1),$(2),$(3),FLAT_TOP_WIRES=$(FLAT_BAD_WIRES) $(4))

flat-timing-broken: $(if $(FLAT_TOP_OUT),,$(FLAT_DEV)/$(TOP_DESIGN).v)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)

	@# sessions on bad inputs
	@$(call flat_expect_failure,tile_spef_missing,missing file $(FLAT_SPEF_MISSING),\
		$(call flat_bad_session,tile_spef_missing,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),\
		FLAT_TILE_SPEF_MAP=$(FLAT_SPEF_MISSING_MAP)))
	@$(call flat_expect_failure,tile_spef_map,is not 'instance file',\
		$(call flat_bad_session,tile_spef_map,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),\
		FLAT_TILE_SPEF_MAP=tests/cases/flat_tile_spef_map_bad.tsv))
	@$(call flat_expect_failure,top_spef_clock_only,partially annotated drivers$(FLAT_COMMA) more than,\
		$(call flat_bad_session,top_spef_clock_only,$(FLAT_BAD_NETLIST),tests/cases/flat_top_clock_only.spef,))
	@$(call flat_expect_failure,tile_unlinked,has unlinked instances,\
		$(call flat_bad_session,tile_unlinked,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),\
		FLAT_TILE_NETLIST=tests/cases/flat_tile_renamed.v))
	@$(call flat_expect_failure,tile_count,instances of obt_tile$(FLAT_COMMA) expected $(FLAT_WRONG_TILES),\
		$(call flat_bad_session,tile_count,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),FLAT_TILES=$(FLAT_WRONG_TILES)))

	@# session settings
	@$(call flat_expect_failure,setting_unset,FLAT_TILE_NETLIST is not set,\
		$(call flat_bad_session,setting_unset,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),FLAT_TILE_NETLIST=))
	@$(call flat_expect_failure,setting_mode,unknown mode scan,\
		$(call flat_bad_session,setting_mode,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),SIGNOFF_MODE=scan))
	@$(call flat_expect_failure,setting_corner,unknown corner TT,\
		$(call flat_bad_session,setting_corner,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),FLAT_CORNER=TT))
	@$(call flat_expect_failure,setting_wires,FLAT_TOP_WIRES is guessed,\
		$(call flat_bad_session,setting_wires,$(FLAT_BAD_NETLIST),$(FLAT_BAD_SPEF),FLAT_TOP_WIRES=guessed))
	@$(call flat_expect_failure,no_top_signoff,TOP_SIGNOFF_OUT must name,\
		$(MAKE) --no-print-directory -f $(FLAT_ROOT)/tools/flat.mk flat-timing TOP_SIGNOFF_OUT=)

	@# report on bad logs and references
	@$(call flat_report_case,report_log,missing log,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_section,no section 'paths hold crossing',--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_twice,section 'sdc' given twice,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_line,unparsed line,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_session,is not the session,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_tiles,11 tile SPEFs for 12 tiles,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_paths,2 path lines for 3,--logs $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_estimated,wires estimated,\
		--logs $(FLAT_CASES)/flat_logs_estimated --final --reference $(FLAT_CASES)/flat_reference_bad)
	@$(call flat_report_case,report_json,No such file,\
		--logs $(FLAT_CASES)/flat_logs_estimated --reference $(FLAT_CASES)/flat_logs_bad)
	@$(call flat_report_case,report_figure,no figure setup_slack_func_SS_ns,\
		--logs $(FLAT_CASES)/flat_logs_estimated --reference $(FLAT_CASES)/flat_reference_bad)
	@$(call flat_report_case,report_table,timing/func/SS/sta.tsv: missing,\
		--logs $(FLAT_CASES)/flat_logs_estimated --reference $(FLAT_CASES)/flat_reference_bad)
	@$(call flat_report_case,report_slack_line,unparsed slack line,\
		--logs $(FLAT_CASES)/flat_logs_estimated --reference $(FLAT_CASES)/flat_reference_bad)
	@$(call flat_report_case,report_slacks,no hold slacks,\
		--logs $(FLAT_CASES)/flat_logs_estimated --reference $(FLAT_CASES)/flat_reference_bad)
	$(if $(FLAT_REPORT_LEVEL),@$(call flat_report_case,report_level,12 tiles$(FLAT_COMMA) not 16,\
		--logs $(FLAT_CASES)/flat_logs_estimated $(FLAT_REPORT_LEVEL)))

# THE FLOW'S LAST TIMING AGAINST SIGN-OFF
# Each level's final layout with the parasitics of its final extraction, one mode and corner a session, as sign-off
# times it, and the figures compared with the level's sign-off run.
FLOW_TIMING_WORK ?= $(FLAT_ROOT)/build/flow_timing
FLOW_TIMING_CORNERS := SS TT FF
FLOW_TIMING_TILE_RESULTS ?= $(FLAT_ROOT)/build/flow_tile/orfs/results/asap7/obt_tile/base
FLOW_TIMING_TOP_RESULTS ?= $(FLAT_TOP_RESULTS)
FLOW_TIMING_TILE_LIBS ?= $(FLAT_ROOT)/build/flow_tile/views/obt_tile_CORNER.lib
# The parasitics of the final extraction (mk/rc.mk), as the sign-off extracts them
FLOW_TIMING_TILE_SPEF ?= $(FLAT_ROOT)/$(RC_TILE_SPEF)
FLOW_TIMING_TOP_SPEF ?= $(FLAT_ROOT)/$(RC_TOP_SPEF)

# $(1) design, $(2) results folder, $(3) SDC, $(4) macro views, $(5) SPEF
flow_timing_sessions = rm -rf $(FLOW_TIMING_WORK)/$(1) && mkdir -p $(FLOW_TIMING_WORK)/$(1) && \
	test -f $(5) || { echo "flow-timing: no $(5)"; exit 1; }; \
	for mode in $(FLAT_MODES); do for corner in $(FLOW_TIMING_CORNERS); do \
	    cd $(FLAT_ROOT) && SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner PLATFORM_DIR=$(FLAT_PLATFORM) \
	    TIMING_ODB=$(2)/6_final.odb TIMING_SPEF=$(5) TIMING_SDC=$(3) TIMING_MACRO_LIBS="$(4)" \
	    TIMING_OUT=$(FLOW_TIMING_WORK)/$(1)/$${mode}_$${corner}.tsv TIMING_SDC_OUT=$(FLOW_TIMING_WORK)/$(1)/$${mode}_$${corner}.sdc \
	    $(FLAT_LAYPNR) -threads $(FLAT_THREADS) -exit -no_splash flow/common/mode_timing.tcl \
	        > $(FLOW_TIMING_WORK)/$(1)/$${mode}_$${corner}.log 2>&1 \
	        || { tail -5 $(FLOW_TIMING_WORK)/$(1)/$${mode}_$${corner}.log; exit 1; }; \
	done; done

.PHONY: flow-timing-tile flow-timing-top flow-timing-broken flow-timing-top16

flow-timing-tile:
	$(call flow_timing_sessions,obt_tile,$(FLOW_TIMING_TILE_RESULTS),constraints/obt_tile.sdc,,$(FLOW_TIMING_TILE_SPEF))
	set -o pipefail; python3 $(FLAT_ROOT)/scripts/compare_timing.py --flow $(FLOW_TIMING_WORK)/obt_tile \
		--signoff $(FLAT_TILE_OUT) --title "obt_tile: flow against sign-off" | tee $(FLOW_TIMING_WORK)/obt_tile.txt

flow-timing-top:
	$(call flow_timing_sessions,$(TOP_DESIGN),$(FLOW_TIMING_TOP_RESULTS),constraints/obt_top.sdc,$(FLOW_TIMING_TILE_LIBS),$(FLOW_TIMING_TOP_SPEF))
	set -o pipefail; python3 $(FLAT_ROOT)/scripts/compare_timing.py --flow $(FLOW_TIMING_WORK)/$(TOP_DESIGN) \
		--signoff $(FLAT_TOP_OUT) --title "$(TOP_DESIGN): flow against sign-off" | tee $(FLOW_TIMING_WORK)/$(TOP_DESIGN).txt

# A figure 6 ps off and an unparsed line must each fail.
flow-timing-broken:
	! python3 $(FLAT_ROOT)/scripts/compare_timing.py --flow tests/cases/flow_timing/off --signoff tests/cases/flow_timing/report.json \
		> $(FLOW_TIMING_WORK)/broken_off.txt
	grep '^FAIL 1 figures differ by more than 5.0 ps' $(FLOW_TIMING_WORK)/broken_off.txt
	! python3 $(FLAT_ROOT)/scripts/compare_timing.py --flow tests/cases/flow_timing/unparsed --signoff tests/cases/flow_timing/report.json \
		> $(FLOW_TIMING_WORK)/broken_unparsed.txt
	grep '^FAIL .*cannot parse' $(FLOW_TIMING_WORK)/broken_unparsed.txt
	python3 $(FLAT_ROOT)/scripts/compare_timing.py --flow tests/cases/flow_timing/good --signoff tests/cases/flow_timing/report.json

# SIXTEEN TILES
flat-timing16 flat-timing-dev16 flat-timing-layout16 flat-timing-broken16 flow-timing-top16:
	$(MAKE) --no-print-directory $(patsubst %16,%,$@) TOP_DESIGN=obt_top16
