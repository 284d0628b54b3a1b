# Hand-off views and the sign-off run, included by the Makefile after top.mk

.PHONY: levels top-views views views-copy vt-share

# every level to GDS
# Each step is a make of its own, so that it reads the kit files and
# databases that the step before it wrote.
levels:
	$(MAKE) kit
	$(MAKE) lane-gds
	$(MAKE) lane-views
	$(MAKE) top-gds

# top views
# Each corner's Liberty is written in a session of its own, with the lane's
# Liberty of the same corner.
TOP_VIEWS := $(TOP)/views
TOP_VIEW_DB ?= $(TOP)/6_final.odb
TOP_VIEW_SPEF ?= $(if $(filter %6_final.odb,$(TOP_VIEW_DB)),$(TOP)/6_final.spef)
TOP_VIEW_ENV = BLOCK=$(TOP_BLOCK) CONSTRAINT_DESIGN=ksw_top KIT=$(KIT) VIEWS=$(TOP_VIEWS) VIEW_DB=$(TOP_VIEW_DB) \
    VIEW_SPEF=$(TOP_VIEW_SPEF) BLOCK_VIEWS=$(LANE_VIEWS) THREADS=$(THREADS)
TOP_VIEW_FILES := $(TOP_VIEWS)/$(TOP_BLOCK).lef $(foreach corner,SS FF TT,$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).lib)
TOP_VIEW_INPUTS = $(call signature,$(TOP_VIEWS)/signature/$(1),flow/views/top_views.tcl $(TOP_SETUP) $(wildcard constraints/ksw_top.*.sdc))

top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/$(TOP_BLOCK).lef: $(KIT)/.done $(TOP_VIEW_DB) $(call TOP_VIEW_INPUTS,LEF)
	mkdir -p $(TOP_VIEWS)/logs
	$(TOP_VIEW_ENV) VIEW=LEF $(PINNED) $(OPENROAD) -log $(TOP_VIEWS)/logs/LEF.log flow/views/top_views.tcl

$(TOP_VIEWS)/$(TOP_BLOCK)_%.lib: $(KIT)/.done $(TOP_VIEW_DB) $(LANE_VIEWS)/ksw_lane_%.lib $(call TOP_VIEW_INPUTS,LIB)
	mkdir -p $(TOP_VIEWS)/logs
	$(TOP_VIEW_ENV) VIEW=$* $(PINNED) $(OPENROAD) -log $(TOP_VIEWS)/logs/$*.log flow/views/top_views.tcl

# hand-off views of both levels, the derivative's in a folder of their own
HANDOFF_VIEWS ?= $(BUILD)/$(if $(filter ksw_top,$(TOP_BLOCK)),views,views-$(TOP_BLOCK))

.PHONY: views-ksw_top8

views-ksw_top8:
	$(MAKE) views TOP_BLOCK=ksw_top8

views:
	$(MAKE) levels
	$(MAKE) top-views
	$(MAKE) views-sdc
	$(MAKE) views-copy
	$(MAKE) views-listing

# GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of
# each mode and corner that views-sdc wrote (flow/views/handoff.mk)
handoff = mkdir -p $(HANDOFF_VIEWS)/$(1) && \
    cp $(2)/6_final.gds $(HANDOFF_VIEWS)/$(1)/$(1).gds && \
    cp $(2)/6_final.v $(HANDOFF_VIEWS)/$(1)/$(1).v && \
    cp $(2)/6_final.spef $(HANDOFF_VIEWS)/$(1)/$(1).spef && \
    cp $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_FF.lib $(3)/$(1)_TT.lib $(HANDOFF_VIEWS)/$(1)/ && \
    cp $(call sdc_files,$(1),$(3)) $(HANDOFF_VIEWS)/$(1)/

views-copy:
	rm -rf $(HANDOFF_VIEWS)/ksw_lane $(HANDOFF_VIEWS)/$(TOP_BLOCK)
	$(call handoff,ksw_lane,$(LANE),$(LANE_VIEWS))
	$(call handoff,$(TOP_BLOCK),$(TOP),$(TOP_VIEWS))
	ls -l $(HANDOFF_VIEWS)/ksw_lane $(HANDOFF_VIEWS)/$(TOP_BLOCK)

# SLVT share, per level and for the whole block, of the final databases
VT_LANE_DB ?= $(LANE)/6_final.odb
VT_TOP_DB ?= $(TOP)/6_final.odb

vt-share:
	openroad -no_init -python -exit flow/check/vt_share.py --lane $(VT_LANE_DB) --top $(VT_TOP_DB)

