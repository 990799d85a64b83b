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
	signoff run signoff/ubr.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/ubr.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

include flow/flow.mk
include flow/checks.mk
include flow/backend.mk

# the whole sign-off: every stage to gds, the command, then the hand-off
# views and the project's own checks, which run whatever the verdict; the
# target fails if the command or a check does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final check-power-sources
	@status=0; \
	signoff run signoff/ubr.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views final-image || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(FINAL_DIR)/ubr.odb SCAN_CHECK_DB=$(FINAL_DIR)/ubr.odb || status=1; \
	exit $$status

# the test command of the repository
test: model function flow-ci

clean:
	rm -rf build/*
