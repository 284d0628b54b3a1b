# Top level and the lane views that it reads, included by the Makefile

# TOP_BLOCK=ksw_top8 builds the eight-lane derivative with the same rules. Its
# folder flow/ksw_top8 holds its settings and sources the six-lane top's
# scripts, and both tops read the same constraints.
TOP_BLOCK ?= ksw_top
TOP := $(BUILD)/$(TOP_BLOCK)
LANE_VIEWS := $(LANE)/views
TOP_SDC ?= constraints/ksw_top.func.sdc

# Runs are pinned to the last processors that this process may use, as many
# as they have threads.
TOP_CPUS ?= $(shell python3 -c "import os; cpus = sorted(os.sched_getaffinity(0)); print(','.join(map(str, cpus[-$(THREADS):])))")
PINNED = taskset -c $(TOP_CPUS)
TOP_THREADS := 12
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)
TOP_PINNED = taskset -c $(shell python3 -c "import os; cpus = sorted(os.sched_getaffinity(0)); print(','.join(map(str, cpus[-$(TOP_THREADS):])))")

.PHONY: lane-views top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds \
	top-timing top-bumps check-top-floorplan

# lane views
# From the routed lane and its extracted parasitics. Each corner's Liberty is
# written in a session of its own.
LANE_VIEW_DB ?= $(LANE)/6_final.odb
LANE_VIEW_SPEF ?= $(if $(filter %6_final.odb,$(LANE_VIEW_DB)),$(LANE)/6_final.spef)
VIEW_ENV = BLOCK=ksw_lane KIT=$(KIT) VIEWS=$(LANE_VIEWS) VIEW_DB=$(LANE_VIEW_DB) VIEW_SPEF=$(LANE_VIEW_SPEF) \
    THREADS=$(THREADS)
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
TOP_ENV = QT_QPA_PLATFORM=offscreen BLOCK=$(TOP_BLOCK) KIT=$(KIT) OUT=$(TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS)
TOP_SETUP := flow/$(TOP_BLOCK)/setup.tcl flow/ksw_top/setup.tcl

# a stage script of the top and the derivative's file that sources it; the
# signatures sort and merge the names, so the six-lane lists are unchanged
top_script = flow/$(TOP_BLOCK)/$(1) flow/ksw_top/$(1)

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_grt.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# The lanes are black boxes here, linked later to their views.
$(TOP)/1_synth.v: $(KIT)/.done $(call signature,$(TOP)/signature/synth,$(call top_script,synth.tcl) flow/synth/synth.tcl $(TOP_SETUP) flow/ksw_lane/setup.tcl $(RTL_FILES))
	mkdir -p $(TOP)/logs
	$(TOP_ENV) $(TOP_PINNED) yosys -q -c flow/$(TOP_BLOCK)/synth.tcl -l $(TOP)/logs/1_synth.log

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LANE_VIEW_FILES) $(call signature,$(TOP)/signature/floorplan,$(FLOW_LIB) flow/lib/floorplan.tcl $(TOP_SETUP) $(call top_script,floorplan.tcl) $(TOP_SDC) $(DFT_FILES))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/lib/floorplan.tcl

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call signature,$(TOP)/signature/pdn,$(FLOW_LIB) flow/lib/pdn.tcl $(TOP_SETUP) $(call top_script,pdn.tcl))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/3_pdn.log flow/lib/pdn.tcl

# The top places by its own script, which moves the result ports' edge slices
# to the east edge after global placement.
$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(call signature,$(TOP)/signature/place,$(FLOW_LIB) flow/ksw_top/place.tcl flow/ksw_top/result_edge.tcl flow/ksw_top/middle_units.tcl $(TOP_SETUP) $(TOP_SDC) $(DFT_FILES))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/4_place.log flow/ksw_top/place.tcl

# The derivative adds scripts of its own to two stages: the scan order by
# clock leaf to the tree stage, and the leaves balanced again on the routes
# to the global-route stage (flow/ksw_top8). The six-lane top has neither,
# so its lists and scripts are unchanged.
TOP_CTS_EXTRA = $(wildcard flow/$(TOP_BLOCK)/scan_order.tcl)
TOP_GRT_SCRIPT = $(firstword $(wildcard flow/$(TOP_BLOCK)/grt.tcl) flow/lib/grt.tcl)
TOP_GRT_REPAIR = $(wildcard flow/$(TOP_BLOCK)/grt_repair.tcl)
TOP_GRT_EXTRA = $(wildcard flow/$(TOP_BLOCK)/grt.tcl flow/$(TOP_BLOCK)/grt_repair.tcl flow/$(TOP_BLOCK)/route_balance.tcl)

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(call signature,$(TOP)/signature/cts,$(FLOW_LIB) flow/lib/cts.tcl $(TOP_SETUP) $(call top_script,clock.tcl) $(TOP_CTS_EXTRA) $(TOP_SDC))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/5_cts.log flow/lib/cts.tcl

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(call signature,$(TOP)/signature/grt,$(FLOW_LIB) flow/lib/grt.tcl $(TOP_GRT_EXTRA) $(TOP_SETUP) $(TOP_SDC))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_grt.log $(TOP_GRT_SCRIPT)
	$(if $(TOP_GRT_REPAIR),$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_grt_repair.log $(TOP_GRT_REPAIR))

