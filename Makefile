SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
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

# the lane's own sources as its last synthesis listed them, else all of rtl/
LANE_RTL := $(if $(wildcard $(LANE)/1_synth.sources),$(file < $(LANE)/1_synth.sources),$(RTL_FILES))
DFT_FILES := $(wildcard flow/dft/*.tcl)
FLOW_LIB := flow/lib/open.tcl
LANE_SDC_FILES = $(sort $(SDC) $(wildcard constraints/ksw_lane.*.sdc))

.PHONY: kit lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-grt check-floorplan check-withdrawn clean-lane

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

$(LANE)/1_synth.v: $(KIT)/.done $(call signature,$(LANE)/signature/synth,flow/synth/synth.tcl flow/ksw_lane/setup.tcl $(LANE_RTL))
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

clean-lane:
	rm -rf $(LANE)

# own checks
CHECK_DB ?= $(LANE)/4_place.odb
CHECK_DIRS ?= $(KIT) $(LANE)

check-floorplan: $(CHECK_DB)
	$(LANE_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) tests/check_floorplan.tcl

check-withdrawn:
	bash tests/check_withdrawn.sh $(CHECK_DIRS)
