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
