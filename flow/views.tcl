source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

read_db $layout_dir/final.odb
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/taveta_irc_$corner.spef

# The SDC is read once the wires are known, so that the port budgets count from the mean clock
# arrival of the routed tree. The SPEF is read again after it, because set_load drops it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $views_dir/taveta_irc_$corner.spef

write_timing_model -library_name taveta_irc_$corner $views_dir/taveta_irc_$corner.lib
if {$corner eq "ss"} {
  write_sdc $views_dir/taveta_irc.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/taveta_irc.lef
}
puts [format "views: %s setup worst %.1f ps, hold worst %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
