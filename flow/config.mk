# llc_bank ORFS configuration

# Design
export PLATFORM = asap7
export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_ROOT)/flow
export LLC_FLOW_DIR = $(FLOW_DIR)
SRAM_LIB_DIR ?= $(PROJECT_ROOT)/build/flow/sram
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sdc/func.sdc

# SRAM macros
SRAM_MACROS = fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro).lib)

# Threshold voltages
# LVT comes first, so flops, clock buffers and ties are LVT. RVT must stay
# loaded because the port drivers of the SDC are BUFx4_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# The SRAM views are typical only, so the same copy is read at both corners
# and the SDC derates the macros by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/hooks/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan
# The outline is fixed at RTL freeze: the 279.738 um square that the frozen
# RTL gave at 52% starting utilization with a 2 um core margin (run c1).
export DIE_AREA = 0 0 279.738 279.738
export CORE_AREA = 2 2 277.738 277.738
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export FLOORPLAN_PY = $(FLOW_DIR)/floorplan.py
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place_repair.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.010
export SETUP_SLACK_MARGIN = 0.000
export TNS_END_PERCENT = 100

# Design rule margins, percent of the library limits
# Run c1 repaired slew on global routing estimates and ended with 108 pins
# over the 320 ps limit at SS after routing, the worst at 379 ps (18% over).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts.tcl
export LLC_FLOW_SDC = $(SDC_FILE)

# The default sink clusters left leaf nets of the clock gates' subtrees up to
# 108 um long, at 207 ps of register clock slew at TT on s6. Clusters of at
# most 16 sinks within 30 um gave 70 ps on s7, with setup and hold within
# 2 ps of s6.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30

# Global route
# On s3 the stock repair after global routing took 83 of the stage's 93
# minutes, mostly in hold repair, and left setup at -103 ps against -96 ps
# before it. The hook repairs design rules and setup only (s6g: setup -73.2
# to -21.8 ps, hold -65.9 to -70.3 ps, with routing parasitics).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/grt_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The first pass of s2q took 72 minutes and left 28,598 markers, so the router
# is bounded: a non-converging run ends with its database and report written.
export DETAILED_ROUTE_END_ITERATION = 24

# Hold repair after global routing (flow/hooks/grt_hold.tcl), in ps
# The scan shift hold is the extra hold that the input capture registers
# need in scan shift over functional mode (c3 sign-off: a median of 49 ps at
# SS over the endpoints that missed in shift). On c3's global routes a hold
# margin of 15 ps left 6,830 endpoints to repair, and 5 ps 1,249.
export LLC_GRT_SHIFT_HOLD = 50
export LLC_GRT_HOLD_MARGIN = 5
export LLC_GRT_SETUP_MARGIN = 10

# Hold cell trim before detailed routing (flow/hooks/route_pre.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/route_pre.tcl

# The ASAP7 technology LEF has no antenna rules, so there is nothing to
# repair. repair_antennas still ran for over 25 minutes on this block without
# output, so both of its passes are skipped.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO rounds on the routed database (flow/eco.tcl)
# Margins in ps over the specification's zero slack: the typical corner,
# which sign-off also reads, lies between the two read in the flow.
export LLC_ECO_HOLD_MARGIN = 10
export LLC_ECO_SETUP_MARGIN = 5
# Functional setup margin that a scan shift delay cell must leave on its
# path (flow/eco.tcl, step 5). The same port paths read about 8 ps less in
# scan capture at sign-off (c6: req_valid into u_req_port.req_ready -3.1 ps
# in func, -11.6 ps in scan_capture), which the functional session does not
# time.
export LLC_ECO_SHIFT_SETUP_MARGIN = 20
# Slew and capacitance margin, percent of the library limits
export LLC_ECO_SLEW_MARGIN = 10
# A delay cell whose loads see more slew than this, in ps at either corner,
# gets a buffer beside it (flow/eco.tcl, step 2): the limit is 320 ps at SS,
# and the 16 such nets of c4 read 330 to 410 ps.
export LLC_ECO_DELAY_SLEW = 250
export LLC_ECO_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Buffer for the loads of a net over the slew limit less the margin above,
# at the far end of its wire (flow/eco.tcl, step 2b)
export LLC_ECO_FAR_LOAD_BUFFER = BUFx6f_ASAP7_75t_L
# Clock leaves with a sink slew above this, in ps at either corner, are split.
# The specification allows 60 ps at the typical corner, and the routed t1
# read about 0.86 of the slow corner's clock slew there, so 65 ps at the slow
# corner keeps about 4 ps of margin. At 55 ps the ECO of t1e split 19 leaves
# of 56.6 to 72.1 ps at the slow corner, most of them under the limit at the
# typical corner by that ratio.
export LLC_ECO_CLOCK_SLEW = 65

# GDS: the kit ships the fakeram LEFs with no layout, so the SRAMs stay
# black boxes in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/layer_rc.tcl

# Reports
# With the tree built, the port delays refer to the clock pin of a register
# behind the test clock mux, and report_checks -from a port then never ends.
# The stage reports are written by flow/check_mode.tcl instead.
export SKIP_REPORT_METRICS = 1

# Stage dependencies on the project's own scripts
STAGE_RESULTS = $(WORK_HOME)/results/asap7/llc_bank/$(FLOW_VARIANT)
$(STAGE_RESULTS)/1_2_yosys.v: $(SYNTH_SCRIPT)
$(STAGE_RESULTS)/1_synth.odb: $(wildcard $(FLOW_DIR)/sdc/*)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_PY) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/hooks/clock_domain.tcl $(FLOW_DIR)/hooks/scan_enable.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(STAGE_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/hooks/grt_hold.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
