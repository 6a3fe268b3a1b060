source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set chains 20
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set domains {tck pclk clk}

# PARTITION SEGMENTS
# Flop count of each segment, from the partition's own stitching
set partition_length [dict create]
set file [open build/erg_part/scan_chains.tsv]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} { continue }
  dict incr partition_length [lindex [split $line \t] 0]
}
close $file
if {[dict size $partition_length] != 5} { error "partition chain table lists [dict size $partition_length] chains" }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CLOCK DOMAINS
# A flop's clock is traced back through buffers, inverters and clock gates to its port. A flop behind
# a clock gate belongs to the gate's master clock; an odd number of inverters marks a falling-edge flop.
proc clock_source {net} {
  set inverted 0
  while {1} {
    set terms [$net getBTerms]
    if {[llength $terms] > 0} { return [list [[lindex $terms 0] getName] $inverted] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { error "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "clock of [$net getName] comes from [$driver getName] ($master)"
    }
  }
}

set flops {}
set domain_of [dict create]
set edge_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]} { continue }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  if {$clock ni $domains} { error "[$inst getName] is clocked from $clock" }
  lappend flops $inst
  dict set domain_of [$inst getName] $clock
  dict set edge_of [$inst getName] [expr {$inverted ? "fall" : "rise"}]
}
set flop_count [llength $flops]
puts "scan flip-flops: $flop_count"
foreach domain $domains {
  set rising 0
  set falling 0
  foreach inst $flops {
    if {[dict get $domain_of [$inst getName]] ne $domain} { continue }
    if {[dict get $edge_of [$inst getName]] eq "rise"} { incr rising } else { incr falling }
  }
  puts "domain $domain: $rising rising-edge, $falling falling-edge flops"
}

# SYNCHRONIZERS
# A first stage is kept directly ahead of its second stage, so that its output reaches no latch, scan
# port or third flop.
set first_stage_pattern {*.meta$_*}
set second_of [dict create]
foreach inst $flops {
  if {![string match $first_stage_pattern [$inst getName]]} { continue }
  set followers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other in $flops && [[$iterm getMTerm] getName] eq "D"} { lappend followers $other }
  }
  if {[llength $followers] != 1} { error "synchronizer [$inst getName] has [llength $followers] second stages" }
  set second [lindex $followers 0]
  if {[dict get $domain_of [$inst getName]] ne [dict get $domain_of [$second getName]]} {
    error "synchronizer [$inst getName] has its stages in two domains"
  }
  dict set second_of [$inst getName] $second
}
puts "synchronizers: [dict size $second_of]"
set paired {}
dict for {first second} $second_of { lappend paired [$second getName] }

# Units go into a chain whole: a flop, or a synchronizer's two stages
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $paired} { continue }
  set members [list $inst]
  if {[dict exists $second_of $name]} { lappend members [dict get $second_of $name] }
  lappend units [list [center $inst] $members [dict get $domain_of $name] [dict get $edge_of $name]]
}

# SEGMENT LENGTHS
# Every whole chain, top segment and partition segment, gets the same flop count within one
set total [expr {$flop_count + [llength $partitions] * [tcl::mathop::+ {*}[dict values $partition_length]]}]
set capacity [dict create]
set pin_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set part_chain [expr {$chain % 5}]
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0) - [dict get $partition_length $part_chain]}]
  dict set capacity $chain $length
  set partition [$block findInst [lindex $partitions [expr {$chain / 5}]]]
  set pin [$partition findITerm "scan_in\[$part_chain\]"]
  set box [$pin getBBox]
  dict set pin_of $chain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DOMAINS TO SEGMENTS
