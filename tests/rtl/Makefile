# Top-level RTL tests: correction alignment, an eight-lane run, the workload's
# digit port spacing and the core reset boundary.
# Run from the repository root: make -C tests/rtl (BUILD=dir builds elsewhere,
# RTL_DIR=dir tests another copy of the RTL)

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rtl_tests
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/ksw_pkg.sv $(filter-out $(RTL_DIR)/ksw_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) $(wildcard $(RTL_DIR)/models/*.v)
MODELS := $(ROOT)/tests/unit/ICGx1_ASAP7_75t_R.sv
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style

TESTS := corr_align_tb lanes8_tb workload_tb reset_tb

.PHONY: test $(TESTS)

test: $(TESTS)

$(TESTS):
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module $@ -Mdir $(BUILD)/$@ $(RTL) $(MODELS) ksw_top_run.sv $@.sv > $(BUILD)/$@.build.log 2>&1 || (tail -20 $(BUILD)/$@.build.log; exit 1)
	cd $(ROOT) && $(BUILD)/$@/V$@ +verilator+quiet 2>&1 | tee $(BUILD)/$@.log
	grep -qx "BENCH PASS" $(BUILD)/$@.log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(BUILD)/$@.log
