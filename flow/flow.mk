# Physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/llc_bank/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/llc_bank/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/llc_bank/$(FLOW_VARIANT)
FLOW_SRAM_LIBS = $(foreach macro,fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256 fakeram7_64x21,$(FLOW_WORK)/sram/$(macro).lib)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  SRAM_LIB_DIR=$(FLOW_WORK)/sram \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(FLOW_ARGS)

FLOW_MODES = func scan_shift scan_capture mbist

.PHONY: sram-libs synth floorplan place cts route eco final
.PHONY: flow-checks check-floorplan check-floorplan-bad flow-ci

# Build run-time SRAM views
sram-libs: $(FLOW_SRAM_LIBS)

$(FLOW_SRAM_LIBS) &: $(FLOW_ROOT)/flow/sram_liberty.py
	python3 $< --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(FLOW_WORK)/sram

# Run ORFS stages
synth: sram-libs
	cd $(FLOW_ROOT) && $(ORFS) synth

floorplan: synth
	cd $(FLOW_ROOT) && $(ORFS) floorplan

place: floorplan
	cd $(FLOW_ROOT) && $(ORFS) 3_3_place_gp

cts: place
	cd $(FLOW_ROOT) && $(ORFS) cts

route: cts
	cd $(FLOW_ROOT) && $(ORFS) $(FLOW_RESULTS)/5_2_route.odb

# ECO stage on the routed database (flow/eco.tcl), in place of the flow's
# fill stage when LLC_ECO=1: a scan shift session writes the hold needs of
# that mode from the extracted routes, and a functional session makes the
# edits, routes the design again and places the filler cells (5_2_eco.odb);
# a last session swaps threshold voltages on the setup misses of the routed
# database and writes 5_2_eco_vt.odb, which the port sessions below read.
# LLC_ECO_SHIFT_MARGIN is the hold margin in ps that the scan shift needs are
# read against: at 5 on c5, the edits and the new routes took paths that had
# passed by a few ps (the fill inputs) below zero.
LLC_ECO_SHIFT_MARGIN ?= 10
# LLC_ECO_TAG_CLOCK_CELL is the delay cell that the functional session puts
# between each tag macro's clock tap and its clock gate (flow/eco.tcl, step
# 0b; none leaves them out), since run r2.
LLC_ECO_TAG_CLOCK_CELL ?= HB3xp67_ASAP7_75t_L
ECO_RUN = cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=flow/eco.tcl LLC_ECO_IN=5_2_route.odb \
  LLC_ECO_SPEF=5_2_eco_before.spef LLC_ECO_NEEDS=5_2_eco_shift_needs.txt LLC_ECO_SHIFT_MARGIN=$(LLC_ECO_SHIFT_MARGIN) \
  LLC_ECO_TAG_CLOCK_CELL=$(LLC_ECO_TAG_CLOCK_CELL)

