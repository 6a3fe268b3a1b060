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
# TopMetal1 holds only the supply straps, which are pins. The merged blockage over them is dropped
# so that the top's TopVia2 arrays and TopMetal1 wires meet pins alone.
if {$view eq "abstract"} {
  write_abstract_lef $views/$level.raw.lef
  set in [open $views/$level.raw.lef]
  set out [open $views/$level.lef w]
  set layer ""
  set in_obs 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
    if {$in_obs && $layer eq "TopMetal1" && ![regexp {^\s*END\s*$} $line]} { continue }
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0; set layer "" }
    puts $out $line
  }
  close $in
  close $out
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
