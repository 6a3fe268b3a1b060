source flow/setup.tcl
read_stage scan_replace
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# TOPMETAL1 PATTERN
# VDD straps at a + kP and VSS straps halfway between, one VDD more than VSS, centred on the die:
# the pattern maps onto itself, net for net, when the partition is mirrored.
set core_x [dbu [$core xMin]]
if {$level eq "erg_part"} {
  set die_width [dbu [$die dx]]
  set straps [expr {int(floor(($die_width - $tm1_width - 2.0) / $tm1_pitch)) + 1}]
  set first [expr {$die_width / 2.0 - ($straps - 1) * $tm1_pitch / 2.0}]
  set vdd_offset [expr {$first - $core_x}]
} else {
  # Spine straps continue the partitions' lattice, which the floorplan keeps on one pitch
  set part_width [dbu [[[ord::get_db] findMaster erg_part] getWidth]]
  set part_straps [expr {int(floor(($part_width - $tm1_width - 2.0) / $tm1_pitch)) + 1}]
  set part_first [expr {$part_width / 2.0 - ($part_straps - 1) * $tm1_pitch / 2.0}]
  set nw_x [dbu [[[$block findInst u_part_nw] getBBox] xMin]]
  set vdd_offset [expr {fmod($nw_x + $part_first - $core_x, $tm1_pitch)}]
  set straps [expr {int(floor([dbu [$core dx]] / $tm1_pitch))}]
}
set vss_offset [expr {$vdd_offset + $tm1_pitch / 2.0}]

if {$level eq "erg_part"} {
  define_pdn_grid -name core -pins TopMetal1
} else {
  define_pdn_grid -name core
}
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $vdd_offset \
  -nets VDD -number_of_straps $straps {*}[expr {$level eq "erg_part" ? "-extend_to_boundary" : ""}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $vss_offset \
  -nets VSS -number_of_straps [expr {$straps - 1}] {*}[expr {$level eq "erg_part" ? "-extend_to_boundary" : ""}]
# Metal1 and Metal5 both run east-west on this kit and never cross, so the rails reach TopMetal1
# through narrow stacks that leave most vertical tracks under the straps free. The Metal5 straps
# start half a row up: at other offsets tried the grid generator's channel repair failed (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -offset [expr {3.78 / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACROS
if {$level eq "erg_part"} {
# The rotated macros' Metal4 stripes run east-west, parallel to Metal5, so they are reached from
# the TopMetal1 straps that cross them through stacked TopVia1, Metal5 and Via4.
define_pdn_grid -macro -cells $sram -name sram
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
}

pdngen
if {$level eq "erg"} {
  source flow/top_power.tcl
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# SUMMARY
foreach net {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { dict incr shapes via } else { dict incr shapes [[$box getTechLayer] getName] }
    }
  }
  puts "$net: $shapes"
}
write_stage pdn
