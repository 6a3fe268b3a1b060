# CLOCKS
create_clock -name clk -period 20.0 -waveform {0.0 10.0} [get_ports clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again after clock tree synthesis with ::clock_tree_built set to 1, so that
# clocks are propagated and the port budgets below count from the tree's mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: reset synchronizer bypassed, clock gates held open, every flop on its scan input and the
# memories disabled.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# scan
# scan_in comes from a lockup latch at the top that opens on the falling edge.
set_input_delay {*}$clk_outside -max 14.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -max 14.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {test_mode scan_en}]
set_output_delay {*}$clk_outside -max 14.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# frames, updates, feed sums and BIST, registered on both sides of the boundary
set boundary_inputs [get_ports {frame_start frame_sample0[*] frame_sample1[*] upd_valid upd_engine upd_pair[*]
  upd_path[*] feed_sel[*] bist_mode bist_op[*] bist_addr[*] bist_data bist_clear}]
set boundary_outputs [get_ports {frame_done upd_ready feed_sum[*] bist_fail[*]}]
set_input_delay {*}$clk_outside -max 10.0 $boundary_inputs
set_input_delay {*}$clk_outside -min 0.0 $boundary_inputs
set_output_delay {*}$clk_outside -max 10.0 $boundary_outputs
set_output_delay {*}$clk_outside -min 0.0 $boundary_outputs

# RESET
# With the synchronizer bypassed rst_n clears every register directly. The tester changes it only while the
# clock is stopped, so it gets a bound of one core cycle and no removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.0
set_false_path -hold -from [get_ports rst_n]
