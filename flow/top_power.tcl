# TOPMETAL2 STRAPS AND EDGE BUSES
# The grid generator draws TopMetal2 only in its preferred (east-west) direction, so the
# north-south straps over every TopMetal1 strap, the edge buses, their joints and vias are drawn here.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set edge [um 2.0]
set bus_lo [um [expr {$bus_band - $bus_width}]]
set bus_hi [um $bus_band]
# The rails' TopVia1 stacks at the core's edge reach 0.63 um beyond it, so the VSS bus keeps 2.4 um
# from the core (TopMetal1 spacing is 1.64 um) and sits 0.4 um nearer the die edge to keep its width.
set vss_edge [um 1.6]
set vss_bus_hi [expr {[um $edge_gap_ns] - [um 2.4]}]
set strap_end [expr {$bus_hi + [um 3.0]}]
set joint_end [expr {$strap_end + [um 10.0]}]

# KEEP-OUT
# The grid generator leaves its straps a little inside the keep-out's routing blockages, so every
# supply shape below TopMetal2 is clipped to the keep-out's edge.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$keepout eq ""} { error "no keep-out blockage in the floorplan" }
lassign $keepout kx0 ky0 kx1 ky1
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} { continue }
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal2"} { continue }
      set pieces [list \
        [list [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], $ky0)}]] \
        [list [$box xMin] [expr {max([$box yMin], $ky1)}] [$box xMax] [$box yMax]] \
        [list [$box xMin] [expr {max([$box yMin], $ky0)}] [expr {min([$box xMax], $kx0)}] [expr {min([$box yMax], $ky1)}]] \
        [list [expr {max([$box xMin], $kx1)}] [expr {max([$box yMin], $ky0)}] [$box xMax] [expr {min([$box yMax], $ky1)}]]]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece a b c d
        if {$c > $a && $d > $b} { odb::dbSBox_create $swire $layer $a $b $c $d $shape }
      }
    }
  }
}

