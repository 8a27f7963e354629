source [file join [file dirname [info script]] common.tcl]

read_stage 6_port_buffers
load_func_timing

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 7_detail_place
write_verilog -remove_cells {TAPCELL*} $layout_dir/7_detail_place.v
