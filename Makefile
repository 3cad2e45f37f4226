# skye-fec build and test entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all test test-function test-model test-flow cases bench mutants unit part-early check-negative mode-check handoff

all: test

-include flow/part.mk
-include flow/top.mk
-include flow/signoff.mk
-include flow/handoff.mk

# model self-check and case regeneration
test-model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# bench, design rules and mutants through the sign-off command
bench:
	$(SIGNOFF) run signoff/fec_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/fec_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

# partition unit tests at CHIEN_P = 64, 32 and 128, and the syndrome memory's queue tests
unit:
	tests/unit/run_part.sh

test-function: test-model mutants unit

# placement of the partition, the top on its abstract, the floorplan checks
# and the early sign-off of both levels
part-early: build/fec_part/place.odb
	$(SIGNOFF) run signoff/fec_part.toml --early build/fec_part/place.odb

# each floorplan check must fail on a bad copy of its database
check-negative: build/fec_part/place.odb build/fec_top/place.odb
	CHECK_IN=build/fec_part/place.odb CHECK_OUT=build/fec_part/bad_pin.odb \
	  openroad -exit -no_init -no_splash tests/floorplan/bad_pin.tcl > build/fec_part/logs/bad_pin.log 2>&1
	! PART_CHECK_DB=build/fec_part/bad_pin.odb openroad -exit -no_init -no_splash flow/common/check_floorplan.tcl > build/fec_part/logs/check_bad_pin.log 2>&1
	grep -q "FAIL pin_side" build/fec_part/logs/check_bad_pin.log
	CHECK_IN=build/fec_top/place.odb CHECK_OUT=build/fec_top/wide_channel.odb \
	  openroad -exit -no_init -no_splash tests/floorplan/wide_channel.tcl > build/fec_top/logs/wide_channel.log 2>&1
	! TOP_CHECK_ODB=build/fec_top/wide_channel.odb openroad -exit -no_init -no_splash flow/common/check_top_floorplan.tcl > build/fec_top/logs/check_wide_channel.log 2>&1
	grep -q "FAIL channel u_part0 to u_part1: 13.000 um" build/fec_top/logs/check_wide_channel.log
	@echo "floorplan checks fail on both bad copies"

# Each mode of a session that times several reads exactly the constraints
# of a fresh session of that mode, and reading with read_sdc alone fails.
mode-check: build/fec_top/place.odb
	flow/check/mode_sdc.sh build/fec_top/place.odb build/fec_part/views/fec_part_ss.lib
	! flow/check/mode_sdc.sh --plain build/fec_top/place.odb build/fec_part/views/fec_part_ss.lib > build/mode_sdc_plain.log 2>&1
	grep -q "MODE CHECK FAIL: a mode's constraints differ" build/mode_sdc_plain.log
	@echo "the mode check fails on sessions that read each mode by read_sdc alone"

# Two make runs, so that the second one finds the partition's timing view
# (TOP_PART_LIB is read when make starts) and the top is timed through the
# partitions as in the full flow. Within each, the steps that share no
# output run side by side: the partition's early sign-off beside the whole
# top chain.
test-flow:
	$(MAKE) --no-print-directory -j2 part-check part-abstract
	$(MAKE) --no-print-directory -j4 part-early top-check top-early check-negative mode-check

# The README's test command, which CI runs on every landing. The function
# checks and the flow run side by side, each with its own log.
test:
	@mkdir -p build
	@$(MAKE) --no-print-directory test-function > build/test-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory test-flow > build/test-flow.log 2>&1 & flow=$$!; \
	wait $$function; function_status=$$?; wait $$flow; flow_status=$$?; \
	echo "test-function: exit $$function_status"; tail -n 25 build/test-function.log; \
	echo "test-flow: exit $$flow_status"; tail -n 25 build/test-flow.log; \
	test $$function_status = 0 && test $$flow_status = 0
