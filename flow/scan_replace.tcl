source flow/setup.tcl
read_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLIP-FLOPS
# Each sg13g2_dfrbp(q) becomes its scan twin with the same pins plus SCD and SCE. The enable
# goes to scan_en; the scan input holds the flop's own output until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  odb::dbBTerm_create $scan_enable scan_en
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q size]} { continue }
  set twin [$db findMaster sg13g2_sdfrbp${q}_$size]
  set old_name [$inst getName]
  set new [odb::dbInst_create $block $twin ${old_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    [$new findITerm $pin] connect $net
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${old_name}__q]
    [$new findITerm Q] connect $q_net
  }
  [$new findITerm SCD] connect $q_net
  [$new findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $new rename $old_name
  incr swapped
}
puts "scan flip-flops: $swapped"

report_design_area
write_stage scan_replace
