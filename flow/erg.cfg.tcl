# OUTLINE
# Rows are sized for the cells after placement, whose repairs added about 4% to the area
set repair_growth 1.04
set util_target 0.66
set edge_gap_we 20.0
set edge_gap_ns 26.46
set channel 6.0
set vertical_arm 60.0
set keepout_size 120.0
set keepout_offset 500.0

# PINS
set west_pins {clk rst_n ain_* fout_*}
set south_pins {pclk presetn psel penable pwrite paddr* pwdata* pready prdata* pslverr tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}
set south_span 360.0
set pin_layers_ver {Metal2 Metal4}
set pin_layers_hor {Metal3 Metal5}

# POWER
set rail_width 0.44
set m5_width 2.2
set m5_pitch 60.48
set tm1_width 6.0
set tm1_pitch 30.24
set bus_band 40.0
set bus_width 30.0

# ROUTING AND TIMING
set signal_layers Metal1-TopMetal1
set place_density 0.72
