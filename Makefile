# skye-fec build and test entry points
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

export TMPDIR ?= /tmp

.PHONY: all test test-function test-model test-flow cases bench mutants early floorplan-check signoff clean

all: test

-include flow/part.mk
-include flow/top.mk

# model self-check and case regeneration
test-model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# bench, design rules and mutants through the sign-off command
bench:
	$(SIGNOFF) run signoff/fec_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/fec_top.toml --only lock,design,bench,mutants --out build/signoff/mutants

test-function: test-model mutants

# the README's test command: what CI runs on every landing
test: test-function test-flow