# sign-off run
# The lane's sign-off and its own checks run beside the top's flow. The top's
# items wait for the lane's verdict, since the top's levels check reads the
# lane's report, and the top's scan shift simulation, which takes about an
# hour in Icarus, runs beside the others, which run in turn. Every item runs
# whatever the others gave, and the summary fails the run. A failed build
# stops the run instead, since the checks would then judge the databases of
# an earlier build.
# With TOP_BLOCK=ksw_top8 (make signoff-ksw_top8) the run takes the
# eight-lane derivative as its top, and its own checks log to own-ksw_top8.
# The lane's report stays in the same folder, where the top's levels check
# reads it.
SIGNOFF_OUT := $(BUILD)/signoff
OWN := $(SIGNOFF_OUT)/$(if $(filter ksw_top,$(TOP_BLOCK)),own,own-$(TOP_BLOCK))

# jobs of the lane's run beside the top's twelve threads, and of the top's run
LANE_SIGNOFF_JOBS ?= 3
SIGNOFF_JOBS ?= 7

# Items in the order of the summary
SIGNOFF_LEVELS := signoff-ksw_lane signoff-$(TOP_BLOCK)
SIGNOFF_OWN := flat-timing lane-pins vt-share lane-floorplan top-floorplan withdrawn lane-clock \
    scan-shift-lane scan-shift-top four-state rtl-tests
SIGNOFF_ITEMS := $(SIGNOFF_LEVELS) $(SIGNOFF_OWN)
SIGNOFF_LANE_SIDE := signoff-ksw_lane lane-floorplan lane-clock scan-shift-lane four-state rtl-tests
SIGNOFF_TOP_IN_TURN := signoff-$(TOP_BLOCK) flat-timing lane-pins vt-share top-floorplan withdrawn

.PHONY: signoff signoff-ksw_top8 signoff-lane-side signoff-top-side signoff-top-in-turn signoff-summary \
    $(addprefix signoff-item-,$(SIGNOFF_ITEMS))

signoff:
	rm -rf $(OWN)
	mkdir -p $(OWN)
	date +%s > $(OWN)/start
	$(MAKE) kit
	$(MAKE) lane-gds
	$(MAKE) lane-views
	$(MAKE) -j 2 signoff-lane-side signoff-top-side
	$(MAKE) signoff-summary

signoff-ksw_top8:
	$(MAKE) signoff TOP_BLOCK=ksw_top8

# The same run in two parts on one build folder, the lane with its items and
# then the top with its items, for a run longer than a working session, as
# the derivative's is (runs 39 to 41). The summary's wall time then spans
# both.
.PHONY: signoff-part-lane signoff-part-top

signoff-part-lane:
	rm -rf $(OWN)
	mkdir -p $(OWN)
	date +%s > $(OWN)/start
	$(MAKE) kit
	$(MAKE) lane-gds
	$(MAKE) lane-views
	$(MAKE) signoff-lane-side

signoff-part-top:
	$(MAKE) signoff-top-side
	$(MAKE) signoff-summary

signoff-lane-side:
	-$(MAKE) -j 1 $(addprefix signoff-item-,$(SIGNOFF_LANE_SIDE))

signoff-top-side:
	$(MAKE) top-gds
	until [ -f $(OWN)/signoff-ksw_lane.status ]; do sleep 30; done
	-$(MAKE) -j 2 signoff-item-scan-shift-top signoff-top-in-turn

signoff-top-in-turn:
	$(MAKE) -j 1 $(addprefix signoff-item-,$(SIGNOFF_TOP_IN_TURN))

# An item's output goes to its log and its verdict to a status file. Items
# call make through SUBMAKE, so that 'make -n signoff' lists them without
# running them.
SUBMAKE = $(MAKE) --no-print-directory
signoff_item = mkdir -p $(OWN) && \
    if ( $(2) ) > $(OWN)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi && \
    echo $$verdict > $(OWN)/$(1).status && \
    echo "$(1): $$verdict (log $(OWN)/$(1).log)"

# A level passes only on the command's last verdict line being SIGNOFF PASS;
# OPEN and PARTIAL exit 0 as well.
signed_off = grep -E '^SIGNOFF [A-Z]+' $(OWN)/$(1).log | tail -n 1 | grep -Eq '^SIGNOFF PASS\b'

