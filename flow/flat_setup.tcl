# Both levels' final netlists, linked at the top with their hierarchy, timed by the kit's Liberty of one
# corner and by each level's extracted parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode/erg.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own"}]
file mkdir $out

# LIBRARIES
set corner_libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/SRAM_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/SRAM_fast_1p32V_m55C.lib}
}
foreach file [dict get $corner_libs $corner] {
  read_liberty $kit/[string map [list SRAM $sram] $file]
}

# NETLISTS
read_verilog build/erg_part/final.v
read_verilog build/erg/final.v
link_design -hier erg

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "erg_part"} { lappend partitions [get_full_name $cell] }
}
if {[llength $partitions] != 4} { error "[llength $partitions] partition instances at the top, 4 expected" }

# CONSTRAINTS
# Clocks are propagated through both levels' trees
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(EXTRA_SDC)]} { source $::env(EXTRA_SDC) }

# PARASITICS
read_spef build/erg/final.spef
foreach partition $partitions {
  read_spef -path $partition build/erg_part/final.spef
}

# Every driver must have its parasitics, or a net missing from a SPEF would be timed as ideal
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.rpt
set report [open $out/annotation_${mode}_$corner.rpt]
set text [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no count in the parasitic annotation report"
}
if {$unannotated > 0 || $partial > 0} {
  error "$unannotated drivers without parasitics and $partial with part of them"
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
