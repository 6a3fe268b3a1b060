# CLOCKS
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name tck -period 50.0 [get_ports tck]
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
# Functional operation: scan muxes and reset bypasses stay on their system inputs.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# audio in and feeds out
set clk_outside [at_mean_arrival clk]
set audio_inputs [get_ports {ain_valid ain_data[*] ain_index[*] fout_ready}]
set audio_outputs [get_ports {ain_ready fout_valid fout_data[*] fout_index[*]}]
set_input_delay {*}$clk_outside -max 3.6 $audio_inputs
set_input_delay {*}$clk_outside -min 0.0 $audio_inputs
set_output_delay {*}$clk_outside -max 4.0 $audio_outputs
set_output_delay {*}$clk_outside -min 0.0 $audio_outputs

# scan, free in functional mode so that shift paths are timed and held here too
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 3.2 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 3.2 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# TAP
# tdo and tdo_en leave on the falling edge of tck and the host samples them on the next rising edge, so the
# output budget counts against the rising edge and leaves the block 5 ns after the falling one.
set tck_outside [at_mean_arrival tck]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$tck_outside -max 20.0 $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max 20.0 $tap_outputs
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs

# RESETS
# Every reset is asserted asynchronously. rst_n and presetn reach only their release synchronizers here,
# and trst_n clears the TAP directly, so each gets a bound of one core cycle instead of a budget, and no
# removal check against a clock that it is not timed to.
set reset_inputs [get_ports {rst_n presetn trst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 8.0
set_false_path -hold -from $reset_inputs

# CROSSINGS
# clk, pclk and tck have no fixed phase. Every signal between them goes through a two-stage synchronizer, or
# is a word held still while a synchronized level qualifies its capture (the committed geometry bank). Each
# direction is bounded to one core cycle, which limits the skew between the bits of a word and the latency
# of a synchronizer, and hold is not checked where the phase is unknown.

# geometry fetch: request and status into pclk, acknowledge and the frozen bank into clk
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 8.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 8.0
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# BIST: run level into clk, done level and result bits into tck
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 8.0
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 8.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
