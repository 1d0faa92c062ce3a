# LLC bank port budgets in scan shift

# Every port against tck
set shift_ref [at_mean_arrival tck]
set shift_inputs [concat $mesh_inputs $memory_inputs $apb_inputs $test_inputs $async_inputs]
set shift_outputs [concat $mesh_outputs $memory_outputs $apb_outputs $test_outputs]
set_input_delay {*}$shift_ref -max 9000 $shift_inputs
set_input_delay {*}$shift_ref -min 0 $shift_inputs
set_output_delay {*}$shift_ref -max 9000 $shift_outputs
set_output_delay {*}$shift_ref -min 0 $shift_outputs
