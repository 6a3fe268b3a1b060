source flow/setup.tcl
source flow/corners.tcl
set sram_hold_margin 0.1
read_stage_corners grt
set block [ord::get_db_block]
set_clocked_view

# FILL
# Plain fill only: the decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/drt_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# CHECKS
# The checker returns no count, so its markers are counted in its report, which must exist
file delete $build/drt_drc_final.rpt
detailed_route -check_only -output_drc $build/drt_drc_final.rpt
set report [open $build/drt_drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
set antenna_violations [check_antennas -report_file $build/drt_antennas.rpt]
set wiring_faults [check_wiring]
puts "antenna violations: $antenna_violations, wiring faults: $wiring_faults"

# A layout with violations is kept for a look, under another name, and ends the stage
if {$violations > 0 || $antenna_violations > 0 || $wiring_faults > 0} {
  write_db $build/drt_failed.odb
  write_def $build/drt_failed.def
  error "routing not clean"
}

# The database and DEF are written ahead of extraction, which drops the router's patches
write_stage drt
write_db $build/final.odb
write_def $build/final.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_design_area
report_clock_skew
report_clock_skew -hold
report_timing_summary drt
report_hold_share
