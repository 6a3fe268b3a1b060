source flow/setup.tcl
source flow/top_corners.tcl
read_top_stage top_cts
set block [ord::get_db_block]
set_clocked_view
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# PARTITION ANTENNA DIODES
# The partition's abstract carries no antenna values, so the checker cannot see the gates behind its
# inputs, nor the wire inside it that reaches the gates it drives. A diode goes beside each of its
# input pins and beside each gate on a net that it drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y {prefix partition_diode}} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master ${prefix}_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "erg_part"} { continue }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} { continue }
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "partition antenna diodes: $diodes"
# A diode that abutted its gate was joined to it in a ring of Metal1, so each keeps a site to either side
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
detailed_placement
global_connect

# ROUTING LAYERS
# TopMetal2 carries only the supply. East-west wires squeeze past the keep-out in the horizontal arm, so
# only Metal2 keeps spare tracks: the partition's adjustments left 1,200 to 1,600 tracks of overflow there.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal1 0.0
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3-TopMetal1 0.0

# GLOBAL ROUTE
# Without -allow_congestion every call below stops the stage on overflow
file delete $build/top_grt_congestion.rpt
# Routes without timing weights, which detoured nets into the same corners
global_route -critical_nets_percentage 0 -congestion_iterations 100 -congestion_report_file $build/top_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners top_grt_routed

# TIMING REPAIR
# Long wires are cut after the tree. The global routes read slews and loads well below what the
# detailed routes come to at sign-off, so the margins are wide.
global_route -start_incremental
set_max_transition 0.8 [current_design]
repair_design -slew_margin 45 -cap_margin 40
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.03
remove_dead_cells
buffer_bare_ports
detailed_placement
global_route -end_incremental -verbose

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental -verbose

# The repair adds no diode on a few input port nets that cross TopMetal1 to their first gate, so
# each gate still over the ratio gets a diode beside it, as the partition's inputs do
set report_file $build/top_grt_antennas.rpt
if {[check_antennas -report_file $report_file] > 0} {
  set report [open $report_file]
  set net ""
  set pin ""
  set gates {}
  while {[gets $report line] >= 0} {
    regexp {^Net:\s+(\S+)} $line -> net
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} { dict set gates $pin $net }
  }
  close $report
  global_route -start_incremental
  dict for {pin name} $gates {
    set gate [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set box [$gate getBBox]
    add_diode [$block findNet $name] [$box xMin] [$box yMin] gate_diode
  }
  detailed_placement
  global_connect
  global_route -end_incremental -verbose
  puts "diodes beside gates left over the ratio: [dict size $gates]"
}
check_placement -verbose
global_connect

set antenna_violations [check_antennas -report_file $report_file]
if {$antenna_violations > 0} { error "$antenna_violations antenna violations after repair" }

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_corners top_grt

write_stage top_grt