$(TOP)/6_route.odb: $(TOP)/6_grt.odb $(call signature,$(TOP)/signature/route,$(FLOW_LIB) flow/lib/route.tcl $(TOP_SETUP))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_route.log flow/lib/route.tcl

# hold and slew leftovers of the routed database, repaired in the global-routed
# one and routed again; the derivative repairs them in place
# (flow/ksw_top8/eco.tcl), since its full route takes two and a half hours
TOP_ECO_SCRIPT = $(firstword $(wildcard flow/$(TOP_BLOCK)/eco.tcl) flow/lib/eco.tcl)
TOP_ECO_EXTRA = $(wildcard flow/$(TOP_BLOCK)/eco.tcl flow/$(TOP_BLOCK)/eco_swap.tcl flow/$(TOP_BLOCK)/eco_repair.tcl)

$(TOP)/6_eco.odb: $(TOP)/6_route.odb $(call signature,$(TOP)/signature/eco,$(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_repair.tcl flow/lib/eco_measure.tcl flow/lib/extract.tcl flow/lib/route.tcl $(TOP_ECO_EXTRA) $(TOP_SETUP) $(TOP_SDC))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_eco.log $(TOP_ECO_SCRIPT)

# 6_final.odb comes with its DEF, netlist, SPEF and picture.
$(TOP)/6_final.odb: $(TOP)/6_eco.odb $(call signature,$(TOP)/signature/final,$(FLOW_LIB) flow/lib/final.tcl $(TOP_SETUP))
	$(TOP_ENV) $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_final.log flow/lib/final.tcl

# The lanes come in as their own GDS, the memories inside them stay black
# boxes.
TOP_LEFS = $(LANE_LEFS) $(LANE_VIEWS)/ksw_lane.lef
TOP_GDS = $(LANE_GDS) $(LANE)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds $(call signature,$(TOP)/signature/gds,flow/lib/gds.py)
	$${PYTHON_EXE:-python3} flow/lib/gds.py $(KIT) $(TOP)/6_final.def $(TOP_BLOCK) $@.tmp.gds \
	    $(TOP_LEFS) -- $(TOP_GDS) > $(TOP)/logs/6_gds.log
	mv $@.tmp.gds $@

# timing of the final top in each mode, on its extracted parasitics
top-timing: $(TOP)/6_final.odb
	for mode in func shift; do \
	    $(TOP_ENV) SDC=constraints/ksw_top.$$mode.sdc MODE=$$mode \
	        $(TOP_PINNED) $(TOP_OPENROAD) -log $(TOP)/logs/6_timing_$$mode.log flow/lib/timing.tcl; \
	done

# package bumps as the sign-off configuration's feed points
top-bumps: $(TOP)/3_pdn.odb
	cat $(TOP)/reports/power_sources.toml

# the derivative's feed points, written into its sign-off configuration
.PHONY: top8-power

top8-power:
	$(MAKE) top-pdn TOP_BLOCK=ksw_top8
	( echo "# Package bump feed points on M9 of ksw_top8, generated by 'make top8-power' (flow/ksw_top/pdn.tcl); do not edit"; \
	  echo "[power]"; \
	  cat $(BUILD)/ksw_top8/reports/power_sources.toml ) > signoff/ksw_top8.power.toml

# own floorplan check
TOP_CHECK_DB ?= $(TOP)/4_place.odb

check-top-floorplan: $(TOP_CHECK_DB)
	openroad -no_init -python -exit tests/check_top_floorplan.py $(TOP_CHECK_DB)

# eight-lane derivative: the same stages with TOP_BLOCK=ksw_top8, in
# build/ksw_top8
TOP8_STAGES := synth floorplan pdn place cts grt route eco final gds timing

.PHONY: $(addprefix top8-,$(TOP8_STAGES))

$(addprefix top8-,$(TOP8_STAGES)): top8-%:
	$(MAKE) top-$* TOP_BLOCK=ksw_top8
