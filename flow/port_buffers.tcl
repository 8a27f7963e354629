source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan_stitch
load_func_timing

buffer_ports -inputs -outputs

write_stage 6_port_buffers
