# Top-level RTL tests: correction alignment, an eight-lane run, the workload's
# digit port spacing and the core reset boundary.
# Run from the repository root: make -C tests/rtl (BUILD=dir builds elsewhere,
# RTL_DIR=dir tests another copy of the RTL, RUN_ARGS=plusargs go to every test).
# make -C tests/rtl test8 builds the eight-lane derivative ksw_top8 (KSW_TOP8).

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rtl_tests
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/ksw_pkg.sv $(filter-out $(RTL_DIR)/ksw_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) $(wildcard $(RTL_DIR)/models/*.v)
MODELS := $(ROOT)/tests/unit/ICGx1_ASAP7_75t_R.sv
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR)

TESTS := corr_align_tb lanes8_tb workload_tb reset_tb
TESTS8 := $(addsuffix .top8,corr_align_tb lanes8_tb workload_tb reset_tb)

.PHONY: test test8 $(TESTS) $(TESTS8)

test: $(TESTS)
test8: $(TESTS8)

# test, build folder, defines
define run_test
	mkdir -p $(2)
	$(VERILATOR) $(3) --top-module $(1) -Mdir $(2)/$(1) $(RTL) $(MODELS) ksw_top_run.sv $(1).sv > $(2)/$(1).build.log 2>&1 || (tail -20 $(2)/$(1).build.log; exit 1)
	cd $(ROOT) && $(2)/$(1)/V$(1) +verilator+quiet $(RUN_ARGS) 2>&1 | tee $(2)/$(1).log
	grep -qx "BENCH PASS" $(2)/$(1).log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(2)/$(1).log
endef

$(TESTS):
	$(call run_test,$@,$(BUILD),)

$(TESTS8): %.top8:
	$(call run_test,$*,$(BUILD)/top8,+define+KSW_TOP8)
