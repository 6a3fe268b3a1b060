source flow/setup.tcl
read_views
read_verilog $build/synth.v
link_design $level
read_sdc $sdc_file

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# Standard-cell area with every flip-flop counted as its scan twin, since the swap follows
proc cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q size]} {
      set master [$db findMaster sg13g2_sdfrbp${q}_$size]
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [dbu [$master getWidth]] [dbu [$master getHeight]]]
}

proc set_halo {inst left bottom right top} {
  odb::dbBox_create $inst [um $left] [um $bottom] [um $right] [um $top]
}

# Rows lose every site that overlaps the box (dbu); cut_rows applied no halo across the rows here
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} { continue }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set lo [$box xMin]
    set hi [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $lo) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $lo $y $orient HORIZONTAL $west $step
    }
    set start [expr {$lo + int(ceil(double($x1 - $lo) / $step)) * $step}]
    set east [expr {($hi - $start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $step
    }
  }
}

proc clear_rows_around {inst left bottom right top} {
  set box [$inst getBBox]
  clear_rows [expr {[$box xMin] - [um $left]}] [expr {[$box yMin] - [um $bottom]}] \
             [expr {[$box xMax] + [um $right]}] [expr {[$box yMax] + [um $top]}]
}

set std_area [cell_area]
puts "standard-cell area [format %.0f $std_area] um2, sized for [format %.0f [expr {$std_area * $repair_growth}]] um2"
set std_area [expr {$std_area * $repair_growth}]

if {$level eq "erg_part"} {
  # PARTITION OUTLINE
  # Four rotated macros in columns along the north edge, two datapath channels between them,
  # rows below the columns. The width follows the columns, the height the utilization.
  lassign [master_size $sram] macro_long macro_short
  set column_height [expr {$macro_long + $halo_row}]
  set core_width [expr {4 * $macro_short + 2 * ($datapath_width + 2 * $halo_pin) + $slot_gap}]
  set core_width [snap $core_width $site_width]
  set blocked_width [expr {$core_width - 2 * $datapath_width}]
  set core_height [expr {($std_area / $util_target + $blocked_width * $column_height) / $core_width}]
  set core_height [snap $core_height $row_height]
  set margin_x [snap $core_margin $site_width]
  set margin_y [snap $core_margin $row_height]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts "outline [format %.2f $die_width] x [format %.2f $die_height] um"

  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site CoreSite
} else {
  # TOP OUTLINE
  # Partitions 2x2 around a cross-shaped spine. The vertical arm is widened until the mirrored
  # partitions' straps fall on one pitch, and the horizontal arm is sized for the utilization.
  set part_master [[ord::get_db] findMaster erg_part]
  set part_width [dbu [$part_master getWidth]]
  set part_height [dbu [$part_master getHeight]]
  set edge_gap_we [snap $edge_gap_we $site_width]
  set edge_gap_ns [snap $edge_gap_ns $row_height]
  set vertical_gap [expr {$vertical_arm + 2 * $channel}]
  set vertical_gap [expr {ceil(($part_width + $vertical_gap) / $tm1_pitch) * $tm1_pitch - $part_width}]
  set vertical_rows [expr {($vertical_gap - 2 * $channel) * 2 * ($part_height + $channel)}]
  set die_width [expr {2 * $edge_gap_we + 2 * $part_width + $vertical_gap}]
  set core_width [expr {$die_width - 2 * $edge_gap_we}]
  set keepout_area [expr {$keepout_size * $keepout_size}]
  set arm_height [expr {($std_area / $util_target - $vertical_rows + $keepout_area) / $core_width}]
  set arm_height [snap $arm_height $row_height]
  set horizontal_gap [snap [expr {$arm_height + 2 * $channel}] $row_height]
  set die_height [expr {2 * $edge_gap_ns + 2 * $part_height + $horizontal_gap}]
  puts "outline [format %.2f $die_width] x [format %.2f $die_height] um, horizontal arm [format %.2f $arm_height] um, vertical gap [format %.2f $vertical_gap] um"

  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_gap_we $edge_gap_ns [expr {$die_width - $edge_gap_we}] [expr {$die_height - $edge_gap_ns}]] \
    -site CoreSite
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set die [$block getDieArea]
set core [$block getCoreArea]