$(FLOW_RESULTS)/5_2_eco_shift_needs.txt: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_ROOT)/flow/eco.tcl $(wildcard $(FLOW_ROOT)/flow/sdc/*)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_scan_shift LLC_ECO_MODE=scan_shift

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_eco_shift_needs.txt
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_func LLC_ECO_MODE=func LLC_ECO_OUT=5_2_eco.odb LLC_ECO_ROUTE=1

# Threshold voltage swaps on the setup misses of the routed ECO database
# (flow/eco_setup.tcl), read on the extraction that the functional session
# wrote after routing; they keep every wire. LLC_ECO_VT_MARGIN is the setup
# margin in ps that the swaps work to, and LLC_ECO_VT_HOLD_GUARD the hold in
# ps at FF that a swapped cell on a port or macro path must leave.
LLC_ECO_SETUP_ROUNDS ?= 4
LLC_ECO_VT_MARGIN ?= 10
LLC_ECO_VT_HOLD_GUARD ?= 30
# LLC_ECO_TAG_HOLD_GUARD is the input hold in ps at FF that a tag macro must
# keep for its clock delay cell to go one flavour slower (flow/eco_setup.tcl).
LLC_ECO_TAG_HOLD_GUARD ?= 5
$(FLOW_RESULTS)/5_2_eco_vt.odb: $(FLOW_RESULTS)/5_2_eco.odb $(FLOW_ROOT)/flow/eco_setup.tcl
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_2_eco_setup \
	  LLC_ECO_IN=5_2_eco.odb LLC_ECO_SPEF=5_2_eco_after.spef LLC_ECO_OUT=5_2_eco_vt.odb \
	  LLC_ECO_SETUP_ROUNDS=$(LLC_ECO_SETUP_ROUNDS) LLC_ECO_VT_MARGIN=$(LLC_ECO_VT_MARGIN) LLC_ECO_VT_HOLD_GUARD=$(LLC_ECO_VT_HOLD_GUARD) \
	  LLC_ECO_TAG_HOLD_GUARD=$(LLC_ECO_TAG_HOLD_GUARD)

# Port sessions on the threshold voltage database (flow/eco_ports.tcl): a
# scan shift session writes the hold needs of the input port paths, and a
# functional session buffers scan_en at its port, swaps the clock cells above
# late clk port registers one flavour faster, feeds the clock cells of the
# port registers still late at SS, TT or FF from a clock branch of their own
# with a chain of delay cells, meets the scan shift needs by a moved clock
# pin or a delay cell, routes the whole design again and writes
# 5_3_eco_ports.odb; a last session (flow/eco_port_tune.tcl) sets the
# flavours of each branch's cells on the routed extraction, mends the hold
# misses left by slower flavours and writes 5_3_fillcell.odb, which the
# final stage reads. In ps: the largest distance
# of a port register from the mean clock arrival that the edits leave at
# each corner (the specification's bound is 5% of the period, 46.85 ps, and
# sign-off read the worst register 5.1 ps nearer the mean than this
# session's own reading on r2), the functional setup at SS and hold at FF that an edit
# keeps, and the scan shift hold margin; in um: how far a clock pin may
# move. The scan shift margin is below zero on purpose: on r2's threshold
# voltage database this session's extraction read the scan shift hold of
# the input port paths 6.8 ps below sign-off's at FF and 7.3 ps at SS
# (u_req_port.capture_data[112] and [190], u_rsp_port.credits[2]), so -2
# here stands for about +5 ps at sign-off.
LLC_ECO_PORT_SKEW_TARGET ?= 42
LLC_ECO_PORT_SETUP_GUARD ?= 5
LLC_ECO_PORT_HOLD_GUARD ?= 5
LLC_ECO_PORT_SHIFT_MARGIN ?= -2
LLC_ECO_PORT_LEAF_REACH ?= 40
LLC_ECO_PORT_ROUTE ?= 1
PORTS_RUN = cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=flow/eco_ports.tcl LLC_ECO_IN=5_2_eco_vt.odb \
  LLC_ECO_SPEF=5_2_eco_after.spef LLC_ECO_NEEDS=5_3_eco_port_needs.txt \
  LLC_ECO_PORT_SKEW_TARGET=$(LLC_ECO_PORT_SKEW_TARGET) LLC_ECO_PORT_SETUP_GUARD=$(LLC_ECO_PORT_SETUP_GUARD) \
  LLC_ECO_PORT_HOLD_GUARD=$(LLC_ECO_PORT_HOLD_GUARD) LLC_ECO_PORT_SHIFT_MARGIN=$(LLC_ECO_PORT_SHIFT_MARGIN) \
  LLC_ECO_PORT_LEAF_REACH=$(LLC_ECO_PORT_LEAF_REACH)

$(FLOW_RESULTS)/5_3_eco_port_needs.txt: $(FLOW_RESULTS)/5_2_eco_vt.odb $(FLOW_ROOT)/flow/eco_ports.tcl \
  $(FLOW_ROOT)/flow/eco_port_common.tcl $(FLOW_ROOT)/flow/eco_liberty.tcl $(wildcard $(FLOW_ROOT)/flow/sdc/*)
	$(PORTS_RUN) RUN_LOG_NAME_STEM=5_3_eco_ports_scan_shift LLC_ECO_MODE=scan_shift

$(FLOW_RESULTS)/5_3_eco_ports.odb: $(FLOW_RESULTS)/5_3_eco_port_needs.txt
	$(PORTS_RUN) RUN_LOG_NAME_STEM=5_3_eco_ports_func LLC_ECO_MODE=func LLC_ECO_OUT=5_3_eco_ports.odb \
	  LLC_ECO_ROUTE=$(LLC_ECO_PORT_ROUTE)

# The port branches' flavours on the routed extraction (flow/eco_port_tune.tcl)
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_3_eco_ports.odb $(FLOW_ROOT)/flow/eco_port_tune.tcl
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=flow/eco_port_tune.tcl RUN_LOG_NAME_STEM=5_3_eco_port_tune \
	  LLC_ECO_IN=5_3_eco_ports.odb LLC_ECO_SPEF=5_3_eco_ports.spef LLC_ECO_OUT=5_3_fillcell.odb \
	  LLC_ECO_PORT_SKEW_TARGET=$(LLC_ECO_PORT_SKEW_TARGET) LLC_ECO_PORT_SETUP_GUARD=$(LLC_ECO_PORT_SETUP_GUARD) \
	  LLC_ECO_PORT_HOLD_GUARD=$(LLC_ECO_PORT_HOLD_GUARD)

eco: route
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/Makefile $(FLOW_RESULTS)/5_3_fillcell.odb

# The ECO stage is on by default since run c6, whose ECO database passed
# sign-off's routing, drc and lvs once the stage wrote its database before
# extracting it (runs/flow_c6.rst). LLC_ECO=0 builds the stages of release
# 1.0 (dd8aaff) instead: the flow's own fill stage after detailed routing.
# Both paths write 5_3_fillcell.odb, so switching needs a variant of its own
# (FLOW_VARIANT) or a clean results folder.
LLC_ECO ?= 1
ifeq ($(LLC_ECO),1)
final: eco
	cd $(FLOW_ROOT) && $(ORFS) finish
else
final: route
	cd $(FLOW_ROOT) && $(ORFS) route finish
endif

# Check the placed design
flow-checks: place
	cd $(FLOW_ROOT) && $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow FLOW_STAGE=3_3_place_gp
	grep -q "check_flow: all checks passed" $(FLOW_LOGS)/check_flow.log
	cd $(FLOW_ROOT) && for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=flow/check_mode.tcl RUN_LOG_NAME_STEM=check_$$mode LLC_MODE=$$mode FLOW_STAGE=3_3_place_gp \
	    > /dev/null && grep "check_mode:" $(FLOW_LOGS)/check_$$mode.log; done
	for mode in $(FLOW_MODES); do grep -q "check_mode: $$mode passed" $(FLOW_LOGS)/check_$$mode.log || exit 1; done

check-floorplan: place
	cd $(FLOW_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk \
	  --pending signoff/pending

# Show the floorplan check failing on a bad placement
check-floorplan-bad: place
	cd $(FLOW_ROOT) && openroad -python -exit tests/cases/bad_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/bad_floorplan.odb
	cd $(FLOW_ROOT) && if openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_WORK)/bad_floorplan.odb \
	  --synth $(FLOW_RESULTS)/1_synth.odb --config flow/config.mk --pending signoff/pending > $(FLOW_WORK)/bad_floorplan.log; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	for name in die_area data_macro_0 pin_sides scan_ports scan_lockups; do \
	  grep -q "check_floorplan: $$name FAILED" $(FLOW_WORK)/bad_floorplan.log || \
	  { echo "check-floorplan-bad: $$name passed on the bad floorplan"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed as expected"

flow-ci: flow-checks check-floorplan check-floorplan-bad

# Write the placed netlist for the scan shift simulation
$(FLOW_RESULTS)/3_3_place_gp.v: place
	echo 'read_db $(FLOW_RESULTS)/3_3_place_gp.odb; write_verilog $@' > $(FLOW_WORK)/write_place_netlist.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_place_netlist.tcl
