source [file join [file dirname [info script]] common.tcl]

define_corners ss ff
foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
read_lefs
read_def $::env(ECO_DEF)
load_func_timing

set block [ord::get_db_block]

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return [dict values $nets]
}

proc extract_and_time {stage label} {
  global platform_dir layout_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/$stage.spef
  read_spef $layout_dir/$stage.spef
  load_built_clock_timing
  read_spef $layout_dir/$stage.spef
  report_corner_slack $label
  puts [format "%s: slew violations %d, capacitance violations %d, fanout violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout capacitance slew} > $layout_dir/${stage}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 3 > $layout_dir/${stage}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -violators > $layout_dir/${stage}_electrical.rpt
}

# Pin access can fail on nets that the change did not touch. Their wires are taken off
# and the route is run again, up to twice.
proc route_until_clean {report} {
  global block
  for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $report -verbose 1
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text eq ""} {
      puts "eco route: round $round leaves no violations"
      return
    }
    set faulty {}
    foreach name [regexp -all -inline {net:\S+} $text] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL"} { lappend faulty $net }
    }
    set faulty [lsort -unique $faulty]
    puts "eco route: round $round leaves violations on [llength $faulty] nets"
    if {[llength $faulty] == 0} { error "detailed routing leaves violations that name no net, see $report" }
    if {$round == 3} { error "detailed routing leaves violations on [llength $faulty] nets, see $report" }
    global_route -start_incremental
    destroy_wires $faulty
    global_route -end_incremental
  }
}

# Cells of the start layout, and the spare cells, are LOCKED while repair places new cells, so that
# only new and resized patch cells move.
set patch_cells [dict create]
foreach line [read_names $::env(ECO_CELLS)] { dict set patch_cells [lindex $line 0] 1 }
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]]} {
    lappend start_cells [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

proc lock_start_cells {} {
  global start_cells
  foreach entry $start_cells { [lindex $entry 0] setPlacementStatus LOCKED }
}

# Macros, taps and end caps go back to FIRM and the rest to PLACED, as they were.
proc unlock_start_cells {} {
  global start_cells
  foreach entry $start_cells { [lindex $entry 0] setPlacementStatus [lindex $entry 3] }
}

proc check_start_cells {} {
  global start_cells
  set moved 0
  foreach entry $start_cells {
    lassign $entry inst location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      incr moved
    }
  }
  if {$moved} { error "$moved start cells moved or changed their placement status" }
  puts "eco route: [llength $start_cells] start and spare cells in place"
}

# patched nets routed again
global_route -start_incremental
set touched {}
foreach name [read_names $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the patched layout" }
  lappend touched $net
}
puts "eco route: [destroy_wires $touched] touched nets lose their wires"
global_route -end_incremental
route_until_clean $layout_dir/eco_route_drc.rpt
extract_and_time eco_routed "eco routed"

# repair only where the routed patch misses
set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  lock_start_cells
  global_route -start_incremental
  if {$electrical > 0} { repair_design }
  if {$setup < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
  if {$hold < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
  detailed_placement
  unlock_start_cells
  check_start_cells

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  puts "eco route: repair changed [llength $changed] cells, [destroy_wires [nets_of $changed]] nets lose their wires"
  global_route -end_incremental
  route_until_clean $layout_dir/eco_repair_drc.rpt
  extract_and_time eco_repaired "eco repaired"
} else {
  puts "eco route: nothing to repair"
}
check_start_cells

set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
puts "eco route: $antennas antenna violations"
if {$antennas > 0} { error "antenna violations after routing, see $layout_dir/eco_antennas.rpt" }

# fill and write
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_dir/final.v
