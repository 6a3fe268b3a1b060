# One partition's clock root buffer made 1 ns slower, which the core clock spread must show
foreach pin [get_pins -of_objects [get_nets u_part_nw/clk]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] ne "input" || ![string match sg13g2_buf* [get_property $cell ref_name]]} { continue }
  set_assigned_delay -cell -from [get_full_name $cell]/A -to [get_full_name $cell]/X 1.0
  puts "fault: 1 ns more in [get_full_name $cell]"
}
