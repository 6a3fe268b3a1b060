# CLOCKS
# The tester drives all three clocks in phase at 50 MHz, so paths between them are timed as synchronous.
create_clock -name clk -period 20.0 -waveform {0.0 10.0} [get_ports clk]
create_clock -name pclk -period 20.0 -waveform {0.0 10.0} [get_ports pclk]
create_clock -name tck -period 20.0 -waveform {0.0 10.0} [get_ports tck]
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
# Scan capture: reset synchronizers bypassed, every flop on its system input, clock gates on their own enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# scan
set clk_outside [at_mean_arrival clk]
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 8.0 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 8.0 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# audio in and feeds out
set audio_inputs [get_ports {ain_valid ain_data[*] ain_index[*] fout_ready}]
set audio_outputs [get_ports {ain_ready fout_valid fout_data[*] fout_index[*]}]
set_input_delay {*}$clk_outside -max 5.0 $audio_inputs
set_input_delay {*}$clk_outside -min 0.0 $audio_inputs
set_output_delay {*}$clk_outside -max 5.0 $audio_outputs
set_output_delay {*}$clk_outside -min 0.0 $audio_outputs

# APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]
set_input_delay {*}$pclk_outside -max 5.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# TAP
# tdo and tdo_en leave on the falling edge of tck and are strobed on the next rising edge.
set tck_outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$tck_outside -max 5.0 $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max 5.0 $tap_outputs
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs

# RESETS
# With the synchronizers bypassed each reset pin clears its registers directly, across the whole die and on
# into the partitions, which take 8 ns more from their pins. The tester changes a reset only while the clocks
# are stopped, so each reset gets a bound of half the test cycle and no removal check.
set reset_inputs [get_ports {rst_n presetn trst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 10.0
set_false_path -hold -from $reset_inputs
