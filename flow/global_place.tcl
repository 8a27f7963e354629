source [file join [file dirname [info script]] common.tcl]

read_stage 3_bit_slices
load_func_timing

global_placement -timing_driven -density $place_density

write_stage 4_global_place
