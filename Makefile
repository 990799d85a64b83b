SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 8
EQ_TAPS ?= 4
export NUM_THREADS EQ_TAPS

.PHONY: all test model cases bench function signoff clean

all: test

# reference model and the files generated from it
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_sine_table.py

# function checks of the sign-off command: bench alone, or with coverage and mutants
bench:
	signoff run signoff/ubr.toml $(SIGNOFF_HANDOFF) --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/ubr.toml $(SIGNOFF_HANDOFF) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk

# the whole sign-off: every stage to gds, the command on the hand-off, then
# the views and their sdc check, the stall and carrier loop path reports,
# the hold reports, the hand-off checksums and the project's own checks
# with the margins, which run whatever the verdict; the target fails if
# the command or a check does. SIGNOFF_ARGS=--release applies the release
# bars and compares runs/signoff.csv, which SIGNOFF_ARGS=--record renews.
SIGNOFF_ARGS ?=
signoff: metal-eco check-power-sources
	@status=0; \
	signoff run signoff/ubr.toml $(SIGNOFF_HANDOFF) -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views final-image path-reports hold-reports handoff-checksums \
	  $(if $(filter 0,$(METAL_ECO_ROWS)),,mask-diff) || status=1; \
	$(MAKE) --no-print-directory check-views-sdc || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(HANDOFF_DB) SCAN_CHECK_DB=$(HANDOFF_DB) || status=1; \
	exit $$status

# the test command of the repository: the function checks and the flow
# through global placement are independent, so they run side by side on
# the machine's 15 cores with their thread counts pinned
CI_FUNCTION_JOBS ?= 7
CI_FLOW_THREADS ?= 8
.PHONY: ci-function ci-flow
test:
	$(MAKE) --no-print-directory -j2 -Otarget ci-function ci-flow

ci-function: model
	$(MAKE) --no-print-directory function NUM_THREADS=$(CI_FUNCTION_JOBS)

ci-flow:
	$(MAKE) --no-print-directory flow-ci NUM_THREADS=$(CI_FLOW_THREADS)

clean:
	rm -rf build/*
