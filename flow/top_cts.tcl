source flow/setup.tcl
source flow/top_corners.tcl
read_top_stage top_scan
set block [ord::get_db_block]
set_timing_view
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# PORT BUFFERS
buffer_ports
detailed_placement

# CLOCK ROOT
# The core clock enters on the west edge. Its tree starts from a buffer at the die centre, at the
# crossing of the spine's arms, so that the four partitions' clock pins are reached alike.
set die [$block getDieArea]
set centre [list [dbu [expr {([$die xMin] + [$die xMax]) / 2}]] [dbu [expr {([$die yMin] + [$die yMax]) / 2}]]]
set clock_net [[$block findBTerm clk] getNet]
set root [insert_buffer -net [$clock_net getName] -buffer_cell sg13g2_buf_16 -location $centre \
  -buffer_name clk_root -net_name clk_tree]
detailed_placement

# CLOCK TREE
# The root is kept by dont_touch while the trees are built from the clocks' sources. Built from a
# list of nets instead, the branches behind the clock gates were left unbalanced (2.8 ns against
# 0.6 ns). The partitions' clock pins are sinks whose own latency comes from their timing views.
# The cells' fanout limit of 8 binds the tree too. Clock nets keep the default rule, since the doubled
# spacing overflowed the global routes beside the keep-out.
set_dont_touch $root
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
repair_clock_nets
set_clocked_view
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corners top_cts_tree
set root_inst [$block findInst [get_full_name $root]]
puts "clock root [$root_inst getName] at [lmap value [$root_inst getLocation] {dbu $value}] um,\
  fanout [expr {[llength [[[$root_inst findITerm X] getNet] getITerms]] - 1}]"

# TEST CLOCK BALANCE
# In shift and capture the tester drives clk, pclk and tck in phase. The core clock's tree is balanced
# against the partitions and reaches the top's registers about 0.5 ns after the smaller pclk and tck
# trees, which every path from pclk or tck into clk would have to make up in hold buffers. Buffers at
# the root of pclk and tck take their registers to the core clock's mean arrival instead.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical] || [get_property [get_cells -of_objects $pin] is_macro]} { continue }
    # a register on the falling edge sees the rising source edge as a fall
    set times {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
    }
    if {$times eq {}} { continue }
    set time [tcl::mathfunc::min {*}$times]
    set total [expr {$total + $time}]
    incr count
  }
  return [expr {$total / $count}]
}
set target [mean_arrival clk]
foreach clock {pclk tck} {
  set added 0
  while {[mean_arrival $clock] < $target - 0.08 && $added < 12} {
    set port_net [[$block findBTerm $clock] getNet]
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_$added]
    set_dont_touch $buffer
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s balanced to the core clock: %d buffers, mean arrival %.3f ns against %.3f ns" \
    $clock $added [mean_arrival $clock] $target]
}

# LONG WIRES
# Nets between the partitions and the spine run up to 3 mm. They are cut here because the repair at
# global route no longer cuts routed nets for length, and after the tree because cut before it they
# moved the clock gates' branches, which broke hold between the APB and core registers in the test
# modes. The margins allow for the sign-off's extraction, which reads these wires heavier. Slews are
# held to 0.8 ns, well below the cells' limit, since the APB read paths ran through small cells
# driving long wires with 1.4 ns slews, and the sign-off read them about 1 ns slower than the flow.
set_max_transition 0.8 [current_design]
repair_design -max_wire_length 800 -slew_margin 30 -cap_margin 35

# TIMING REPAIR
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
remove_dead_cells
detailed_placement

# ROOM FOR ROUTES
# Cells crowd the corners of the keep-out, where the global routes overflowed on Metal1
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_corners top_cts

write_stage top_cts
