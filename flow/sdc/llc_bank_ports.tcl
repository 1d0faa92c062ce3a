# LLC bank port budgets

# Mesh interface
set core_ref [at_mean_arrival clk]
set_input_delay {*}$core_ref -max 610 $mesh_inputs
set_input_delay {*}$core_ref -min 0 $mesh_inputs
set_output_delay {*}$core_ref -max 610 $mesh_outputs
set_output_delay {*}$core_ref -min 0 $mesh_outputs

# Memory controller interface
set_input_delay {*}$core_ref -max 375 $memory_inputs
set_input_delay {*}$core_ref -min 0 $memory_inputs
set_output_delay {*}$core_ref -max 375 $memory_outputs
set_output_delay {*}$core_ref -min 0 $memory_outputs

# APB interface
set apb_ref [at_mean_arrival pclk]
set_input_delay {*}$apb_ref -max 4500 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set_output_delay {*}$apb_ref -max 4500 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs

# TAP and scan interface
set test_ref [at_mean_arrival tck]
set_input_delay {*}$test_ref -max 9000 $test_inputs
set_input_delay {*}$test_ref -min 0 $test_inputs
set_output_delay {*}$test_ref -max 9000 $test_outputs
set_output_delay {*}$test_ref -min 0 $test_outputs

# Resets and strap
# rst_n, presetn and trst_n assert at any time and are released through
# synchronizers, and bank_id is static. Each is bounded to one core period
# with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Reset gates of the clk ports in scan capture
# With test_mode high rst_n bypasses u_port_reset and reaches the readies and
# valids of the clk ports through their gates alone. The tester applies
# rst_n with the other inputs before the capture window and holds it through
# both capture pulses, as the scan capture entry of the reset crossings says,
# so no edge inside the window launches on these paths, and a change of
# rst_n has settled long before the ports are read. The paths from the
# registers behind the gates keep their budgets, and rst_n keeps its bound
# into every register. Under the one core period bound, rst_n -> rsp_valid
# read -218.1 ps on run r2's placement before repair (flow/check_mode.tcl):
# the flow repairs only the functional mode, in which these paths do not
# exist.
if {$capture} {
  set_false_path -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid fill_ready fill_req_valid wb_valid}]
}