# Domains are taken in turn, each into as few segments as hold it: first a segment that the domain
# before left partly filled, then the segments whose partition pin lies nearest the domain's flops.
# Within the chosen segments the farthest flop goes first, to the nearest segment with room.
# Every segment ends on a clk flop, so that the latch ahead of the partition runs on the partition's
# own clock: a segment of other domains keeps one place for the clk flop nearest its pin.
set main_domain [lindex $domains end]
set left $capacity
set assigned [dict create]
foreach domain $domains {
  set members {}
  set size 0
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $units {
    if {[lindex $unit 2] ne $domain} { continue }
    lappend members $unit
    incr size [llength [lindex $unit 1]]
    set sum_x [expr {$sum_x + [lindex $unit 0 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 0 1]}]
  }
  set centroid [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set reserve [expr {$domain eq $main_domain ? 0 : 1}]

  if {$domain eq $main_domain} {
    dict for {chain room} $left {
      if {![dict exists $assigned $chain]} { continue }
      set best {}
      set index 0
      foreach unit $members {
        if {[llength [lindex $unit 1]] == 1} {
          set d [distance [lindex $unit 0] [dict get $pin_of $chain]]
          if {$best eq {} || $d < [lindex $best 1]} { set best [list $index $d] }
        }
        incr index
      }
      set index [lindex $best 0]
      dict lappend assigned $chain [lindex $members $index]
      set members [lreplace $members $index $index]
      dict set left $chain [expr {$room - 1}]
      incr size -1
    }
  }

  set candidates {}
  dict for {chain room} $left {
    if {$room - $reserve <= 0} { continue }
    set partly [expr {$room < [dict get $capacity $chain] ? 0 : 1}]
    lappend candidates [list $chain $partly [distance $centroid [dict get $pin_of $chain]]]
  }
  set candidates [lsort -integer -index 1 [lsort -real -index 2 $candidates]]
  set chosen {}
  set room 0
  foreach candidate $candidates {
    if {$room >= $size} { break }
    lappend chosen [lindex $candidate 0]
    incr room [expr {[dict get $left [lindex $candidate 0]] - $reserve}]
  }
  if {$room < $size} { error "domain $domain: $size flops, room for $room" }

  # the farthest segment chosen takes only what the others leave, so that one segment alone is shared
  set last_chain [lindex $chosen end]
  set spare [expr {$room - $size}]
  set room_of [dict create]
  foreach chain $chosen { dict set room_of $chain [expr {[dict get $left $chain] - $reserve}] }
  dict set room_of $last_chain [expr {[dict get $room_of $last_chain] - $spare}]

  set ranked {}
  foreach unit $members {
    set nearest {}
    foreach chain $chosen {
      set d [distance [lindex $unit 0] [dict get $pin_of $chain]]
      if {$nearest eq {} || $d < $nearest} { set nearest $d }
    }
    lappend ranked [list $nearest $unit]
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set unit [lindex $entry 1]
    set weight [llength [lindex $unit 1]]
    set best {}
    foreach chain $chosen {
      if {[dict get $room_of $chain] < $weight} { continue }
      set d [distance [lindex $unit 0] [dict get $pin_of $chain]]
      if {$best eq {} || $d < [lindex $best 1]} { set best [list $chain $d] }
    }
    if {$best eq {}} {
      # a synchronizer pair at the very end: it goes where the most room is left
      foreach chain $chosen {
        if {$best eq {} || [dict get $room_of $chain] > [dict get $room_of [lindex $best 0]]} { set best [list $chain 0] }
      }
    }
    set chain [lindex $best 0]
    dict lappend assigned $chain $unit
    dict set room_of $chain [expr {[dict get $room_of $chain] - $weight}]
    dict set left $chain [expr {[dict get $left $chain] - $weight}]
  }
  set holding {}
  dict for {chain list} $assigned {
    foreach unit $list {
      if {[lindex $unit 2] eq $domain} { lappend holding $chain; break }
    }
  }
  puts "domain $domain: [llength $members] units in segments [lsort -integer $holding]"
}

# ORDER WITHIN A SEGMENT
# Domains in the order above. Each is a path from where the segment stands (the scan_in port, or the
# latch after the domain before) toward the partition pin: nearest neighbours first, then shortened.
# Falling-edge flops follow the domain's first rising-edge flop: each is then a half cycle from both
# neighbours, and none follows a latch.
proc nearest_path {units origin} {
  set path {}
  set open $units
  set here $origin
  while {[llength $open] > 0} {
    set best 0
    set best_d {}
    set index 0
    foreach unit $open {
      set d [distance [lindex $unit 0] $here]
      if {$best_d eq {} || $d < $best_d} { set best_d $d; set best $index }
      incr index
    }
    set here [lindex $open $best 0]
    lappend path [lindex $open $best]
    set open [lreplace $open $best $best]
  }
  return $path
}

# Reversing a stretch of the path wherever that shortens it (2-opt), with both ends held
proc shorten_path {units origin target} {
  set count [llength $units]
  set points {}
  foreach unit $units { lappend points [lindex $unit 0] }
  for {set pass 0} {$pass < 4} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i > 0 ? [lindex $points [expr {$i - 1}]] : $origin}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set after [expr {$j + 1 < $count ? [lindex $points [expr {$j + 1}]] : $target}]
        set first [lindex $points $i]
        set last [lindex $points $j]
        set gain [expr {[distance $before $first] + [distance $last $after] - [distance $before $last] - [distance $first $after]}]
        if {$gain > 0} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set units [concat [lrange $units 0 [expr {$i - 1}]] [lreverse [lrange $units $i $j]] [lrange $units [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} { break }
  }
  return $units
}

proc path_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set length [expr {$length + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
  }
  return $length
}

# STITCH
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report [open $build/scan_chains.tsv w]
puts $report "# generated by flow/top_scan.tcl: chain, position, instance, kind, clock, edge"
set latch_count 0
set total_wire 0

# The reset of each latch is held off by a tie cell, which the latches ahead of one partition share
proc add_tie {name location} {
  global block tie_master
  set tie [odb::dbInst_create $block $tie_master $name]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm L_HI] connect $net
  return $net
}

