source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_lefs
read_def $::env(FIGURES_DEF)
load_func_timing

set stage $::env(FIGURES_NAME)
set spef $layout_dir/$stage.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
load_built_clock_timing
read_spef $spef

report_corner_slack $stage
foreach corner {ss ff} {
  set power [sta::design_power [sta::find_scene $corner]]
  puts [format "%s: %s power %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" $stage $corner \
    [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] \
    [expr {[lindex $power 2] * 1e3}]]
}
puts [format "%s: slew violations %d, capacitance violations %d" $stage \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout capacitance slew} > $layout_dir/${stage}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $layout_dir/${stage}_hold_ff.rpt
report_power -corner ss > $layout_dir/${stage}_power_ss.rpt
