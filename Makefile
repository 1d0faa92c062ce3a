# LLC bank build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/llc_bank.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk
include tests/tests.mk
include tests/bist_faults.mk
include scripts/reports.mk
include scripts/views.mk

.PHONY: all test bench mutants unit-tests model model-test scan-ci early signoff own-checks clean

all: place

# Continuous integration: function checks, models' unit tests, placed flow
test: bench unit-tests model-test flow-ci scan-ci early

# Sign-off function checks on the RTL and bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

# Directed unit tests of the project's own
unit-tests: reset-x-rtl
	tests/scan_clock/run.sh

# Protocol models, outside continuous integration
model:
	$(MAKE) -C model all

model-test:
	python3 -m pytest -q tests/test_model.py

# Scan shift through the chains of the placed netlist, and a broken copy
scan-ci: $(FLOW_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$<
	$(MAKE) --no-print-directory scan-shift-bad NETLIST=$<

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off on the final layout, then the project's own checks
# The own checks run after any verdict; the target fails if either fails.
signoff: final
	rc=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT)/full || rc=$$?; \
	$(MAKE) --no-print-directory -k own-checks || rc=1; \
	exit $$rc

# Own checks on the final layout: floorplan and scan targets, SLVT share,
# utilization, scan shift and the four-state reset on the final netlist,
# clock skew and insertion delay in every mode and corner
# Each is a target of its own, so that make -k runs the rest after a miss.
OWN_CHECKS = own-floorplan own-scan-shift own-scan-stages own-scan-stages-bad own-scan-unknown-d own-scan-unknown-si-bad own-reset-x own-clock-report own-clock-report-bad check-routing-bad

.PHONY: $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

own-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_RESULTS)/6_final.odb \
	  --synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk

own-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_RESULTS)/6_final.v

own-scan-stages:
	$(MAKE) --no-print-directory scan-shift-stages NETLIST=$(FLOW_RESULTS)/6_final.v

own-scan-stages-bad:
	$(MAKE) --no-print-directory scan-shift-stages-bad NETLIST=$(FLOW_RESULTS)/6_final.v

own-scan-unknown-d:
	$(MAKE) --no-print-directory scan-shift-unknown-d NETLIST=$(FLOW_RESULTS)/6_final.v

own-scan-unknown-si-bad:
	$(MAKE) --no-print-directory scan-shift-unknown-si-bad NETLIST=$(FLOW_RESULTS)/6_final.v

own-reset-x:
	$(MAKE) --no-print-directory reset-x NETLIST=$(FLOW_RESULTS)/6_final.v

own-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(FLOW_RESULTS)/6_final.odb

own-clock-report-bad:
	$(MAKE) --no-print-directory clock-report-bad CLOCK_REPORT_ODB=$(FLOW_RESULTS)/6_final.odb

# Show the layer check failing on a signal wire above M7
check-routing-bad:
	openroad -python -exit tests/cases/bad_routing.py --odb $(FLOW_RESULTS)/6_final.odb \
	  --out $(FLOW_WORK)/bad_routing.odb
	! openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_WORK)/bad_routing.odb \
	  --synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk | tee $(FLOW_WORK)/bad_routing.log
	grep -q "signal_layers FAILED" $(FLOW_WORK)/bad_routing.log
	@echo "check-routing-bad: the check failed as expected"

clean:
	rm -rf build/*
