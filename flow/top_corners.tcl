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

# Functional constraints behind the tree, as the flow reads them. The test modes clock clk, pclk and
# tck in phase, so hold between them is timed there, while the functional constraints leave it out:
# the flow reads a copy without those hold exceptions and repairs these paths as well. The sign-off's
# extraction reads the routed wires about 15 % heavier than the flow's, so the flow also keeps slews
# under 2.1 ns and loads under 255 fF, 85 % of what most cells allow (2.5 ns and 300 fF).
proc set_clocked_view {} {
  global build sdc_file
  set ::clock_tree_built 1
  set in [open $sdc_file]
  set constraints [read $in]
  close $in
  set dropped [regsub -all -line {^set_false_path -hold -from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$} \
    $constraints {} constraints]
  if {$dropped == 0} { error "no hold exception between clocks in $sdc_file" }
  set functional $sdc_file
  set sdc_file $build/clocked_view.sdc
  set out [open $sdc_file w]
  puts -nonewline $out $constraints
  close $out
  set_timing_view
  set sdc_file $functional
  set_max_transition 2.1 [current_design]
  set_max_capacitance 0.255 [current_design]
  # With the bypass in the test modes, rst_n reaches the partitions' registers through their pins, which
  # the partition's view does not time. Of the 10 ns that the test modes give it, the partitions take 8
  # from their pins, so the top's branch to those pins is held to 2 ns.
  set_max_delay -ignore_clock_latency 2.0 -to [get_pins u_part_*/rst_n]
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
