# Balaka-HPU build and check targets. Every result is rebuilt from committed files.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all ci model-test cases-check bench-slice bench-top early-slice early-top signoff-slice signoff-top signoff clean

all: ci

# MODEL AND CASES
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases --exclude=README.rst

# FUNCTION
bench-slice:
	$(SIGNOFF) run signoff/hpu_slice.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/hpu_slice.bench

bench-top:
	$(SIGNOFF) run signoff/hpu_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/hpu_top.bench

# FLOWS
-include flow/hpu_slice/flow.mk
-include flow/hpu_top/flow.mk

# CONTINUOUS INTEGRATION
ci: model-test cases-check bench-slice bench-top slice-ci top-ci

clean:
	rm -rf build/*
