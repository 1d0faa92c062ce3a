# Layout reports of the project's own

REPORTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_REPORT_ODB ?= build/flow/results/asap7/llc_bank/base/6_final.odb
CLOCK_REPORT_OUT ?= build/reports/clock
CLOCK_REPORT_ARGS ?=
CLOCK_BAD_OUT = $(CLOCK_REPORT_OUT)/bad

.PHONY: clock-report clock-report-bad

# Clock insertion, skew and slew in every mode and corner
clock-report:
	cd $(REPORTS_ROOT) && python3 scripts/clock_report.py --odb $(CLOCK_REPORT_ODB) --out $(CLOCK_REPORT_OUT) $(CLOCK_REPORT_ARGS)

# Show the clock report failing on a broken tree
# One SRAM clock gate and one port register are clocked from the root net,
# and the functional mode at the typical corner is enough to show both. The
# broken netlist no longer matches the SPEF, so its parasitics are estimated
# from placement.
clock-report-bad:
	mkdir -p $(REPORTS_ROOT)/$(CLOCK_BAD_OUT)
	cd $(REPORTS_ROOT) && openroad -python -exit tests/cases/bad_clock_tree.py --odb $(CLOCK_REPORT_ODB) \
	  --out $(CLOCK_BAD_OUT)/bad_clock_tree.odb --list $(CLOCK_BAD_OUT)/broken.txt
	cd $(REPORTS_ROOT) && if python3 scripts/clock_report.py --odb $(CLOCK_BAD_OUT)/bad_clock_tree.odb --estimate \
	  --out $(CLOCK_BAD_OUT) --modes func --corners typical; then \
	  echo "clock-report-bad: the report passed a broken clock tree"; exit 1; fi
	cd $(REPORTS_ROOT) && python3 tests/cases/bad_clock_tree.py --list $(CLOCK_BAD_OUT)/broken.txt \
	  --check $(CLOCK_BAD_OUT)/report.txt
