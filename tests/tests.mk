# Tests and landing checks, included by the Makefile

CI_SIGNOFF_OUT := $(BUILD)/signoff-ci

.PHONY: test test-model test-unit test-bench test-rtl test-xcheck \
        test-bench8 test-rtl8 test-xcheck8 \
        signoff-function signoff-early ci ci-function ci-flow

# simulation tests
test: test-model test-unit test-bench test-rtl test-xcheck

test-model:
	python3 -m pytest -q tests/model

test-unit:
	$(MAKE) -f tests/unit/Makefile unit

test-bench:
	bash tests/run_bench.sh

test-rtl:
	$(MAKE) -C tests/rtl test

test-xcheck:
	bash tests/xcheck/run.sh

# the eight-lane derivative ksw_top8
test-bench8:
	DESIGN=designs/ksw_top8.json bash tests/run_bench.sh

test-rtl8:
	$(MAKE) -C tests/rtl test8

test-xcheck8:
	DESIGN=designs/ksw_top8.json bash tests/xcheck/run.sh

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/ksw_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_SIGNOFF_OUT)/ksw_top
	signoff run signoff/ksw_lane.toml --only lock,design,bench,coverage -j 4 --out $(CI_SIGNOFF_OUT)/ksw_lane
	signoff run signoff/ksw_top8.toml --only lock,design,bench -j 4 --out $(CI_SIGNOFF_OUT)/ksw_top8

# constraints and taps before routing, on the placed lane and both tops'
# netlists
signoff-early: $(LANE)/4_place.odb $(BUILD)/ksw_top/1_synth.v top8-synth
	signoff run signoff/ksw_lane.toml --early $(LANE)/4_place.odb --out $(CI_SIGNOFF_OUT)/ksw_lane.early
	signoff run signoff/ksw_top.toml --early $(BUILD)/ksw_top/1_synth.v --out $(CI_SIGNOFF_OUT)/ksw_top.early
	signoff run signoff/ksw_top8.toml --early $(BUILD)/ksw_top8/1_synth.v --out $(CI_SIGNOFF_OUT)/ksw_top8.early

# everything a landing needs, in two chains that .ci/run starts side by side
# The flow chain runs the lane's placement and both tops' synthesis side by
# side.
ci-function: test signoff-function

ci-flow:
	$(MAKE) kit
	$(MAKE) -j 3 lane-place top-synth top8-synth
	$(MAKE) check-floorplan check-withdrawn signoff-early

ci: ci-function ci-flow
