# Memory BIST run time and fault-load bad case

MBIST_OUT := build/tests/mbist
MBIST_JOBS ?= 3
MBIST_SEEDS ?= 1 2 3
MBIST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MBIST_BENCH = tb/sram_fault_pkg.sv tb/llc_tb_pkg.sv $(wildcard tb/models/fakeram7_*.sv) tb/llc_bank_tb.sv tb/mbist_tck_probe.sv
MBIST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module mbist_tck_probe -Itb -j $(MBIST_JOBS) -o bench

.PHONY: mbist-tck mbist-retire-cut-bad mbist-disable-unretired-bad

# Run the bench's BIST case on the RTL and count tck edges from the start
# request to done at the TAP
mbist-tck:
	mkdir -p $(MBIST_OUT)/rtl
	python3 tests/scan_shift/cell_models.py $(MBIST_RTL) --out $(MBIST_OUT)/rtl/cells.v
	@echo "mbist-tck: building the bench with the TAP cycle probe"
	$(MBIST_VERILATOR) --Mdir $(MBIST_OUT)/rtl/obj $(MBIST_RTL) $(MBIST_OUT)/rtl/cells.v $(MBIST_BENCH) \
	  > $(MBIST_OUT)/rtl/build.log 2>&1 \
	  || { tail -n 30 $(MBIST_OUT)/rtl/build.log; exit 1; }
	for seed in $(MBIST_SEEDS); do \
	  echo "mbist-tck: test=mbist seed $$seed"; \
	  $(MBIST_OUT)/rtl/obj/bench +test=mbist +seed=$$seed +period_ns=0.937 > $(MBIST_OUT)/rtl/seed$$seed.log 2>&1 || true; \
	  grep "^mbist_tck:\|^FIGURE" $(MBIST_OUT)/rtl/seed$$seed.log; \
	  grep -q "^BENCH PASS" $(MBIST_OUT)/rtl/seed$$seed.log || { echo "mbist-tck: seed $$seed did not pass"; exit 1; }; \
	  grep -q "^FIGURE mbist_tck_cycles" $(MBIST_OUT)/rtl/seed$$seed.log || { echo "mbist-tck: seed $$seed gave no tck count"; exit 1; }; \
	  if grep -q "MBIST_TCK FAIL" $(MBIST_OUT)/rtl/seed$$seed.log; then echo "mbist-tck: seed $$seed probe failed"; exit 1; fi; \
	done
	@echo "mbist-tck: done"

# The same case on RTL whose data words never retire their line must fail
# on the line that the double-bit word in data macro 5 should have retired
mbist-retire-cut-bad:
	rm -rf $(MBIST_OUT)/bad
	mkdir -p $(MBIST_OUT)/bad
	cp -r rtl $(MBIST_OUT)/bad/rtl
	patch -s -p1 -d $(MBIST_OUT)/bad < tests/cases/mbist_retire_cut.patch
	python3 tests/scan_shift/cell_models.py $(MBIST_RTL) --out $(MBIST_OUT)/bad/cells.v
	@echo "mbist-retire-cut-bad: building the bench on the patched RTL"
	$(MBIST_VERILATOR) --Mdir $(MBIST_OUT)/bad/obj $(patsubst rtl/%,$(MBIST_OUT)/bad/rtl/%,$(MBIST_RTL)) \
	  $(MBIST_OUT)/bad/cells.v $(MBIST_BENCH) \
	  > $(MBIST_OUT)/bad/build.log 2>&1 || { tail -n 30 $(MBIST_OUT)/bad/build.log; exit 1; }
	@echo "mbist-retire-cut-bad: test=mbist seed 1"
	$(MBIST_OUT)/bad/obj/bench +test=mbist +seed=1 +period_ns=0.937 > $(MBIST_OUT)/bad/run.log 2>&1 || true
	grep -m 5 "^ERROR" $(MBIST_OUT)/bad/run.log
	! grep -q "^BENCH PASS" $(MBIST_OUT)/bad/run.log
	grep -q "^BENCH FAIL" $(MBIST_OUT)/bad/run.log
	grep -q "FMAP_LINES of set 42 is .*expected retired 28" $(MBIST_OUT)/bad/run.log
	@echo "mbist-retire-cut-bad: the missing retired line was caught"