signoff-item-signoff-ksw_lane:
	@$(call signoff_item,signoff-ksw_lane,signoff run signoff/ksw_lane.toml -j $(LANE_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ksw_lane; $(call signed_off,signoff-ksw_lane))

signoff-item-signoff-$(TOP_BLOCK):
	@$(call signoff_item,signoff-$(TOP_BLOCK),signoff run signoff/$(TOP_BLOCK).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP_BLOCK); $(call signed_off,signoff-$(TOP_BLOCK)))

signoff-item-flat-timing:
	@$(call signoff_item,flat-timing,$(SUBMAKE) flat-timing FLAT_TOP=$(TOP_BLOCK))

signoff-item-lane-pins:
	@$(call signoff_item,lane-pins,$(SUBMAKE) lane-pins PINS_BLOCK=$(TOP_BLOCK))

signoff-item-vt-share:
	@$(call signoff_item,vt-share,$(SUBMAKE) vt-share VT_LANE_DB=$(LANE)/6_final.odb VT_TOP_DB=$(TOP)/6_final.odb)

signoff-item-lane-floorplan:
	@$(call signoff_item,lane-floorplan,$(SUBMAKE) check-floorplan CHECK_DB=$(LANE)/6_final.odb)

signoff-item-top-floorplan:
	@$(call signoff_item,top-floorplan,$(SUBMAKE) check-top-floorplan TOP_CHECK_DB=$(TOP)/6_final.odb)

signoff-item-withdrawn:
	@$(call signoff_item,withdrawn,$(SUBMAKE) check-withdrawn CHECK_DIRS='$(KIT) $(LANE) $(TOP)')

signoff-item-lane-clock:
	@$(call signoff_item,lane-clock,$(SUBMAKE) lane-clock CLOCK_DB=$(LANE)/6_final.odb)

# The lane's run also cuts one chain in a copy, which must fail; the top's
# run would take as long again, so it is not repeated.
MEMORY_MODELS := $(foreach macro,$(LANE_MACROS),rtl/models/$(macro).v)
SCAN_SHIFT_LANE = tclsh tests/scan/scan_shift.tcl -top ksw_lane -netlist $(LANE)/6_final.v \
    -models '$(MEMORY_MODELS)' -out $(OWN)/scan_shift_lane -self_test 1
SCAN_SHIFT_TOP = tclsh tests/scan/scan_shift.tcl -top $(TOP_BLOCK) -netlist '$(TOP)/6_final.v $(LANE)/6_final.v' \
    -models '$(MEMORY_MODELS)' -out $(OWN)/scan_shift_top

signoff-item-scan-shift-lane:
	@$(call signoff_item,scan-shift-lane,$(SCAN_SHIFT_LANE))

signoff-item-scan-shift-top:
	@$(call signoff_item,scan-shift-top,$(SCAN_SHIFT_TOP))

# The derivative's four-state simulation and RTL tests run at eight lanes.
TOP_TESTS := $(if $(filter ksw_top8,$(TOP_BLOCK)),8)

signoff-item-four-state:
	@$(call signoff_item,four-state,$(SUBMAKE) test-xcheck$(TOP_TESTS))

signoff-item-rtl-tests:
	@$(call signoff_item,rtl-tests,$(SUBMAKE) test-rtl$(TOP_TESTS))

# A missing status counts as a failure.
signoff-summary:
	@echo "sign-off run, logs in $(OWN)"
	@if [ -f $(OWN)/start ]; then echo "wall time $$(( ($$(date +%s) - $$(cat $(OWN)/start)) / 60 )) minutes"; fi
	@failed=0; passed=0; unsigned=""; \
	for item in $(SIGNOFF_ITEMS); do \
	    verdict=$$(cat $(OWN)/$$item.status 2>/dev/null || echo fail); \
	    detail=""; \
	    [ -f $(OWN)/$$item.status ] || detail="no verdict"; \
	    case " $(SIGNOFF_LEVELS) " in \
	        *" $$item "*) \
	            verdict_line=$$(grep -E '^SIGNOFF [A-Z]+' $(OWN)/$$item.log 2>/dev/null | tail -n 1 | cut -d '(' -f 1 || true); \
	            detail=$${verdict_line:-no verdict}; \
	            [ $$verdict = pass ] || unsigned="$$unsigned $${item#signoff-}";; \
	        *) \
	            if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;; \
	    esac; \
	    printf '%-16s %-5s %s\n' $$item $$verdict "$$detail"; \
	done; \
	if [ -n "$$unsigned" ]; then echo "not signed off:$$unsigned"; fi; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ -z "$$unsigned" ] && [ $$failed -eq 0 ]
