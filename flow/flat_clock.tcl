source flow/flat_setup.tcl

# CLOCK ARRIVALS
# The arrival of each clock's rising source edge at every register clock pin, late derate included.
# An inverted branch carries that edge as a fall, so the earlier of the two transitions is taken.
proc arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
  }
  if {$times eq ""} { return "" }
  return [tcl::mathfunc::min {*}$times]
}

proc spread_line {clock group times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "clock %s %s: %d pins, arrival %.3f to %.3f ns, spread %.3f ns" $clock $group [llength $times] \
    $low $high [expr {$high - $low}]]
}

set max_spread 0.6
set max_insertion 5.1
set lines {}
set failures {}
foreach clock {clk pclk tck} {
  set groups [dict create]
  set missing 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      incr missing
      continue
    }
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict lappend groups memories $time
      continue
    }
    set level top
    set first [lindex [split $name /] 0]
    if {$first in $partitions} { set level $first }
    dict lappend groups $level $time
    dict lappend groups registers $time
  }
  if {$missing > 0} { lappend failures "$missing $clock register clock pins without an arrival" }
  if {![dict exists $groups registers]} {
    lappend failures "no register clocked by $clock"
    continue
  }

  foreach group [concat top $partitions memories] {
    if {[dict exists $groups $group]} { lappend lines [spread_line $clock $group [dict get $groups $group]] }
  }
  set times [dict get $groups registers]
  set line [spread_line $clock "registers of both levels" $times]
  if {$clock eq "clk"} {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set insertion [tcl::mathfunc::max {*}$times]
    set verdict [expr {$spread <= $max_spread && $insertion <= $max_insertion ? "PASS" : "FAIL"}]
    append line [format ", largest %.3f ns (limits %.1f and %.1f ns): %s" $insertion $max_spread $max_insertion $verdict]
    if {$verdict eq "FAIL"} { lappend failures "core clock spread or insertion over its limit" }
  }
  lappend lines $line
}

foreach line $lines { puts $line }
if {$failures ne ""} { error [join $failures "; "] }

set summary [open $out/clock_${mode}_$corner.txt w]
puts $summary [join $lines \n]
close $summary
