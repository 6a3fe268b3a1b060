source flow/setup.tcl
set view $::env(VIEW)
set views $build/views

# HAND-OFF VIEWS OF THE TOP
# As for the partition, each timing view comes from a session with only its own corner loaded, the
# partitions timed by their view of that corner.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib erg_part_slow.lib}
  typical {sg13g2_stdcell_typ_1p20V_25C.lib erg_part_typical.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib erg_part_fast.lib}
}

lassign [dict get $corner_libs $view] cells partition
read_liberty $kit/sg13g2_stdcell/lib/$cells
read_liberty build/erg_part/views/$partition
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc $sdc_file
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
