# LLC bank constraints shared by the modes

source /opt/signoff/sdc.tcl

set core_period 937
set shift [expr {$llc_mode eq "scan_shift"}]

# Clocks
# In scan shift tck is the only clock, and it reaches every scan flop through
# the root muxes.
if {!$shift} {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
switch $llc_mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
  }
  mbist {
    set_case_analysis 0 [get_ports test_mode]
  }
  scan_shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  scan_capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    error "unknown mode $llc_mode"
  }
}

# Test clock select
# The select of each controller's test mux comes from a flop and changes only
# while both gated branches are stopped. Hold it on the branch of the mode,
# tck in shift and the domain clock in capture, so that one clock reaches the
# domain.
if {$llc_mode in {scan_shift scan_capture}} {
  set select [expr {$shift ? 0 : 1}]
  foreach domain {u_clk_ctrl u_pclk_ctrl} {
    set_case_analysis $select [get_pins $domain.u_test_mux.u_and_or/B2]
    set_case_analysis [expr {1 - $select}] [get_pins $domain.u_test_mux.u_and_or/A2]
  }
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

# Shift interface
# Every port is held to the test budget against tck.
if {$shift} {
  set shift_ref [at_mean_arrival tck]
  set shift_inputs [concat $mesh_inputs $memory_inputs $apb_inputs $test_inputs $async_inputs]
  set shift_outputs [concat $mesh_outputs $memory_outputs $apb_outputs $test_outputs]
  set_input_delay {*}$shift_ref -max 9000 $shift_inputs
  set_input_delay {*}$shift_ref -min 0 $shift_inputs
  set_output_delay {*}$shift_ref -max 9000 $shift_outputs
  set_output_delay {*}$shift_ref -min 0 $shift_outputs
} else {
  source flow/sdc/llc_bank_ports.tcl
}
