# LLC bank port budgets in scan shift

# Every port against tck
set shift_ref [at_mean_arrival tck]
set shift_inputs [concat $mesh_inputs $memory_inputs $apb_inputs $test_inputs]
set shift_outputs [concat $mesh_outputs $memory_outputs $apb_outputs $test_outputs]
set_input_delay {*}$shift_ref -max 9000 $shift_inputs
set_input_delay {*}$shift_ref -min 0 $shift_inputs
set_output_delay {*}$shift_ref -max 9000 $shift_outputs
set_output_delay {*}$shift_ref -min 0 $shift_outputs

# Resets and strap
# Shift keeps the functional bound on rst_n, presetn, trst_n and bank_id.
# Their releases enter through synchronizers, so a removal or hold miss only
# moves the release by one edge. Timed against tck with no hold cut, they
# missed removal by up to 178 ps on s3.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Reset gates of the clk ports
# With test_mode high rst_n bypasses its synchronizer and reaches the clk
# ports' readies and valids through their reset gates alone, and the bound
# above cannot hold a path whose output budget already takes 9 ns (-8.6 ns
# on r1's placement). The tester holds rst_n high while the chains shift,
# and no shift reads those ports, so the path has no check here. Scan
# capture cuts it too (flow/sdc/llc_bank_ports.tcl), and func, where
# test_mode is low, has no such path.
set_false_path -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid fill_ready fill_req_valid wb_valid}]

# Synchronizer first stages
# In shift every domain runs on tck, so the handshake crossings into the
# two-flop synchronizers are timed as single-clock paths, and the TAP's
# stages on the short tck tree missed hold by up to 794 ps on s3. These
# stages take asynchronous data in normal use, are kept off the chains, and
# settle either way. The crossings check confirms each synchronizer's
# structure in the functional mode; it does not search scan shift. The
# testbench support is make scan-shift-stages: on the final netlist it
# forces X onto every first stage whose data input moves in shift, and every
# chain must still shift its pattern (run s6: 6 of the 19 stages moved and
# were forced, all 16 chains passed; the same watcher on the APB register
# flops, which sit on the chains, fails).
set_false_path -hold -to [get_pins -of_objects [get_cells *_sync.meta*] -filter "direction == input && name == D"]

# Scan flops' data inputs
# Shift holds scan_en high, so every scan flop takes its scan input and its
# data input is not used; the library still times D against the clock, and
# the functional paths into D, all on tck in shift, missed hold by up to
# 231 ps on run c1. The testbench support is make scan-shift-unknown-d: on
# the final netlist it reads every scan flop's D as X while the chains shift,
# and every chain must still shift its pattern; the same reading of the scan
# input (make scan-shift-unknown-si-bad) fails. Setup on D stays timed, and
# so does hold from the input ports, whose budgets the specification sets
# for shift too.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]
