source flow/setup.tcl
set view $::env(VIEW)
set views $build/views

# The abstract comes from a session without timing. Each timing view is written in a session with
# only its own corner loaded, since several corners in one session give every view the slow corner's
# clock-to-output.
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/SRAM_slow_1p08V_125C.lib}
  typical {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_sram/lib/SRAM_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/SRAM_fast_1p32V_m55C.lib}
}

if {$view ne "abstract"} {
  foreach file [dict get $corner_libs $view] {
    read_liberty $kit/[string map [list SRAM $sram] $file]
  }
}
read_db $build/final.odb

# ABSTRACT
# Metal1 to Metal5 are blocked over the whole partition, so the top routes no signal across it below
# TopMetal1. TopMetal1 holds only the supply straps, which are pins, so its blockage is dropped and the
# top's TopVia2 arrays and TopMetal1 wires meet pins alone.
# The blockage would also cover the partition's own wire where it leaves each pin, which the router
# takes for another net's metal beside the top's wire on that pin. Only the pin's own net can lie closer
# to the pin than the layer's spacing, so the blockage is cleared that far around every pin.
# The via layers stay blocked everywhere, pins included. A top via on the end of a pin has a pad wider
# than the pin, and beside the partition's wire from that pin, which the top cannot see, the pad left
# a notch of 0.175 um (M2.b, M4.b). The top's wires now reach each pin on the pin's own layer.
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$b0 > $y0} { lappend pieces [list $x0 $y0 $x1 $b0] }
  if {$b1 < $y1} { lappend pieces [list $x0 $b1 $x1 $y1] }
  set low [expr {max($y0, $b0)}]
  set high [expr {min($y1, $b1)}]
  if {$a0 > $x0} { lappend pieces [list $x0 $low $a0 $high] }
  if {$a1 < $x1} { lappend pieces [list $a1 $low $x1 $high] }
  return $pieces
}

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.raw.lef
  set in [open $views/$level.raw.lef]
  set lines [split [read $in] "\n"]
  close $in

  # pin shapes, widened by the layer's spacing
  set tech [[ord::get_db] getTech]
  set pin ""
  set layer ""
  array set windows {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin ""; continue }
    if {$pin eq ""} { continue }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set spacing [dbu [[$tech findLayer $layer] getSpacing]]
      lappend windows($layer) [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set out [open $views/$level.lef w]
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      foreach cut {Via1 Via2 Via3 Via4} {
        puts $out "    LAYER $cut ;"
        puts $out "     RECT  0 0 [format {%.3f %.3f} [dbu [$die dx]] [dbu [$die dy]]] ;"
      }
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0; set layer "" }
    if {$in_obs && $layer eq "TopMetal1" && ![regexp {^\s*END\s*$} $line]} { continue }
    if {$in_obs && [info exists windows($layer)] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach window $windows($layer) {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $window}]]
      }
      foreach piece $pieces {
        puts $out "${indent}RECT [format {%.3f %.3f %.3f %.3f} {*}$piece] ;"
      }
      continue
    }
    puts $out $line
  }
  close $out
  set cleared [llength [concat {*}[lmap layer [array names windows] {set windows($layer)}]]]
  puts "abstract: blockage cleared around $cleared pin shapes, via layers blocked throughout"
} else {
  # TIMING VIEW
  # Routed parasitics and a propagated clock, so that the model carries the partition's own tree
  set ::clock_tree_built 1
  read_sdc $sdc_file
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_latency
  write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
}
