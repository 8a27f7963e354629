source [file join [file dirname [info script]] common.tcl]

read_stage 11_vt

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_dir/final.v