proc add_latch {name data clock tie_net location} {
  global block latch_master latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  incr latch_count
  return $out
}

set partition_tie [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [dict get $pin_of $chain]
  set segment_units {}
  if {[dict exists $assigned $chain]} { set segment_units [dict get $assigned $chain] }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set origin [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set groups {}
  foreach domain $domains {
    set rising {}
    set falling {}
    foreach unit $segment_units {
      if {[lindex $unit 2] ne $domain} { continue }
      if {[lindex $unit 3] eq "rise"} { lappend rising $unit } else { lappend falling $unit }
    }
    if {[llength $rising] == 0 && [llength $falling] == 0} { continue }
    if {[llength $rising] == 0} { error "segment $chain: domain $domain has only falling-edge flops" }
    set path [shorten_path [nearest_path $rising $origin] $origin $target]
    set path [linsert $path 1 {*}[nearest_path $falling [lindex $path 0 0]]]
    lappend groups [list $domain $path]
    set origin [lindex $path end 0]
  }
  if {[llength $groups] == 0} { error "segment $chain has no flops" }

  set previous [$port getNet]
  set partition [$block findInst [lindex $partitions [expr {$chain / 5}]]]
  set partition_pin [$partition findITerm "scan_in\[[expr {$chain % 5}]\]"]
  if {[$partition_pin getNet] ne $previous} { error "scan_in\[$chain\] does not reach [$partition getName]" }
  $partition_pin disconnect

  set position 0
  set points [list [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
  set flops_in_segment 0
  set latches_in_segment 0
  set group_index 0
  set domain_list {}
  foreach group $groups {
    lassign $group domain path
    lappend domain_list $domain
    foreach unit $path {
      foreach inst [lindex $unit 1] {
        set scan_pin [$inst findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain\t$position\t[$inst getName]\tflop\t$domain\t[dict get $edge_of [$inst getName]]"
        incr position
        incr flops_in_segment
        set last $inst
      }
      lappend points [lindex $unit 0]
    }
    if {[string match $first_stage_pattern [$last getName]]} { error "segment $chain ends on a synchronizer's first stage" }

    # Lockup latch on the launching domain's clock, at a change of domain and at the partition pin. It
    # stands beside what it feeds, so that the wire lies on the launching side, whose hold check falls
    # on the same edge, and not on the capturing side, which has half a cycle.
    incr group_index
    set clock_net [[$block findBTerm $domain] getNet]
    set name scan_lockup_${chain}_$group_index
    if {$group_index < [llength $groups]} {
      set next [lindex $groups $group_index 1 0 1 0]
      set location [list [[$next getBBox] xMin] [[$next getBBox] yMin]]
    } else {
      set location [list [expr {int([lindex $target 0])}] [expr {int([lindex $target 1])}]]
      lappend points $target
    }
    if {$group_index < [llength $groups]} {
      set tie_net [add_tie ${name}_tie $location]
    } else {
      set partition_name [$partition getName]
      if {![dict exists $partition_tie $partition_name]} {
        dict set partition_tie $partition_name [add_tie scan_lockup_tie_$partition_name $location]
      }
      set tie_net [dict get $partition_tie $partition_name]
    }
    set previous [add_latch $name $previous $clock_net $tie_net $location]
    puts $report "$chain\t$position\t$name\tlatch\t$domain\tlow"
    incr position
    incr latches_in_segment
  }
  $partition_pin connect $previous

  set wire [path_length $points]
  set total_wire [expr {$total_wire + $wire}]
  puts [format "segment %d: %d flops (%s), %d latches, then %d flops in [$partition getName], stitch length %.0f um" \
    $chain $flops_in_segment [join $domain_list " "] $latches_in_segment \
    [dict get $partition_length [expr {$chain % 5}]] [dbu $wire]]
}
close $report
puts "lockup latches: $latch_count"
puts [format "stitch length: %.0f um" [dbu $total_wire]]

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
}

# REPAIR
# The stitch brings new long nets, from the scan_in ports above all
set_timing_view
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SCAN ENABLE TREE
# Every net from the scan_en port down to its loads, with the largest fanout among them
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set largest 0
  set buffers 0
  set leaves 0
  set depth 0
  while {[llength $nets] > 0} {
    incr depth
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          incr leaves
        }
      }
      if {$loads > $largest} { set largest $loads }
    }
    set nets $next
  }
  puts "scan_en tree: $buffers buffers in $depth levels, $leaves loads, largest fanout $largest"
}
scan_enable_tree

report_design_area
write_stage top_scan
