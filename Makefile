# LLC bank build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/llc_bank.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: all test bench mutants unit-tests model model-test early signoff clean

all: place

# Continuous integration: function checks, models' unit tests, placed flow
test: bench unit-tests model-test flow-ci early

# Sign-off function checks on the RTL and bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

# Directed unit tests of the project's own
unit-tests:
	tests/scan_clock/run.sh

# Protocol models, outside continuous integration
model:
	$(MAKE) -C model all

model-test:
	python3 -m pytest -q tests/test_model.py

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off on the final layout
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
