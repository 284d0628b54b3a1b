# Top level and the lane views that it reads, included by the Makefile

TOP := $(BUILD)/ksw_top
LANE_VIEWS := $(LANE)/views
TOP_SDC ?= constraints/ksw_top.func.sdc

# Runs are pinned to the last THREADS processors.
TOP_CPUS ?= $(shell echo $$(( $$(nproc) - $(THREADS) ))-$$(( $$(nproc) - 1 )))
PINNED = taskset -c $(TOP_CPUS)

.PHONY: lane-views top-synth top-floorplan top-pdn top-place top-bumps check-top-floorplan

# lane views
# From the lane's latest database. Each corner's Liberty is written in a
# session of its own.
LANE_VIEW_DB ?= $(lastword $(sort $(wildcard $(LANE)/[0-9]_*.odb)))
VIEW_ENV = BLOCK=ksw_lane KIT=$(KIT) VIEWS=$(LANE_VIEWS) VIEW_DB=$(LANE_VIEW_DB) THREADS=$(THREADS)
LANE_VIEW_FILES := $(LANE_VIEWS)/ksw_lane.lef $(foreach corner,SS FF TT,$(LANE_VIEWS)/ksw_lane_$(corner).lib)
VIEW_INPUTS = $(call signature,$(LANE_VIEWS)/signature/$(1),flow/views/lane_views.tcl flow/ksw_lane/setup.tcl $(wildcard constraints/ksw_lane.*.sdc))

lane-views: $(LANE_VIEW_FILES)

$(LANE_VIEWS)/ksw_lane.lef: $(KIT)/.done $(LANE_VIEW_DB) $(call VIEW_INPUTS,LEF)
	mkdir -p $(LANE_VIEWS)/logs
	$(VIEW_ENV) VIEW=LEF $(PINNED) $(OPENROAD) -log $(LANE_VIEWS)/logs/LEF.log flow/views/lane_views.tcl

$(LANE_VIEWS)/ksw_lane_%.lib: $(KIT)/.done $(LANE_VIEW_DB) $(call VIEW_INPUTS,LIB)
	mkdir -p $(LANE_VIEWS)/logs
	$(VIEW_ENV) VIEW=$* $(PINNED) $(OPENROAD) -log $(LANE_VIEWS)/logs/$*.log flow/views/lane_views.tcl

# top stages
TOP_ENV = BLOCK=ksw_top KIT=$(KIT) OUT=$(TOP) SDC=$(TOP_SDC) THREADS=$(THREADS)
TOP_SETUP := flow/ksw_top/setup.tcl

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# The lanes are black boxes here, linked later to their views.
$(TOP)/1_synth.v: $(KIT)/.done $(call signature,$(TOP)/signature/synth,flow/ksw_top/synth.tcl flow/synth/synth.tcl $(TOP_SETUP) flow/ksw_lane/setup.tcl $(RTL_FILES))
	mkdir -p $(TOP)/logs
	$(TOP_ENV) $(PINNED) yosys -q -c flow/ksw_top/synth.tcl -l $(TOP)/logs/1_synth.log

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LANE_VIEW_FILES) $(call signature,$(TOP)/signature/floorplan,$(FLOW_LIB) flow/lib/floorplan.tcl $(TOP_SETUP) flow/ksw_top/floorplan.tcl $(TOP_SDC) $(DFT_FILES))
	$(TOP_ENV) $(PINNED) $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/lib/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call signature,$(TOP)/signature/pdn,$(FLOW_LIB) flow/lib/pdn.tcl $(TOP_SETUP) flow/ksw_top/pdn.tcl)
	$(TOP_ENV) $(PINNED) $(OPENROAD) -log $(TOP)/logs/3_pdn.log flow/lib/pdn.tcl

# The top places by its own script, which moves the result ports' edge slices
# to the east edge after global placement.
$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(call signature,$(TOP)/signature/place,$(FLOW_LIB) flow/ksw_top/place.tcl $(TOP_SETUP) $(TOP_SDC) $(DFT_FILES))
	$(TOP_ENV) $(PINNED) $(OPENROAD) -log $(TOP)/logs/4_place.log flow/ksw_top/place.tcl

# package bumps as the sign-off configuration's feed points
top-bumps: $(TOP)/3_pdn.odb
	cat $(TOP)/reports/power_sources.toml

# own floorplan check
TOP_CHECK_DB ?= $(TOP)/4_place.odb

check-top-floorplan: $(TOP_CHECK_DB)
	openroad -no_init -python -exit tests/check_top_floorplan.py $(TOP_CHECK_DB)
