# Lane unit tests, run from the repository root:
#   make -f tests/unit/Makefile unit            all tests with Verilator
#   make -f tests/unit/Makefile unit SIM=icarus all tests with Icarus
#   make -f tests/unit/Makefile unit-montmul CORRUPT=7   wrong expectation for vector 7, must fail

SIM ?= verilator
CORRUPT ?= -1
PYTHON ?= python3
UNIT_BUILD ?= build/rtl_lane/unit/$(SIM)
UNIT_VECTORS = $(UNIT_BUILD)/vectors

UNIT_LANE_RTL = rtl/ksw_pkg.sv rtl/ksw_montmul.sv rtl/ksw_redc.sv rtl/ksw_clock_gate.sv \
  rtl/ksw_keybank.sv rtl/ksw_accbank.sv rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v \
  $(sort $(wildcard rtl/ksw_lane_*.sv)) rtl/ksw_lane.sv tests/unit/ICGx1_ASAP7_75t_R.sv

.PHONY: unit unit-montmul unit-redc unit-lane unit-lane-lead unit-lane-other

unit: unit-montmul unit-redc unit-lane

# unit_run(name, top, sources, plusargs): build, run, then require the PASS line and no error
ifeq ($(SIM),icarus)
define unit_run
	iverilog -g2012 -o $(UNIT_BUILD)/$(1).vvp -s $(2) $(3)
	vvp -n $(UNIT_BUILD)/$(1).vvp $(4) | tee $(UNIT_BUILD)/$(1).log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/$(1).log
	! grep -q -i "UNIT FAIL\|error\|assert" $(UNIT_BUILD)/$(1).log
endef
else
define unit_run
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(2) \
	  --Mdir $(UNIT_BUILD)/$(1).obj -o $(1) $(3) > $(UNIT_BUILD)/$(1).build.log
	$(UNIT_BUILD)/$(1).obj/$(1) $(4) | tee $(UNIT_BUILD)/$(1).log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/$(1).log
	! grep -q -i "UNIT FAIL\|error\|assert" $(UNIT_BUILD)/$(1).log
endef
endif

unit-montmul:
	mkdir -p $(UNIT_VECTORS)
	$(PYTHON) tests/unit/make_vectors.py montmul $(UNIT_VECTORS) --corrupt $(CORRUPT)
	$(call unit_run,montmul,montmul_tb,rtl/ksw_montmul.sv tests/unit/montmul_tb.sv,+vectors=$(UNIT_VECTORS)/montmul.hex)

unit-redc:
	mkdir -p $(UNIT_VECTORS)
	$(PYTHON) tests/unit/make_vectors.py redc $(UNIT_VECTORS) --corrupt $(CORRUPT)
	$(call unit_run,redc,redc_tb,rtl/ksw_redc.sv tests/unit/redc_tb.sv,+vectors=$(UNIT_VECTORS)/redc.hex)

unit-lane: unit-lane-lead unit-lane-other

unit-lane-lead unit-lane-other:
	mkdir -p $(UNIT_VECTORS)
	$(PYTHON) tests/unit/make_vectors.py lane $(UNIT_VECTORS) --corrupt $(CORRUPT)
	$(call unit_run,$@,lane_tb,$(UNIT_LANE_RTL) tests/unit/lane_tb.sv,+vectors=$(UNIT_VECTORS)/ +lead_lane=$(if $(findstring lead,$@),1,0))
