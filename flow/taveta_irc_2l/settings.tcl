# Flow settings of the two-lane derivative taveta_irc_2l; the one-lane block's are flow/settings.tcl.
# views
set macro_master fakeram_256x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# floorplan
set core_utilization 52.0
set die_aspect 1.6

# Outline fixed from the derivative's first synthesis: 513 rows over 4,208 sites, a die of
# 231.552 x 144.720 um. The row search's own choice, 512 rows in a die of 228.096 x 142.560 um, came
# to 52.51% once the 800 spare cells stood, over the 0.5-point tolerance; the die grows in steps of
# 2.16 um at 1.6:1, and the next step gives 51.62%.
set frozen_rows 513
set frozen_core_sites 4208
set core_margin 2.16
set tap_distance 20.0

# north band
set sram_channel 10.0
set sram_halo 1.0
set sram_back_gap 0.216

# south band, as a share of the core width left free at each end for the stream units
set lane_west_reserve 0.10
set lane_east_reserve 0.08

# Pins stay where release 3.0's abstract puts them. That release placed them by the floorplan's rule
# (streams at the lanes' entrance and exit, the clock, reset and scan on the south edge).
set released_lef views_2l/taveta_irc.lef
set pin_layer_west_east M4
set pin_layer_south M5
set supply_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 16
set scan_enable_port scan_en

# spare cells: clusters of release 1.1's mix on the grid that the spare script chooses for this
# outline, 9 x 5
set spare_clusters 45

# placement
set place_density 0.60
set slice_fill 0.33
set slice_min_width 13
set fetch_density 0.5
# Timing-driven placement keeps none of its own buffering: at 1 it left 294 um2 of buffers, and the
# routed design grew 2.30 points over the floorplan.
set place_keep_resize 0

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_sink_slew 60
set sram_gate_cell ICGx5_ASAP7_75t_L
set sram_input_delay_cell HB4xp67_ASAP7_75t_L
set port_delay_cell HB4xp67_ASAP7_75t_L
set port_delay_setup 150

# Hold repair pads only the ends that miss the 5 ps margin. By default the repair also padded ends
# that met it narrowly, against crosstalk and variation that sign-off does not time, with about
# 470 buffers on the last build.
#
# Repair after the tree and after global routing, in ps. The tree's repair aims at less setup,
# because global routing repairs again: at 10 ps it rebuilt 56 um2 more logic than at 5 ps, which
# routed utilization cannot spare.
set tree_setup_margin 5
set setup_margin 10
set hold_margin 5
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Routed repair, only where the extracted design misses these, in ps. Hold keeps 1 ps over the
# release's 5 ps margin, because sign-off's extraction read the worst hold path 0.6 ps lower than
# the flow's (+4.5 against +5.1 ps at FF).
set eco_setup_margin 0
set eco_hold_margin 6

# SLVT cells back to LVT after routing, where the extracted design keeps these, in ps
set vt_setup_margin 20
set vt_hold_margin 6
set vt_batch 200

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
