source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
file delete $spef_file
read_db $build/$stage.odb
set block [ord::get_db_block]

# ROUTED NETS
# Every signal net that joins two pins or more must have wires, or its SPEF entry would be a bare
# pin load and the flat timing would read it as ideal
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
write_spef $spef_file

# The written file must hold a net with capacitance for every routed net
set spef [open $spef_file]
set nets 0
set total_cap 0.0
while {[gets $spef line] >= 0} {
  if {[regexp {^\*D_NET \S+ (\S+)} $line -> cap]} {
    incr nets
    set total_cap [expr {$total_cap + $cap}]
  }
}
close $spef

puts "spef $level ($stage): $nets nets, [format %.1f $total_cap] pF in all, $routed routed signal nets,\
  [llength $unrouted] unrouted"
if {[llength $unrouted] > 0} {
  file rename -force $spef_file $spef_file.bad
  error "[llength $unrouted] signal nets without wires, such as [lrange $unrouted 0 4]"
}
if {$nets < $routed || $total_cap <= 0.0} {
  file rename -force $spef_file $spef_file.bad
  error "the SPEF holds $nets nets for $routed routed ones"
}