if {$level eq "erg_part"} {
  # MACROS
  # Columns west to east: delay 0, slot 0, slot 1, delay 1. R90 puts the pin edge east, R270 west,
  # so each pin edge faces its engine's datapath.
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} { continue }
    set name [$inst getName]
    if {![regexp {engine\W*(\d+)} $name -> engine]} { error "no engine in macro name $name" }
    if {[string match *delay* $name]} { set kind delay } elseif {[string match *slot* $name]} { set kind slot } else {
      error "macro $name is neither delay nor slot memory"
    }
    dict set columns $kind$engine $inst
  }
  if {[lsort [dict keys $columns]] ne {delay0 delay1 slot0 slot1}} { error "expected four macros, found [dict keys $columns]" }

  set x0 [dbu [$core xMin]]
  set top [dbu [$core yMax]]
  set y [expr {$top - $macro_long}]
  set slot0_x [expr {$x0 + $macro_short + 2 * $halo_pin + $datapath_width}]
  set mirror [expr {[dbu [$die xMax]] - $macro_short}]
  set places [list \
    delay0 $x0 R90 \
    slot0  $slot0_x R270 \
    slot1  [expr {$mirror - $slot0_x}] R90 \
    delay1 [expr {$mirror - $x0}] R270]
  foreach {column x orient} $places {
    set inst [dict get $columns $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    # Pin edge 10 um, rows beside and below 14 um; no rows reach the outer sides
    if {$orient eq "R90"} {
      set_halo $inst $halo_row $halo_row $halo_pin 0
      clear_rows_around $inst $halo_row $halo_row $halo_pin $halo_row
    } else {
      set_halo $inst $halo_pin $halo_row $halo_row 0
      clear_rows_around $inst $halo_pin $halo_row $halo_row $halo_row
    }
  }

  # PINS
  # Spine side, near the corner closest to the die centre (east end of the south edge in R0)
  set xmax [dbu [$core xMax]]
  set_io_pin_constraint -region "$pin_edge:[expr {[dbu [$die xMax]] - $pin_span}]-$xmax" -pin_names [lmap term [$block getBTerms] {$term getName}]
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -min_distance 2 -min_distance_in_tracks
} else {
  # PARTITIONS
  set x_west $edge_gap_we
  set x_east [expr {$edge_gap_we + $part_width + $vertical_gap}]
  set y_south $edge_gap_ns
  set y_north [expr {$edge_gap_ns + $part_height + $horizontal_gap}]
  foreach {name x y orient} [list \
      u_part_nw $x_west $y_north R0 \
      u_part_ne $x_east $y_north MY \
      u_part_sw $x_west $y_south MX \
      u_part_se $x_east $y_south R180] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "partition $name not found" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    clear_rows_around $inst $channel $channel $channel $channel
  }

  # KEEP-OUT
  # Placement blockage, no rows and routing blockages on every layer below TopMetal2
  set centre_x [expr {$die_width / 2.0 + $keepout_offset}]
  set centre_y [expr {$edge_gap_ns + $part_height + $horizontal_gap / 2.0}]
  set half [expr {$keepout_size / 2.0}]
  set keepout [list [um [expr {$centre_x - $half}]] [um [expr {$centre_y - $half}]] \
                    [um [expr {$centre_x + $half}]] [um [expr {$centre_y + $half}]]]
  odb::dbBlockage_create $block {*}$keepout
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} { continue }
    if {[$layer getName] in {TopVia2 TopMetal2}} { continue }
    odb::dbObstruction_create $block $layer {*}$keepout
  }
  clear_rows {*}$keepout

  # PINS
  set arm_lo [expr {$edge_gap_ns + $part_height + $channel}]
  set arm_hi [expr {$arm_lo + $arm_height}]
  set_io_pin_constraint -region "left:$arm_lo-$arm_hi" -pin_names [get_ports $west_pins]
  set mid [expr {$die_width / 2.0}]
  set_io_pin_constraint -region "bottom:[expr {$mid - $south_span / 2}]-[expr {$mid + $south_span / 2}]" \
    -pin_names [get_ports $south_pins]
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -min_distance 2 -min_distance_in_tracks
}

report_design_area
write_stage floorplan
