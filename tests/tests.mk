# Scan shift and reset simulations

SCAN_SHIFT_OUT := build/tests/scan_shift

.PHONY: scan-shift scan-shift-bad scan-shift-stages scan-shift-stages-bad scan-shift-unknown-d scan-shift-unknown-si-bad reset-x-rtl reset-x

# Shift through every chain of a gate netlist
scan-shift:
	@test -n "$(NETLIST)" || { echo "scan-shift: give NETLIST=path/to/netlist.v"; exit 1; }
	tests/scan_shift/run.sh $(NETLIST) --out $(SCAN_SHIFT_OUT)

# The same simulation on a copy with one SI pin moved onto another chain must fail
scan-shift-bad:
	@test -n "$(NETLIST)" || { echo "scan-shift-bad: give NETLIST=path/to/netlist.v"; exit 1; }
	mkdir -p $(SCAN_SHIFT_OUT)/bad
	python3 tests/cases/broken_scan_chain.py $(NETLIST) --out $(SCAN_SHIFT_OUT)/bad/broken.v
	bash -o pipefail -c '! tests/scan_shift/run.sh $(SCAN_SHIFT_OUT)/bad/broken.v --out $(SCAN_SHIFT_OUT)/bad | tee $(SCAN_SHIFT_OUT)/bad/run.log'
	grep -q "^SCAN_SHIFT FAIL .*chain 3 pattern" $(SCAN_SHIFT_OUT)/bad/run.log
	@echo "scan-shift-bad: the broken chain was caught"

# Shift with X on every synchronizer first stage whose data input moves in
# shift: the support for the hold exception into those stages in the scan
# shift constraints
SYNC_FIRST_STAGES := _sync\.meta\$$

scan-shift-stages:
	@test -n "$(NETLIST)" || { echo "scan-shift-stages: give NETLIST=path/to/netlist.v"; exit 1; }
	tests/scan_shift/run.sh $(NETLIST) --out $(SCAN_SHIFT_OUT)/stages --stages '$(SYNC_FIRST_STAGES)'

# The same watcher on flops of the APB registers, which sit on the chains,
# must fail
scan-shift-stages-bad:
	@test -n "$(NETLIST)" || { echo "scan-shift-stages-bad: give NETLIST=path/to/netlist.v"; exit 1; }
	mkdir -p $(SCAN_SHIFT_OUT)/stages_bad
	bash -o pipefail -c "! tests/scan_shift/run.sh $(NETLIST) --out $(SCAN_SHIFT_OUT)/stages_bad --stages '^u_apb_regs\.' | tee $(SCAN_SHIFT_OUT)/stages_bad/run.log"
	grep -q "^SCAN_SHIFT FAIL .*chain" $(SCAN_SHIFT_OUT)/stages_bad/run.log
	grep -q "stages forced to X" $(SCAN_SHIFT_OUT)/stages_bad/run.log
	@echo "scan-shift-stages-bad: X on chain flops was caught"

# Shift with every scan flop's functional data input read as X: the chains
# must still shift, since the scan enable deselects that input in shift
scan-shift-unknown-d:
	@test -n "$(NETLIST)" || { echo "scan-shift-unknown-d: give NETLIST=path/to/netlist.v"; exit 1; }
	tests/scan_shift/run.sh $(NETLIST) --out $(SCAN_SHIFT_OUT)/unknown_d --unknown-in-shift D

# The same with the scan input read as X must fail
scan-shift-unknown-si-bad:
	@test -n "$(NETLIST)" || { echo "scan-shift-unknown-si-bad: give NETLIST=path/to/netlist.v"; exit 1; }
	mkdir -p $(SCAN_SHIFT_OUT)/unknown_si
	bash -o pipefail -c "! tests/scan_shift/run.sh $(NETLIST) --out $(SCAN_SHIFT_OUT)/unknown_si --unknown-in-shift SI | tee $(SCAN_SHIFT_OUT)/unknown_si/run.log"
	grep -q "^SCAN_SHIFT FAIL .*chain" $(SCAN_SHIFT_OUT)/unknown_si/run.log
	grep -q "SI read as X in shift" $(SCAN_SHIFT_OUT)/unknown_si/run.log
	@echo "scan-shift-unknown-si-bad: X on the scan inputs was caught"

# Four-state reset on the RTL
reset-x-rtl:
	tests/reset_x/run.sh --rtl

# Four-state reset on a gate netlist
reset-x:
	@test -n "$(NETLIST)" || { echo "reset-x: give NETLIST=path/to/netlist.v"; exit 1; }
	tests/reset_x/run.sh $(NETLIST)
