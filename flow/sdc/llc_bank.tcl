# LLC bank constraints shared by the modes

source /opt/signoff/sdc.tcl

set core_period 937
set shift [expr {$llc_mode eq "scan_shift"}]
set capture [expr {$llc_mode eq "scan_capture"}]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
if {$shift || $capture} {
  # Scan test runs with test_mode held high
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional use and memory BIST run with test_mode held low
  set_case_analysis 0 [get_ports test_mode]
}

# Scan enable
# Shift leaves scan_en free, so that its paths to the shift gate flops and
# the scan enable pins are timed against tck at the test pins' budget.
if {$capture} {
  # Capture holds scan_en low throughout
  set_case_analysis 0 [get_ports scan_en]
} elseif {!$shift} {
  # scan_en acts only while test_mode is high, and its one path here ends in
  # the clock controllers' synchronizers, which test_mode holds in reset
  set_case_analysis 0 [get_ports scan_en]
}

# Test clock select
# Each controller's test mux takes its select from a flop that changes only
# while both gated branches are stopped, so within a mode one branch is live:
# the tck gate in shift, the domain clock's gate in capture. u_and_or/B2 is
# the select and A2 its inverse.
if {$shift || $capture} {
  foreach controller {u_core_clock u_apb_clock} {
    # Hold the select on the branch of the mode
    set_case_analysis $shift [get_pins $controller.u_test_mux.u_and_or/B2]
    # Hold the inverted select with it
    set_case_analysis $capture [get_pins $controller.u_test_mux.u_and_or/A2]
  }
}

# Memory BIST
if {$llc_mode eq "mbist"} {
  # The sequencer's active flag is high for the whole run, which leaves the
  # collars on the BIST broadcast. Its flop has only an inverted output.
  set_case_analysis 0 [get_pins -of_objects [get_cells u_mbist.bist_active*] -filter "direction == output"]
}

# Derates
# The SRAM views are typical only, so they get 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fanout limit
# The resizer then builds the buffer trees of the wide broadcasts, such as
# the BIST retire line into the fault map, by the limit and not only by slew.
set_max_fanout 32 [current_design]

# Port groups
set mesh_inputs [get_ports {req_valid req_op* req_id* req_addr* req_data* rsp_ready}]
set mesh_outputs [get_ports {req_ready rsp_valid rsp_id* rsp_err rsp_last rsp_data*}]
set memory_inputs [get_ports {fill_req_ready fill_valid fill_id* fill_last fill_data* fill_err wb_ready}]
set memory_outputs [get_ports {fill_req_valid fill_req_id* fill_req_addr* fill_ready wb_valid wb_addr* wb_data* wb_last wb_err}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set test_inputs [get_ports {tms tdi scan_in* scan_en test_mode}]
set test_outputs [get_ports {tdo scan_out*}]
set async_inputs [get_ports {rst_n presetn trst_n bank_id*}]

if {$shift} {
  source flow/sdc/llc_bank_shift.tcl
} else {
  source flow/sdc/llc_bank_ports.tcl
}

# Clock crossings
# clk, pclk and tck are asynchronous. Their paths are four-phase handshakes
# and scan clock grants through sync_2ff, and data held stable until the
# handshake completes, so each is bounded to one core period with no hold
# check.
foreach {launch capture_clock} {clk pclk pclk clk clk tck tck clk pclk tck tck pclk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture_clock]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture_clock]
}
