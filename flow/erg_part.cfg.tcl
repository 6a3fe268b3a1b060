# OUTLINE
# Rows are sized for the cells after placement, whose repairs added about 4% to the area
set repair_growth 1.04
set util_target 0.62
set core_margin 5.0
set datapath_width 190.0
set slot_gap 2.0
set halo_pin 10.0
set halo_row 14.0

# PINS
set pin_edge bottom
set pin_span 420.0
set pin_layers_ver {Metal2 Metal4}
set pin_layers_hor {Metal3}

# POWER
set rail_width 0.44
set m5_width 2.2
set m5_pitch 60.48
set tm1_width 6.0
set tm1_pitch 30.24

# ROUTING AND TIMING
set signal_layers Metal1-Metal5
set place_density 0.70
