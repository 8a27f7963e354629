add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M9, supply pins on the top straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and wider spacing of V8 cuts than the default arrays give.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAMs: dense M5 and M6 over each macro to reach its M4 supply pins, and three pairs of M7 straps
# up to the core grid's M8, sized for the Liberty power plus 1.2 mW of each SRAM. The core grid's
# M7 pitch is wider than a macro, so without straps of their own some SRAMs are fed only sideways
# through M6 and the rails.
define_pdn_grid -name sram_grid -macro -cells $macro_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram_grid -layers {M7 M8}

pdngen
