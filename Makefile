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

.PHONY: all test test-function test-placed bench mutants unit-tests model model-test
.PHONY: scan-ci scan-ci-shift scan-ci-broken early signoff own-checks clean

all: place

# Continuous integration
# The function checks run beside the flow through global placement, on 8 and
# 7 of the 15 cores. The checks of the placed design wait for both and then
# run five at a time: 4 threads for each flow session, 8 for signoff --early
# and one for each simulation. Each of their jobs prints its lines when it
# ends. Every group is a process group of its own, so that an interrupt
# stops them all, and the target fails if either side fails.
CI_FUNCTION_CORES ?= 8
CI_FLOW_CORES ?= 7
CI_PLACED_JOBS ?= 5
CI_PLACED_FLOW_CORES ?= 4
CI_PLACED_SIGNOFF_CORES ?= 8

test:
	@set -m; function=0; flow=0; groups=""; \
	trap 'kill -- $$groups 2>/dev/null; exit 130' INT TERM; \
	{ status=0; $(MAKE) --no-print-directory -k test-function SIGNOFF_CORES=$(CI_FUNCTION_CORES) 2>&1 \
	    | sed -u 's/^/function  /' || status=$$?; \
	  echo "function  ended after $$SECONDS s with status $$status"; exit $$status; } & \
	function_group=$$!; groups="-$$!"; \
	{ $(MAKE) --no-print-directory place FLOW_CORES=$(CI_FLOW_CORES) 2>&1 | sed -u 's/^/flow      /'; } & \
	groups="$$groups -$$!"; wait $$! || flow=1; \
	echo "flow      placement ended after $$SECONDS s with status $$flow"; \
	wait $$function_group || function=1; \
	if [ $$flow -eq 0 ]; then \
	  echo "flow      checking the placed design, $(CI_PLACED_JOBS) jobs at a time"; \
	  { $(MAKE) --no-print-directory -k -j$(CI_PLACED_JOBS) -Otarget test-placed \
	      FLOW_CORES=$(CI_PLACED_FLOW_CORES) SIGNOFF_CORES=$(CI_PLACED_SIGNOFF_CORES) 2>&1 \
	      | sed -u 's/^/flow      /'; } & \
	  groups="$$groups -$$!"; wait $$! || flow=1; \
	  echo "flow      ended after $$SECONDS s with status $$flow"; \
	else \
	  echo "flow      the placement failed, so the placed design was not checked"; \
	fi; \
	echo "test: function checks $$([ $$function -eq 0 ] && echo passed || echo FAILED)," \
	  "flow $$([ $$flow -eq 0 ] && echo passed || echo FAILED), $$SECONDS s in all"; \
	exit $$((function | flow))

test-function: bench unit-tests model-test

test-placed: flow-ci scan-ci early

# Sign-off function checks on the RTL and bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

# Directed unit tests of the project's own
unit-tests: reset-x-rtl
	tests/scan_clock/run.sh
	tests/reset_sync/run.sh

# Protocol models, outside continuous integration
model:
	$(MAKE) -C model all

model-test:
	python3 -m pytest -q tests/test_model.py

# Scan shift through the chains of the placed netlist, and a broken copy
scan-ci: scan-ci-shift scan-ci-broken

scan-ci-shift: $(FLOW_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$<

scan-ci-broken: $(FLOW_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory scan-shift-bad NETLIST=$<

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off on the final layout, then the project's own checks
# The own checks run after any verdict, four at a time; the target fails if
# either fails. SIGNOFF_ARGS=--record renews runs/signoff.csv from this
# run's figures.
SIGNOFF_ARGS ?=
OWN_CHECK_JOBS ?= 4
signoff: final
	rc=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) || rc=$$?; \
	$(MAKE) --no-print-directory -k -j$(OWN_CHECK_JOBS) -Otarget own-checks || rc=1; \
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
	  --synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk --pending signoff/pending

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
