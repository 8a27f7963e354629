source [file join [file dirname [info script]] common.tcl]

read_stage_corners 8_clock_tree
load_func_timing
load_built_clock_timing

global_route -congestion_report_file $layout_dir/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route before repair"

global_route -start_incremental
repair_design
repair_timing -hold_missed_only -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose

# The kit's LEF has no antenna rules, so this finds nothing unless the technology changes.
if {[check_antennas] > 0} {
  repair_antennas
}

estimate_parasitics -global_routing
report_corner_slack "global route"
write_stage 9_global_route
