source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_lefs
read_def $::env(ECO_DEF)
load_func_timing

# design rules of the spliced layout as a whole
drt::check_drc -output_file $layout_dir/eco_final_drc.rpt
set handle [open $layout_dir/eco_final_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco final: $violations design rule violations in the spliced layout"
if {$violations > 0} { error "the spliced layout breaks design rules, see $layout_dir/eco_final_drc.rpt" }

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# timing at both corners; a miss is mended by rewiring or further spares, never here
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
load_built_clock_timing
read_spef $layout_dir/eco_routed.spef
report_corner_slack "eco routed"
puts [format "eco routed: slew violations %d, capacitance violations %d, fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout capacitance slew} > $layout_dir/eco_routed_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $layout_dir/eco_routed_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $layout_dir/eco_routed_electrical.rpt

# the rewired registers' own paths
set registers {}
foreach name [read_names $::env(ECO_REGISTERS)] {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] == 0} { error "no D pin of $name" }
  lappend registers $pin
}
report_checks -path_delay max -corner ss -to $registers -group_path_count [llength $registers] \
  -fields {fanout capacitance slew} > $layout_dir/eco_registers_setup_ss.rpt
report_checks -path_delay min -corner ff -to $registers -group_path_count [llength $registers] \
  > $layout_dir/eco_registers_hold_ff.rpt
foreach pin $registers {
  set late [find_timing_paths -to $pin -path_delay max -corner ss]
  set early [find_timing_paths -to $pin -path_delay min -corner ff]
  puts [format "eco paths: %s setup slack %.1f ps at SS, hold slack %.1f ps at FF" [get_full_name $pin] \
    [expr {[get_property $late slack] * 1.0}] [expr {[get_property $early slack] * 1.0}]]
}

set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  error [format "the rewired layout misses: setup %.1f ps, hold %.1f ps, %d electrical violations" \
    $setup $hold $electrical]
}

set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
puts "eco final: $antennas antenna violations"
if {$antennas > 0} { error "antenna violations after routing, see $layout_dir/eco_antennas.rpt" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_dir/final.v