# The same case on RTL whose stuck tag column disables the way without
# retiring its lines must fail on a set where way 5 is not retired
mbist-disable-unretired-bad:
	rm -rf $(MBIST_OUT)/disable_bad
	mkdir -p $(MBIST_OUT)/disable_bad
	cp -r rtl $(MBIST_OUT)/disable_bad/rtl
	patch -s -p1 -d $(MBIST_OUT)/disable_bad < tests/cases/mbist_disable_unretired.patch
	python3 tests/scan_shift/cell_models.py $(MBIST_RTL) --out $(MBIST_OUT)/disable_bad/cells.v
	@echo "mbist-disable-unretired-bad: building the bench on the patched RTL"
	$(MBIST_VERILATOR) --Mdir $(MBIST_OUT)/disable_bad/obj $(patsubst rtl/%,$(MBIST_OUT)/disable_bad/rtl/%,$(MBIST_RTL)) \
	  $(MBIST_OUT)/disable_bad/cells.v $(MBIST_BENCH) \
	  > $(MBIST_OUT)/disable_bad/build.log 2>&1 || { tail -n 30 $(MBIST_OUT)/disable_bad/build.log; exit 1; }
	@echo "mbist-disable-unretired-bad: test=mbist seed 1"
	$(MBIST_OUT)/disable_bad/obj/bench +test=mbist +seed=1 +period_ns=0.937 > $(MBIST_OUT)/disable_bad/run.log 2>&1 || true
	grep -m 5 "^ERROR" $(MBIST_OUT)/disable_bad/run.log
	! grep -q "^BENCH PASS" $(MBIST_OUT)/disable_bad/run.log
	grep -q "^BENCH FAIL" $(MBIST_OUT)/disable_bad/run.log
	grep -q "FMAP_LINES of set 1 is .*expected retired 20" $(MBIST_OUT)/disable_bad/run.log
	@echo "mbist-disable-unretired-bad: the unretired lines of the disabled way were caught"

# The spare migration case on RTL that frees the wrong error-table entry when
# a line migrates must fail. In entry 2's compare, bit 1 of the line reads
# as 1 (the mutant that survived the bench before). The migrating line in
# way 0 then keeps its entry when it sits in entry 2, so every later pair
# finds one entry less, and the last pairs find the table full.
MIGRATE_BAD_OUT := build/tests/migrate_bad
MIGRATE_BENCH = tb/sram_fault_pkg.sv tb/llc_tb_pkg.sv $(wildcard tb/models/fakeram7_*.sv) tb/llc_bank_tb.sv

.PHONY: migrate-release-bad

migrate-release-bad:
	rm -rf $(MIGRATE_BAD_OUT)
	mkdir -p $(MIGRATE_BAD_OUT)
	cp -r rtl $(MIGRATE_BAD_OUT)/rtl
	patch -s -p1 -d $(MIGRATE_BAD_OUT) < tests/cases/migrate_release_bit.patch
	python3 tests/scan_shift/cell_models.py $(MBIST_RTL) --out $(MIGRATE_BAD_OUT)/cells.v
	@echo "migrate-release-bad: building the bench on the patched RTL"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module llc_bank_tb \
	  -Itb -j $(MBIST_JOBS) -o bench --Mdir $(MIGRATE_BAD_OUT)/obj \
	  $(patsubst rtl/%,$(MIGRATE_BAD_OUT)/rtl/%,$(MBIST_RTL)) $(MIGRATE_BAD_OUT)/cells.v $(MIGRATE_BENCH) \
	  > $(MIGRATE_BAD_OUT)/build.log 2>&1 || { tail -n 30 $(MIGRATE_BAD_OUT)/build.log; exit 1; }
	@echo "migrate-release-bad: test=migrate seed 1"
	$(MIGRATE_BAD_OUT)/obj/bench +test=migrate +seed=1 +period_ns=0.937 > $(MIGRATE_BAD_OUT)/run.log 2>&1 || true
	grep -m 5 "^ERROR" $(MIGRATE_BAD_OUT)/run.log
	! grep -q "^BENCH PASS" $(MIGRATE_BAD_OUT)/run.log
	grep -q "^BENCH FAIL" $(MIGRATE_BAD_OUT)/run.log
	grep -q "FMAP_LINES of set 1[01][0-9] is" $(MIGRATE_BAD_OUT)/run.log
	@echo "migrate-release-bad: the wrongly freed error-table entry was caught"
