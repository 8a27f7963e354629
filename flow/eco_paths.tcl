source [file join [file dirname [info script]] common.tcl]

# worst setup path at SS into the pivot comparator's registers, on the patched layout's own extraction
read_stage_corners final
load_func_timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/comparator_path.spef
load_built_clock_timing
read_spef $layout_dir/comparator_path.spef

set endpoints [get_pins -hierarchical {u_factorize.d_value*/D}]
if {[llength $endpoints] != 28} { error "comparator report: [llength $endpoints] d_value D pins, 28 expected" }
report_checks -to $endpoints -path_delay max -corner ss -fields {fanout cap slew} > $::env(PATH_REPORT)
set paths [find_timing_paths -to $endpoints -path_delay max -corner ss -group_path_count 1]
puts [format "comparator paths: worst setup %.1f ps at SS into %s" [get_property [lindex $paths 0] slack] \
  [get_full_name [get_property [lindex $paths 0] endpoint]]]
