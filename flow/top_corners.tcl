# Stages after the top's placement time the slow and the fast corner in one session, the partitions
# by their timing view of the same corner
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib erg_part_slow.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib erg_part_fast.lib}
}

proc read_top_stage {stage} {
  global build kit corner_libs
  define_corners {*}[dict keys $corner_libs]
  dict for {corner files} $corner_libs {
    lassign $files cells partition
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells
    read_liberty -corner $corner build/erg_part/views/$partition
  }
  read_db $build/$stage.odb
}

# Functional constraints behind the tree
proc set_clocked_view {} {
  set ::clock_tree_built 1
  set_timing_view
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc report_corners {tag} {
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
