# gatesyn tools/synth.tcl LEVEL SDC NETLIST FILES..
set argv [lassign $argv level sdc netlist]
set files $argv
set reports [file dirname $netlist]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set_dont_use -quiet {sg13g2_decap_* sg13g2_fill_* sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* bondpad_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers are kept as written so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
if {$level eq "erg"} {
  read_rtl -blackbox erg_part
}
read_rtl -top $level -ignore_assertions {*}$files
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $reports/stages
report_results
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_timing.rpt
write_netlist $netlist
