SHELL := /bin/bash
.DEFAULT_GOAL := test
NUM_CORES ?= 8
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: test model model-test cases-check bench params
.PHONY: signoff-ci-top signoff-ci-slice

# CI SUITE
CI_STEPS = model-test cases-check params signoff-ci-top signoff-ci-slice \
	ci-slice-place early-slice early-top check-floorplan check-floorplan-selftest

test:
	scripts/run_steps.sh $(CI_STEPS)

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model all

# REFERENCE MODEL
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases-check:
	python3 model/gen_cases.py --check

# BENCH
bench:
	scripts/run_bench.sh

params:
	scripts/check_params.sh

# SIGNOFF, FUNCTION
signoff-ci-top:
	signoff run signoff/rbd_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci/rbd_top

signoff-ci-slice:
	signoff run signoff/rbd_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci/rbd_slice
