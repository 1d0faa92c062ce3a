# Hand-off views

# The views are read from the final database that make signoff built, and
# make views does not build it. Run it after make signoff, with the same
# FLOW_VARIANT. Use -j 3 at most, since each Liberty corner and each mode's
# constraints take a timing session of their own.
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(FLOW_WORK)/views/$(FLOW_VARIANT)
VIEWS_PIN_ORDER ?= $(FLOW_WORK)/objects/asap7/llc_bank/$(FLOW_VARIANT)/pin_order.txt
VIEWS_RUN ?= $(FLOW_VARIANT)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_CORNERS = SS TT FF

VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/llc_bank_%.lib)
VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/llc_bank_%.spef)
VIEWS_SDC = $(FLOW_MODES:%=$(VIEWS_DIR)/llc_bank_%.sdc)
VIEWS_FILES = $(VIEWS_DIR)/llc_bank.gds $(VIEWS_DIR)/llc_bank.lef $(VIEWS_DIR)/llc_bank.v \
  $(VIEWS_DIR)/llc_bank.pins $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_LIBRARIES=$(VIEWS_WORK)/libraries.txt

.PHONY: views

# Build every view and compare the timing model with the block
views: $(VIEWS_FILES) $(VIEWS_DIR)/model_comparison.rst
	@echo "views: from $(FLOW_RESULTS)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) model_comparison.rst model_comparison.txt

# List the flow's libraries of each corner
$(VIEWS_WORK)/libraries.txt: $(VIEWS_ROOT)/flow/config.mk $(VIEWS_SCRIPTS)/libraries.mk $(FLOW_SRAM_LIBS)
	mkdir -p $(@D)
	$(MAKE) -s --no-print-directory -f $(VIEWS_SCRIPTS)/libraries.mk FLOW_HOME=$(FLOW_HOME) \
	  PROJECT_ROOT=$(VIEWS_ROOT) SRAM_LIB_DIR=$(FLOW_WORK)/sram libraries > $@.tmp
	mv $@.tmp $@

# GDS: the final layout, with the SRAMs as empty cells
$(VIEWS_DIR)/llc_bank.gds: $(FLOW_RESULTS)/6_final.gds $(VIEWS_SCRIPTS)/check_gds.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 $(VIEWS_SCRIPTS)/check_gds.py $@.tmp
	mv $@.tmp $@

# Pin order: the file the floorplan placed the pins from
$(VIEWS_DIR)/llc_bank.pins: $(VIEWS_PIN_ORDER) $(VIEWS_ODB) $(VIEWS_SCRIPTS)/check_pins.py
	mkdir -p $(@D)
	cp $< $@.tmp
	openroad -python -exit $(VIEWS_SCRIPTS)/check_pins.py --pins $@.tmp --odb $(VIEWS_ODB)
	mv $@.tmp $@

# LEF abstract
$(VIEWS_DIR)/llc_bank.lef: $(VIEWS_ODB) $(VIEWS_DIR)/llc_bank.pins $(VIEWS_SCRIPTS)/lef.tcl $(VIEWS_SCRIPTS)/check_lef.py
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.tmp openroad -no_init -exit $(VIEWS_SCRIPTS)/lef.tcl
	python3 $(VIEWS_SCRIPTS)/check_lef.py $@.tmp --pins $(VIEWS_DIR)/llc_bank.pins
	mv $@.tmp $@

# Netlist: the signed-off netlist, with the scan chains stitched
$(VIEWS_DIR)/llc_bank.v: $(FLOW_RESULTS)/6_final.v $(VIEWS_SCRIPTS)/check_netlist.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 $(VIEWS_SCRIPTS)/check_netlist.py $@.tmp
	mv $@.tmp $@

# SPEF of each corner
# The ASAP7 extraction rules have one process corner, so the flow's one
# OpenRCX extraction serves all three.
$(VIEWS_DIR)/llc_bank_%.spef: $(FLOW_RESULTS)/6_final.spef $(VIEWS_SCRIPTS)/check_spef.py
	mkdir -p $(@D)
	cp $< $@.tmp
	python3 $(VIEWS_SCRIPTS)/check_spef.py $@.tmp
	mv $@.tmp $@

# Constraints of each mode, with the three corners loaded
$(VIEWS_DIR)/llc_bank_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/libraries.txt $(VIEWS_SCRIPTS)/sdc.tcl \
  $(wildcard $(VIEWS_ROOT)/flow/sdc/*)
	cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SPEF=$(VIEWS_DIR)/llc_bank_CORNER.spef VIEWS_OUT=$@.tmp \
	  openroad -no_init -exit $(VIEWS_SCRIPTS)/sdc.tcl | tee $(VIEWS_WORK)/sdc_$*.log
	mv $@.tmp $@

# Timing model of each corner, one corner a session, and the block's own
# figures at its ports
$(VIEWS_DIR)/llc_bank_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/llc_bank_%.spef $(VIEWS_DIR)/llc_bank_func.sdc \
  $(VIEWS_WORK)/libraries.txt $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/llc_bank_$*.spef \
	  VIEWS_SDC=$(VIEWS_DIR)/llc_bank_func.sdc VIEWS_LIB=$@.tmp \
	  openroad -no_init -exit $(VIEWS_SCRIPTS)/liberty.tcl | tee $(VIEWS_WORK)/liberty_$*.log
	mv $@.tmp $@

# The model's figures at the same ports, read in a wrapper
$(VIEWS_WORK)/model_%.tsv: $(VIEWS_DIR)/llc_bank_%.lib $(VIEWS_DIR)/llc_bank.v $(VIEWS_DIR)/llc_bank_func.sdc \
  $(VIEWS_SCRIPTS)/compare_model.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	VIEWS_CORNER=$* VIEWS_WORK=$(VIEWS_WORK) VIEWS_LIB=$< VIEWS_NETLIST=$(VIEWS_DIR)/llc_bank.v \
	  VIEWS_SDC=$(VIEWS_DIR)/llc_bank_func.sdc VIEWS_OUT=$@.tmp \
	  sta -no_init -exit $(VIEWS_SCRIPTS)/compare_model.tcl | tee $(VIEWS_WORK)/model_$*.log
	mv $@.tmp $@

# Table of the model against the block
$(VIEWS_DIR)/model_comparison.rst: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/model_%.tsv) $(VIEWS_SCRIPTS)/compare_model.py
	python3 $(VIEWS_SCRIPTS)/compare_model.py --work $(VIEWS_WORK) --out $@ --run $(VIEWS_RUN)
