# Stages after placement time the slow and the fast corner in one session
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/SRAM_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/SRAM_fast_1p32V_m55C.lib}
}

proc read_stage_corners {stage} {
  global build kit sram corner_libs
  define_corners {*}[dict keys $corner_libs]
  dict for {corner files} $corner_libs {
    foreach file $files {
      read_liberty -corner $corner $kit/[string map [list SRAM $sram] $file]
    }
  }
  read_db $build/$stage.odb
}

# Functional constraints as the sign-off reads them behind the tree, with the flow's extra hold margin
# on the memories' clock pins
proc set_clocked_view {} {
  global sdc_file sram_hold_margin
  set ::clock_tree_built 1
  set_timing_view
  set uncertainty [expr {0.05 + $sram_hold_margin}]
  set_clock_uncertainty -hold $uncertainty [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc report_timing_summary {tag} {
  global build
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    puts "$tag $corner: setup WNS [ns [sta::worst_slack_scene $scene max]] TNS [ns [sta::total_negative_slack_scene_cmd $scene max]],\
      hold WNS [ns [sta::worst_slack_scene $scene min]] TNS [ns [sta::total_negative_slack_scene_cmd $scene min]]"
  }
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $build/${tag}_paths.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 > $build/${tag}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Cell area and the share of it in hold buffers, fill left out
proc report_hold_share {} {
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  }
  puts "cell area [format %.0f $cell_area] um2, hold buffers [format %.0f $hold_area] um2\
    ([format %.2f [expr {100.0 * $hold_area / $cell_area}]] %)"
}
