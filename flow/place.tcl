source flow/setup.tcl
read_stage pdn
set block [ord::get_db_block]
set_timing_view
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $build/place_paths.rpt
# Paths between registers and memories alone, which the port budgets would otherwise hide
set launch [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]]
report_checks -path_delay max -from $launch -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $build/place_paths_internal.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -violators

# LEGALITY OF MACROS AND SUPPLIES
# The stage fails on a macro outside the die or over another one, and on a cell supply pin with no net.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
  lappend macros $inst
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} { error "$unconnected supply pins have no net" }
puts "macros: [llength $macros] legal; supply pins: all connected"

write_stage place
# ABSTRACT
# TopMetal1 holds only the supply straps, which are pins. The abstract's merged blockage over them
# is dropped so that the top's TopVia2 arrays land on pins alone.
if {$level eq "erg_part"} {
  write_abstract_lef $build/erg_part.raw.lef
  set in [open $build/erg_part.raw.lef]
  set out [open $build/erg_part.lef w]
  set layer ""
  set in_obs 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
    if {$in_obs && $layer eq "TopMetal1"} {
      if {![regexp {^\s*END\s*$} $line]} { continue }
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0; set layer "" }
    puts $out $line
  }
  close $in
  close $out
}
