POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7

# LEVEL AND INPUTS
# TOP_DESIGN picks the top (obt_top or obt_top16). The layout, extraction and netlist default to the flow's
# final folder of that top, and can be pointed at any other layout of the same design.
TOP_DESIGN ?= obt_top
POWER_LEVEL := $(patsubst obt_%,%,$(TOP_DESIGN))
POWER_FINAL ?= $(POWER_ROOT)/build/flow_$(POWER_LEVEL)/final
POWER_NETLIST ?= $(POWER_FINAL)/$(TOP_DESIGN).v
POWER_DEF ?= $(POWER_FINAL)/$(TOP_DESIGN).def
POWER_SPEF ?= $(POWER_FINAL)/$(TOP_DESIGN).rc.spef
POWER_TILE_LEF ?= $(POWER_ROOT)/build/flow_tile/views/obt_tile.lef
POWER_TILE_LIB ?= $(POWER_ROOT)/build/flow_tile/views/obt_tile_TT.lib
POWER_SDC ?= $(POWER_ROOT)/constraints/obt_top.sdc
POWER_SIGNOFF_CSV ?= $(POWER_ROOT)/runs/signoff.csv
POWER_DESIGN_JSON := $(POWER_ROOT)/designs/$(TOP_DESIGN).json

# WINDOW AND OUTPUT
# The breakdown counts the bench's own measurement window of the workload run (bench). The same run from reset
# release to its end (run) is computed beside it, for the comparison with sign-off's figure.
POWER_WINDOW ?= bench
POWER_COMPARE_WINDOW ?= run
POWER_TEST ?= workload
POWER_OUT ?= $(POWER_ROOT)/build/power/$(TOP_DESIGN)
POWER_REPORT ?= $(POWER_OUT)/power_breakdown.txt
POWER_THREADS ?= 2

