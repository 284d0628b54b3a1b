# Own checks, included by the Makefile

# flat timing
# ksw_top with every lane linked as its netlist, in each mode at each corner.
# TOP_SPEF=none times the top without parasitics; such a run is an estimate
# and never passes here.
FLAT_TOP ?= ksw_top
TOP_NETLIST ?= $(BUILD)/$(FLAT_TOP)/6_final.v
TOP_SPEF ?= $(BUILD)/$(FLAT_TOP)/6_final.spef
LANE_NETLIST ?= $(BUILD)/ksw_lane/6_final.v
LANE_SPEF ?= $(BUILD)/ksw_lane/6_final.spef
FLAT_OUT ?= $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS := 2
FLAT_TIMEOUT ?= 3600
FLAT_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(FLAT_OUT) KIT=$(KIT) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
    LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF)

.PHONY: flat-timing

# Both corners of a mode run side by side, each session on 2 threads and
# about 8 GB. A session passes only with its summary's last line a PASS.
flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/flat_timing.* $(FLAT_OUT)/*.log
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    sessions=""; \
	    for corner in $(FLAT_CORNERS); do \
	        $(FLAT_ENV) MODE=$$mode CORNER=$$corner timeout $(FLAT_TIMEOUT) \
	            sta -no_init -exit -threads $(FLAT_THREADS) flow/check/flat_timing.tcl \
	            > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 & \
	        sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do \
	        wait $$session || failed=1; \
	    done; \
	done; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        summary=$(FLAT_OUT)/flat_timing.$$mode.$$corner.txt; \
	        verdict=$$(tail -n 1 $$summary 2>/dev/null || true); \
	        echo "$$mode $$corner: $${verdict:-no summary, see $(FLAT_OUT)/$$mode.$$corner.log}"; \
	        case "$$verdict" in \
	            "FLAT TIMING PASS"*) ;; \
	            *) failed=1 ;; \
	        esac; \
	    done; \
	done; \
	exit $$failed

# clock arrival at the lane pins of the routed top
PINS_BLOCK ?= ksw_top
PINS_DB ?= $(BUILD)/$(PINS_BLOCK)/6_final.odb
PINS_SPEF ?= $(BUILD)/$(PINS_BLOCK)/6_final.spef

.PHONY: lane-pins

lane-pins:
	KIT=$(KIT) PINS_BLOCK=$(PINS_BLOCK) PINS_DB=$(PINS_DB) PINS_SPEF=$(PINS_SPEF) openroad -no_init -exit flow/check/lane_pins.tcl

# cells of the top by origin: synthesized, or the layout step and repair
# class that added them
CLASSES_DB ?= $(TOP)/6_final.odb

.PHONY: cell-classes

cell-classes:
	openroad -no_init -python -exit flow/check/cell_classes.py $(CLASSES_DB) $(TOP)/1_synth.v
