source [file join [file dirname [info script]] common.tcl]

read_stage_corners 9_global_route
load_func_timing
load_built_clock_timing

detailed_route -output_drc $layout_dir/10_route_drc.rpt -verbose 1

write_stage 10_detail_route
