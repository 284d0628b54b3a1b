SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Layout runs repeat exactly only at one thread count, so it is fixed: eight
# for the lane and its views, twelve for the top (flow/ksw_top/top.mk).
override THREADS := 8
SDC ?= constraints/ksw_lane.func.sdc

BUILD := build
KIT := $(BUILD)/kit/asap7
LANE := $(BUILD)/ksw_lane

# Stages rerun when the content of their inputs changes. A checkout is laid
# anew with fresh dates, so each stage depends on a signature file that is
# rewritten only when the hash of its input files differs.
signature = $(shell mkdir -p $(dir $(1)) && \
    hash=$$(for file in $(sort $(2)); do echo "$$file"; cat "$$file" 2>/dev/null || echo missing; done | sha256sum) && \
    if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(1); fi && echo $(1))

RTL_FILES := $(wildcard rtl/*.sv)

DFT_FILES := $(wildcard flow/dft/*.tcl)
FLOW_LIB := flow/lib/open.tcl
LANE_SDC_FILES = $(sort $(SDC) $(wildcard constraints/ksw_lane.*.sdc))

.PHONY: kit lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-grt lane-route lane-final lane-gds \
	lane-timing lane-clock check-floorplan check-withdrawn clean-lane

# kit
KIT_SIGNATURE := $(call signature,$(BUILD)/kit/asap7.sig,kit/setup_kit.sh rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v)

kit: $(KIT)/.done

$(KIT)/.done: $(KIT_SIGNATURE)
	mkdir -p $(BUILD)/kit
	flock $(BUILD)/kit/.lock bash kit/setup_kit.sh $(KIT)
	touch $@

# lane stages
# A lock on the lane's folder keeps two builds from writing one stage at once.
LANE_ENV = QT_QPA_PLATFORM=offscreen BLOCK=ksw_lane KIT=$(KIT) OUT=$(LANE) SDC=$(SDC) THREADS=$(THREADS)
LANE_LOCK = mkdir -p $(LANE)/logs && flock $(LANE)/.lock env
OPENROAD = openroad -no_init -exit -threads $(THREADS)

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb
lane-cts: $(LANE)/5_cts.odb
lane-grt: $(LANE)/6_grt.odb
lane-route: $(LANE)/6_route.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds

$(LANE)/1_synth.v: $(KIT)/.done $(call signature,$(LANE)/signature/synth,flow/synth/synth.tcl flow/ksw_lane/setup.tcl $(RTL_FILES))
	$(LANE_LOCK) $(LANE_ENV) yosys -q -c flow/synth/synth.tcl -l $(LANE)/logs/1_synth.log

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v $(call signature,$(LANE)/signature/floorplan,$(FLOW_LIB) flow/lib/floorplan.tcl flow/ksw_lane/setup.tcl flow/ksw_lane/floorplan.tcl $(LANE_SDC_FILES) $(DFT_FILES))
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/2_floorplan.log flow/lib/floorplan.tcl

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb $(call signature,$(LANE)/signature/pdn,$(FLOW_LIB) flow/lib/pdn.tcl flow/ksw_lane/setup.tcl flow/ksw_lane/pdn.tcl)
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/3_pdn.log flow/lib/pdn.tcl

$(LANE)/4_place.odb: $(LANE)/3_pdn.odb $(call signature,$(LANE)/signature/place,$(FLOW_LIB) flow/lib/place.tcl flow/ksw_lane/setup.tcl $(LANE_SDC_FILES) $(DFT_FILES))
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/4_place.log flow/lib/place.tcl

$(LANE)/5_cts.odb: $(LANE)/4_place.odb $(call signature,$(LANE)/signature/cts,$(FLOW_LIB) flow/lib/cts.tcl flow/ksw_lane/setup.tcl flow/ksw_lane/clock.tcl $(LANE_SDC_FILES))
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/5_cts.log flow/lib/cts.tcl

$(LANE)/6_grt.odb: $(LANE)/5_cts.odb $(call signature,$(LANE)/signature/grt,$(FLOW_LIB) flow/lib/grt.tcl flow/ksw_lane/setup.tcl $(LANE_SDC_FILES))
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/6_grt.log flow/lib/grt.tcl

# 6_final.odb comes with its DEF, netlist, SPEF and picture.
$(LANE)/6_route.odb: $(LANE)/6_grt.odb $(call signature,$(LANE)/signature/route,$(FLOW_LIB) flow/lib/route.tcl flow/ksw_lane/setup.tcl)
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/6_route.log flow/lib/route.tcl

$(LANE)/6_final.odb: $(LANE)/6_route.odb $(call signature,$(LANE)/signature/final,$(FLOW_LIB) flow/lib/final.tcl flow/ksw_lane/setup.tcl)
	$(LANE_LOCK) $(LANE_ENV) $(OPENROAD) -log $(LANE)/logs/6_final.log flow/lib/final.tcl

# Cells stay instances of the kit's layouts. The memories have none and
# stay black boxes.
LANE_MACROS := fakeram_256x64 fakeregfile_128x64
LANE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(foreach macro,$(LANE_MACROS),$(KIT)/lef/$(macro).lef)
LANE_GDS = $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds)

$(LANE)/6_final.gds: $(LANE)/6_final.odb $(call signature,$(LANE)/signature/gds,flow/lib/gds.py)
	$${PYTHON_EXE:-python3} flow/lib/gds.py $(KIT) $(LANE)/6_final.def ksw_lane $@.tmp.gds \
	    $(LANE_LEFS) -- $(LANE_GDS) > $(LANE)/logs/6_gds.log
	mv $@.tmp.gds $@

# timing of the final block in each mode, on its extracted parasitics
LANE_MODES := func shift

lane-timing: $(LANE)/6_final.odb
	for mode in $(LANE_MODES); do \
	    $(LANE_ENV) SDC=constraints/ksw_lane.$$mode.sdc MODE=$$mode \
	        $(OPENROAD) -log $(LANE)/logs/6_timing_$$mode.log flow/lib/timing.tcl; \
	done

# Clock arrival at every sink against the lane's budget from its clock pin:
# at most 225 ps at the slow corner, spread at most 50 ps. Routed databases
# are read with their SPEF.
CLOCK_DB ?= $(LANE)/5_cts.odb
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_DB)),$(LANE)/6_final.spef)

lane-clock: $(CLOCK_DB)
	for corner in FF SS; do \
	    $(LANE_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	        CLOCK_BUDGET="0 225 50" $(OPENROAD) -log $(LANE)/logs/clock_$$corner.log flow/lib/clock_report.tcl; \
	done

clean-lane:
	rm -rf $(LANE)

# own checks
CHECK_DB ?= $(LANE)/4_place.odb
CHECK_DIRS ?= $(KIT) $(LANE)

check-floorplan: $(CHECK_DB)
	$(LANE_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/check_floorplan.tcl

check-withdrawn:
	bash tests/check_withdrawn.sh $(CHECK_DIRS)

# top level, lane views, own checks, hand-off views and sign-off, tests and
# landing checks
include flow/ksw_top/top.mk
include flow/check/checks.mk
include flow/signoff.mk
include flow/views/handoff.mk
include tests/tests.mk
