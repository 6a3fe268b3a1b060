source flow/setup.tcl
source flow/corners.tcl
set sram_hold_margin 0.1
read_stage_corners scan_stitch
set block [ord::get_db_block]
set_timing_view
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# PORT BUFFERS
buffer_bare_ports
detailed_placement

# MEMORY CLOCK PINS
# The memories' read data reach their registers 6.8 ns after the clock at the slow corner, so their
# clock pins are built 0.3 ns ahead of the registers; the tree takes that latency as skew and removes it.
set sram_clock_pins [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
set_clock_latency -0.3 $sram_clock_pins

# CLOCK TREE
# The cells' fanout limit of 8 binds the clock too. No buffer distance is given: at 160 to 500 um the
# tree came out 10 to 22 levels deep, with 0.2 to 0.8 ns more latency than the builder's own choice.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew
set_clocked_view
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_timing_summary cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
remove_dead_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_timing_summary cts
report_hold_share

write_stage cts
