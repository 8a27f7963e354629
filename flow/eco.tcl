source [file join [file dirname [info script]] common.tcl]

set check [open $layout_dir/11_eco_check.txt]
set failing [read $check]
close $check
if {[llength $failing] == 0} {
  file copy -force $layout_dir/10_detail_route.odb $layout_dir/11_eco.odb
  file copy -force $layout_dir/10_detail_route.def $layout_dir/11_eco.def
  file copy -force $layout_dir/10_detail_route.spef $layout_dir/11_eco.spef
  puts "eco: routed design taken as it is"
  exit
}

read_stage_corners 10_detail_route
load_func_timing
read_spef $layout_dir/10_detail_route.spef
load_built_clock_timing
read_spef $layout_dir/10_detail_route.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
if {"setup" in $failing} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $failing} {
  repair_timing -hold -hold_missed_only -hold_margin $eco_hold_margin
}
detailed_placement

# Nets at every new, moved or resized cell are routed again from their new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $layout_dir/11_eco_drc.rpt -verbose 1

write_stage 11_eco

# timed again only after the write, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/11_eco.spef
read_spef $layout_dir/11_eco.spef
report_corner_slack "eco"
