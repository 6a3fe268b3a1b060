source flow/setup.tcl
read_db $build/final.odb

# FINAL NETLIST
# Logic cells only: fill cells carry no function, so they are left out
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $build/final.v
puts "final netlist: $build/final.v"
