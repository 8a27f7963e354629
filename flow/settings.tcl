# views
set macro_master fakeram_256x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# floorplan
set core_utilization 52.0
set die_aspect 1.6
set core_margin 2.16
set tap_distance 20.0

# north band
set sram_channel 10.0
set sram_halo 1.0

# south band, as a share of the core width left free at each end for the stream units
set lane_west_reserve 0.10
set lane_east_reserve 0.08

# pins
set pin_layer_west_east M4
set pin_layer_south M5
set supply_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_enable_port scan_en

# placement
set place_density 0.60
set slice_fill 0.33
set slice_min_width 13
