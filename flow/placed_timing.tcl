source [file join [file dirname [info script]] common.tcl]

read_stage 7_detail_place
load_func_timing
estimate_parasitics -placement

set report $layout_dir/placed_timing.rpt
report_units > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "placed timing: worst slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
