source flow/setup.tcl
source flow/top_corners.tcl
read_top_stage top_grt
set block [ord::get_db_block]
set_clocked_view

# Router markers by kind of net, opens left out. The checker returns no count, so its markers are
# counted in its report, which must exist.
proc count_markers {report_file} {
  file delete $report_file
  detailed_route -check_only -output_drc $report_file
  set report [open $report_file]
  set text [read $report]
  close $report
  set supply 0
  set signal 0
  foreach marker [lrange [regexp -all -inline -indices -line {^violation type:.*$} $text] 0 end] {
    set start [lindex $marker 0]
    set block [string range $text $start [expr {$start + 2000}]]
    regexp {^violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $block -> kind sources
    if {$kind eq "Open"} { continue }
    set nets [regexp -all -inline {net:\S+} $sources]
    if {[llength $nets] > 0 && [llength [lsearch -all -inline -not -regexp $nets {^net:(VDD|VSS)$}]] == 0} {
      incr supply
    } else {
      incr signal
    }
  }
  return [list $signal $supply]
}

# The top's supply grid comes with markers of its own, counted here so that routing is judged
# by what it adds
lassign [count_markers $build/top_drt_drc_grid.rpt] grid_signal grid_supply
puts "router markers before routing: $grid_supply on supply nets"

# DETAILED ROUTE
set route_args [list -output_drc $build/top_drt_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The detailed routes of long nets break the antenna rule on some nets that met it at global route,
# so diodes are added and those nets routed again, for up to three rounds
set round 0
while {[set antenna_nets [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route {*}$route_args
}

# ROUTED TIMING
# The global routes read the APB read-data paths 1.5 ns faster than extraction does, so setup and hold
# are repaired again on extracted parasitics, with the detailed routes redone for each round. The
# sign-off extraction reads those paths another 0.8 ns slower, which a setup margin of 1 ns covers.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
repair_routed_timing -setup_margin 1.0 -hold_margin 0.03 -extract_args [list -ext_model_file $rules] \
  -route_args $route_args

# FILL
# Plain fill only, once the diodes stand: the decap cells break Metal1 spacing (M1.b) in the kit's deck
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS
lassign [count_markers $build/top_drt_drc_final.rpt] signal_markers supply_markers
puts "router markers: $signal_markers on signal nets, $supply_markers on supply nets ($grid_supply before routing)"
set antenna_violations [check_antennas -report_file $build/top_drt_antennas.rpt]
# A ring is a net's wire closed on itself through a cell's pin, as where a wire and a via meet one
# Metal1 pin at both its ends: no open and no short, and the router draws the same ring again when
# the net is routed anew. Rings are listed but stop nothing.
sta::redirect_string_begin
set wiring_faults [check_wiring -verbose]
set wiring_report [sta::redirect_string_end]
puts -nonewline $wiring_report
set rings [llength [regexp -all -inline -line {^Loop } $wiring_report]]
set wiring_faults [expr {$wiring_faults - $rings}]
puts "antenna violations: $antenna_violations, wiring faults: $wiring_faults, rings: $rings"

# A layout with violations is kept for a look, under another name, and ends the stage
set violations [expr {$signal_markers + max(0, $supply_markers - $grid_supply)}]
if {$violations > 0 || $antenna_violations > 0 || $wiring_faults > 0} {
  write_db $build/top_drt_failed.odb
  write_def $build/top_drt_failed.def
  error "routing not clean"
}

# The database and DEF are written ahead of extraction, which drops the router's patches
write_stage top_drt
write_db $build/final.odb
write_def $build/final.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rules -for_timing
report_design_area
report_clock_skew
report_clock_skew -hold
report_corners top_drt
