set level $::env(LEVEL)
set build build/$level
set sdc_file $::env(SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# technology and cell views as the sign-off reads them (its via rules differ from the kit copy)
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
source flow/$level.cfg.tcl

proc read_views {} {
  global kit sram level platform_lef
  read_lef $platform_lef/sg13g2_tech.lef
  read_lef $platform_lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  # the top is placed around the routed partition's abstract
  if {$level eq "erg"} {
    read_lef build/erg_part/views/erg_part.lef
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

proc read_stage {stage} {
  global build kit sram
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_db $build/$stage.odb
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}]
}

# Timing view shared by the stages that time the design; the constraints carry the derates
proc set_timing_view {} {
  global sdc_file
  read_sdc $sdc_file
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Every port that switches needs a buffer or inverter next to it. Repairs take out buffers that no
# longer pay, so a port that meets other cells gets a buffer of its own, kept by dont_touch.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set added 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} { continue }
    # an input's loads, or an output's driver
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ([$term getIoType] eq "OUTPUT")} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} { continue }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set name [regsub -all {\W} [$term getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_$name \
      -net_name port_$name]
    set_dont_touch $buffer
    incr added
  }
  puts "port buffers added: $added"
}

# Repairs can leave a cell whose outputs reach nothing. Such cells and their output nets are removed.
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      lappend outputs $net
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
    }
    if {$outputs eq {} || $loaded || [[$inst getMaster] isBlock]} { continue }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    incr removed
  }
  puts "dead cells removed: $removed"
}
