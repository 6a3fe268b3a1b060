source flow/setup.tcl
source flow/corners.tcl
set sram_hold_margin 0.1
read_stage_corners cts
set block [ord::get_db_block]
set_clocked_view
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# ROUTING LAYERS
# Metal2 and Metal3 keep spare tracks for the detailed router, which spends most of its time there
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# Without -allow_congestion every call below stops the stage on overflow
file delete $build/grt_congestion.rpt
global_route -congestion_report_file $build/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary grt_routed

# TIMING REPAIR
# Slew and load are repaired with margins, and long wires are cut, since the sign-off extraction reads long
# wires slower than the global routes do and adds 12% to every capacitance at the slow corner
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 25 -max_wire_length 400
repair_timing -setup -setup_margin 0.45
repair_timing -hold -hold_margin 0.03
remove_dead_cells

# MEMORY OUTPUTS
# A memory's outputs allow 64 fF, which the global routes read low. A net whose loads repair moved
# far from the memory's pin is driven through a buffer just below the pin instead.
set reach [um 150]
set buffered 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} { continue }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} { continue }
    lassign [$iterm getAvgXY] found px py
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      lassign [$load getAvgXY] found lx ly
      set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
    }
    if {$far <= $reach} { continue }
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [dbu $px] [dbu [expr {$py - [um 20]}]]] \
      -buffer_name memory_out_$buffered -net_name memory_out_$buffered
    incr buffered
  }
}
puts "memory outputs buffered at the pin: $buffered"
buffer_bare_ports
detailed_placement
global_route -end_incremental -verbose

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental -verbose
check_placement -verbose
global_connect

set antenna_violations [check_antennas -report_file $build/grt_antennas.rpt]
if {$antenna_violations > 0} { error "$antenna_violations antenna violations after repair" }

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_timing_summary grt
report_hold_share

write_stage grt
