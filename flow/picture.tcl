set level $::env(LEVEL)
set stage $::env(STAGE)
set image $::env(IMAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$level eq "erg"} {
  read_lef build/erg_part/erg_part.lef
}
read_def build/$level/$stage.def

# Outlines of cells, macros and blockages only; any supply layer would cover the floorplan at this scale
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getRoutingLevel] == 0 && [$layer getType] eq "ROUTING"} { continue }
  lappend options -display_option [list Layers/[$layer getName] false]
}
lappend options -display_option {Misc/Instances/names false}
save_image -width 1600 {*}$options $image
