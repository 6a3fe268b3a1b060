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