POWER_LEFS := $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(POWER_TILE_LEF)
POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(POWER_TILE_LIB)
POWER_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN_JSON)"))["bench"]["top"])')
POWER_BENCH_FILES := $(wildcard $(POWER_ROOT)/tb/*.sv $(POWER_ROOT)/tb/models/*.v $(POWER_ROOT)/rtl/*.sv)

.PHONY: power-breakdown power-breakdown-broken
.PRECIOUS: $(POWER_OUT)/activity_%/window.txt $(POWER_OUT)/sta_%/instances.rpt

# ACTIVITY
# One gate-level run of the bench test a window, with the tile's RTL in each tile instance.
$(POWER_OUT)/activity_%/window.txt: $(POWER_NETLIST) $(POWER_DESIGN_JSON) $(POWER_BENCH_FILES) \
	    $(POWER_ROOT)/tools/power_activity.sh
	bash $(POWER_ROOT)/tools/power_activity.sh $(POWER_DESIGN_JSON) $(POWER_NETLIST) $(dir $@) $* $(POWER_TEST)

# PER-INSTANCE POWER
# The layout tool reads the final DEF, the final extraction and the dump, at the typical corner.
$(POWER_OUT)/sta_%/instances.rpt: $(POWER_OUT)/activity_%/window.txt $(POWER_DEF) $(POWER_SPEF) $(POWER_TILE_LEF) \
	    $(POWER_TILE_LIB) $(POWER_SDC) $(POWER_ROOT)/flow/common/power_instances.tcl
	@test -f $(POWER_OUT)/activity_$*/activity.vcd || { echo "missing activity file $(POWER_OUT)/activity_$*/activity.vcd"; exit 1; }
	mkdir -p $(dir $@)
	POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(POWER_SDC) POWER_VCD=$(POWER_OUT)/activity_$*/activity.vcd POWER_SCOPE=$(POWER_BENCH_TOP)/dut \
	POWER_OUT=$(dir $@) /usr/bin/time -v -o $(dir $@)time.log \
	    laypnr -exit -no_splash -threads $(POWER_THREADS) $(POWER_ROOT)/flow/common/power_instances.tcl \
	    > $(dir $@)power.log 2>&1 || { tail -20 $(dir $@)power.log; exit 1; }
	grep -E "Elapsed|Maximum resident" $(dir $@)time.log

# BREAKDOWN
# $(1) folder of the per-instance report, $(2) window file, $(3) activity file
power_breakdown = python3 $(POWER_ROOT)/scripts/power_breakdown.py --design $(TOP_DESIGN) \
	--instances $(1)/instances.rpt --pins $(1)/pins.tsv --cells $(1)/cells.tsv --total $(1)/total.rpt --window $(2) \
	--signoff-csv $(POWER_SIGNOFF_CSV) --layout $(POWER_DEF) --extraction $(POWER_SPEF) --activity $(3)

POWER_MAKE := $(if $(filter %tools/power.mk,$(firstword $(MAKEFILE_LIST))),make -f tools/power.mk,make)
POWER_COMMAND = $(POWER_MAKE) power-breakdown TOP_DESIGN=$(TOP_DESIGN) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_NETLIST=$(POWER_NETLIST) POWER_TILE_LEF=$(POWER_TILE_LEF) POWER_TILE_LIB=$(POWER_TILE_LIB) \
	POWER_OUT=$(POWER_OUT) POWER_REPORT=$(POWER_REPORT)

power-breakdown: $(POWER_OUT)/sta_$(POWER_WINDOW)/instances.rpt $(POWER_OUT)/sta_$(POWER_COMPARE_WINDOW)/instances.rpt
	mkdir -p $(dir $(POWER_REPORT))
	$(call power_breakdown,$(POWER_OUT)/sta_$(POWER_WINDOW),$(POWER_OUT)/activity_$(POWER_WINDOW)/window.txt, \
	    $(POWER_OUT)/activity_$(POWER_WINDOW)/activity.vcd) \
	    --compare-total $(POWER_OUT)/sta_$(POWER_COMPARE_WINDOW)/total.rpt \
	    --compare-instances $(POWER_OUT)/sta_$(POWER_COMPARE_WINDOW)/instances.rpt \
	    --compare-window $(POWER_OUT)/activity_$(POWER_COMPARE_WINDOW)/window.txt \
	    --command "$(strip $(POWER_COMMAND))" > $(POWER_REPORT).new || { cat $(POWER_REPORT).new; rm -f $(POWER_REPORT).new; exit 1; }
	mv $(POWER_REPORT).new $(POWER_REPORT)
	cat $(POWER_REPORT)

# BAD INPUTS
# Each case must fail with its own message.
POWER_CASES := $(POWER_ROOT)/tests/cases/power
POWER_BROKEN := $(POWER_OUT)/broken

power_case = $(call power_breakdown,$(POWER_CASES)/$(1),$(POWER_CASES)/$(1)/window.txt,$(POWER_CASES)/$(1)/activity.vcd) \
	> $(POWER_BROKEN)/$(1).txt 2>&1

power-breakdown-broken:
	mkdir -p $(POWER_BROKEN)
	$(call power_case,good) || { cat $(POWER_BROKEN)/good.txt; exit 1; }
	! $(call power_case,unparsed_line)
	grep -q '^FAIL .*cannot parse line' $(POWER_BROKEN)/unparsed_line.txt
	! $(call power_case,unassigned)
	grep -q '^FAIL .*cannot assign' $(POWER_BROKEN)/unassigned.txt
	! $(call power_case,missing_activity)
	grep -q '^FAIL .*missing activity file' $(POWER_BROKEN)/missing_activity.txt
	! $(call power_case,missing_instances)
	grep -q '^FAIL .*missing input' $(POWER_BROKEN)/missing_instances.txt
	! $(call power_case,low_annotation)
	grep -q '^FAIL .*annotated' $(POWER_BROKEN)/low_annotation.txt
	! bash $(POWER_ROOT)/tools/power_activity.sh $(POWER_DESIGN_JSON) \
	    $(POWER_CASES)/no_such_netlist.v $(POWER_BROKEN)/no_netlist bench > $(POWER_BROKEN)/no_netlist.txt 2>&1
	grep -q 'missing input' $(POWER_BROKEN)/no_netlist.txt
	@echo "power-breakdown-broken: every bad case failed as expected"