proc transform {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0   { set r [list $x0 $y0 $x1 $y1] }
    MY   { set r [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
    MX   { set r [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
    R180 { set r [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
    default { error "unexpected orientation [$inst getOrient] of [$inst getName]" }
  }
  lassign $r a b c d
  return [list [expr {$a + [$box xMin]}] [expr {$b + [$box yMin]}] [expr {$c + [$box xMin]}] [expr {$d + [$box yMin]}]]
}

# Tall TopMetal1 shapes of a net: partition pins and the spine's own straps
proc tm1_straps {net} {
  global block tm1
  set straps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $tm1 || [$box dy] < [$box dx] * 10} { continue }
          lappend straps [transform $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box dy] < [$box dx] * 10} { continue }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

proc via_array {swire x0 y0 x1 y1} {
  global block tm1 tm2 tv2 via_cache
  set cut 900
  set pitch [expr {900 + 1060}]
  set enclosure 500
  set cols [expr {int(($x1 - $x0 - 2 * $enclosure - $cut) / $pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 2 * $enclosure - $cut) / $pitch) + 1}]
  if {$cols < 1 || $rows < 1} { return }
  set name tv2_${cols}x${rows}
  if {![info exists via_cache($name)]} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $tm1
    $params setCutLayer $tv2
    $params setTopLayer $tm2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing 1060
    $params setYCutSpacing 1060
    foreach side {XBottom YBottom XTop YTop} { $params set${side}Enclosure $enclosure }
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaParams $params
    set via_cache($name) $via
  }
  set cx [expr {(($x0 + $x1) / 2 / 5) * 5}]
  set cy [expr {(($y0 + $y1) / 2 / 5) * 5}]
  odb::dbSBox_create $swire $via_cache($name) $cx $cy STRIPE
}

set drawn {}
set arrays {}
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set straps [tm1_straps $net]
  set columns [lsort -unique [lmap strap $straps {list [lindex $strap 0] [lindex $strap 2]}]]

  # Edge buses: VDD on TopMetal2, VSS on TopMetal1 beneath it and reaching out to the die edge
  if {$net eq "VDD"} {
    odb::dbSBox_create $swire $tm2 $edge $bus_lo [expr {$die_x1 - $edge}] $bus_hi STRIPE
    odb::dbSBox_create $swire $tm2 $edge [expr {$die_y1 - $bus_hi}] [expr {$die_x1 - $edge}] [expr {$die_y1 - $bus_lo}] STRIPE
  } else {
    odb::dbSBox_create $swire $tm1 $edge $vss_edge [expr {$die_x1 - $edge}] $vss_bus_hi STRIPE
    odb::dbSBox_create $swire $tm1 $edge [expr {$die_y1 - $vss_bus_hi}] [expr {$die_x1 - $edge}] [expr {$die_y1 - $vss_edge}] STRIPE
  }

  foreach column $columns {
    lassign $column x0 x1
    if {$net eq "VDD"} {
      # VDD straps run into both TopMetal2 buses
      set pieces [list [list $bus_lo [expr {$die_y1 - $bus_lo}]]]
    } else {
      # VSS straps stop short of the VDD bus and step down to TopMetal1 joints that reach the VSS bus
      set pieces [list [list $strap_end [expr {$die_y1 - $strap_end}]]]
      odb::dbSBox_create $swire $tm1 $x0 $vss_bus_hi $x1 $joint_end STRIPE
      odb::dbSBox_create $swire $tm1 $x0 [expr {$die_y1 - $joint_end}] $x1 [expr {$die_y1 - $vss_bus_hi}] STRIPE
      lappend straps [list $x0 $vss_bus_hi $x1 $joint_end] [list $x0 [expr {$die_y1 - $joint_end}] $x1 [expr {$die_y1 - $vss_bus_hi}]]
    }
    lassign [lindex $pieces 0] y0 y1
    odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
    dict incr drawn $net
  }

  # TopVia2 arrays wherever a strap of the net lies under its TopMetal2 strap. Straps that overlap in
  # a column (a joint and a partition pin) are merged first, since separate arrays put cuts over cuts.
  set spans [dict create]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$net eq "VDD"} {
      set lo [expr {max($y0, $bus_lo)}]
      set hi [expr {min($y1, $die_y1 - $bus_lo)}]
    } else {
      set lo [expr {max($y0, $strap_end)}]
      set hi [expr {min($y1, $die_y1 - $strap_end)}]
    }
    if {$hi > $lo} { dict lappend spans [list $x0 $x1] [list $lo $hi] }
  }
  dict for {column intervals} $spans {
    lassign $column x0 x1
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval lo hi
      if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
      } else {
        lappend merged $interval
      }
    }
    foreach interval $merged {
      lassign $interval lo hi
      via_array $swire $x0 $lo $x1 $hi
      dict incr arrays $net
    }
  }
}
puts "TopMetal2 straps: $drawn, TopVia2 arrays: $arrays"

# POWER SOURCES
# Three taps per rail on each of the north and south edges: west side, vertical arm, east side
set taps [list [um 100.0] [expr {$die_x1 / 2}] [expr {$die_x1 - [um 100.0]}]]
set out [open $build/power_sources.toml w]
puts $out "# Generated by flow/top_power.tcl: supply taps on the edge buses (layer, x, y in um)"
set vdd_y [list [expr {($bus_lo + $bus_hi) / 2}] [expr {$die_y1 - ($bus_lo + $bus_hi) / 2}]]
set vss_y [list [expr {($edge + $bus_lo) / 2}] [expr {$die_y1 - ($edge + $bus_lo) / 2}]]
foreach {net layer ys} [list VDD TopMetal2 $vdd_y VSS TopMetal1 $vss_y] {
  set points {}
  foreach y $ys {
    foreach x $taps { lappend points [format {["%s", %.2f, %.2f]} $layer [dbu $x] [dbu $y]] }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
