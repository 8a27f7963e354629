source [file join [file dirname [info script]] common.tcl]

read_stage_corners 10_detail_route
load_func_timing

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/10_detail_route.spef
read_spef $layout_dir/10_detail_route.spef
load_built_clock_timing
read_spef $layout_dir/10_detail_route.spef
report_corner_slack "routed"

set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set failing {}
if {$setup < $eco_setup_margin} { lappend failing setup }
if {$hold < $eco_hold_margin} { lappend failing hold }

set report [open $layout_dir/11_eco_check.txt w]
puts -nonewline $report $failing
close $report
puts "eco check: [expr {[llength $failing] ? "repair $failing" : "nothing to repair"}]"
