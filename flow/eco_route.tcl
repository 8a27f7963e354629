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

# Cells of the start layout, spares included, are LOCKED and dont_touch while placement and repair
# work, so that only patch cells move or change size.
set patch_cells [dict create]
foreach line [read_names $::env(ECO_CELLS)] { dict set patch_cells [lindex $line 0] 1 }
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]]} {
    lappend start_cells [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [[$inst getMaster] getName] [$inst isDoNotTouch]]
  }
}

# The nets that they drive are dont_touch as well, because repair would otherwise rebuffer a start
# net and hang start loads behind a patch buffer. Nets that patch cells drive stay free.
# The scan links into the new registers stay free, so that hold repair can buffer them.
set scan_links [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [plain_name $inst]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} { dict set scan_links [$net getName] 1 }
  }
}

proc lock_start_cells {} {
  global start_cells start_nets
  set start_nets {}
  foreach entry $start_cells {
    set inst [lindex $entry 0]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $::scan_links [$net getName]]} {
        $net setDoNotTouch 1
        lappend start_nets $net
      }
    }
  }
}

# Macros, taps and end caps go back to FIRM and the rest to PLACED, as they were.
proc unlock_start_cells {} {
  global start_cells start_nets
  foreach net $start_nets { $net setDoNotTouch 0 }
  foreach entry $start_cells {
    set inst [lindex $entry 0]
    $inst setDoNotTouch [lindex $entry 5]
    $inst setPlacementStatus [lindex $entry 3]
  }
}

# A start cell keeps its place and its master, or the SLVT twin that a listed swap gave it.
set expected_master [dict create]
proc check_start_cells {} {
  global start_cells expected_master
  set moved 0
  foreach entry $start_cells {
    lassign $entry inst location orient status master
    if {[dict exists $expected_master [$inst getName]]} { set master [dict get $expected_master [$inst getName]] }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status
        || [[$inst getMaster] getName] ne $master} {
      incr moved
    }
  }
  if {$moved} { error "$moved start cells moved, changed size or changed their placement status" }
  puts "eco route: [llength $start_cells] start and spare cells in place"
}

# The patch cells move from the places that the apply stage gave them to those of a placement with
# every start cell fixed.
if {$eco_patch_place ne "none"} {
  lock_start_cells
  if {$eco_patch_place eq "timing"} {
    global_placement -incremental -timing_driven
  } else {
    global_placement -incremental
  }
  detailed_placement
  unlock_start_cells
  check_start_cells
}

# The taps load the cterm datapath, whose paths kept only the release's 20 ps. Data cells on the
# paths that now miss it become their SLVT twins, which share footprint, pins and wires, so no net is
# routed again. Clock cells, clock gates and port buffers keep their Vt, and registers do so where
# their swap would take hold below the margin. Each swapped start cell is listed as a cell that the
# patch replaces.
proc swap_candidates {path} {
  set db [ord::get_db]
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" && $pin ne [get_property $path endpoint]} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} { continue }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} { continue }
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]
        || [string match port_buffer* [$inst getName]] || [string match *clk* [$inst getName]]} { continue }
    set twin [$db findMaster [regsub {_L$} $master _SL]]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { continue }
    lappend found [list $inst $master [$twin getName]]
  }
  return $found
}

set swapped {}
proc speed_swaps {label} {
  global eco_speed_rounds eco_patch_setup_margin eco_hold_margin swapped expected_master
  for {set round 1} {$round <= $eco_speed_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $eco_patch_setup_margin]
    set changes 0
    set registers {}
    foreach path $paths {
      foreach candidate [swap_candidates $path] {
        lassign $candidate inst master twin
        if {[[$inst getMaster] getName] ne $master} { continue }
        replace_cell $inst $twin
        if {[is_register [$inst getMaster]]} {
          lappend registers $candidate
        } else {
          lappend swapped [list [plain_name $inst] $master $twin]
          dict set expected_master [$inst getName] $twin
          incr changes
        }
      }
    }
    # a faster register takes hold from the paths that it starts, so those swaps must keep the margin
    if {[llength $registers] && [worst_slack -min] < $eco_hold_margin} {
      foreach candidate $registers { replace_cell [lindex $candidate 0] [lindex $candidate 1] }
      set registers {}
    }
    foreach candidate $registers {
      lassign $candidate inst master twin
      lappend swapped [list [plain_name $inst] $master $twin]
      dict set expected_master [$inst getName] $twin
      incr changes
    }
    puts [format "eco speed: $label round %d, %d paths under %.0f ps, %d cells to SLVT, setup worst %.1f ps" $round \
      [llength $paths] $eco_patch_setup_margin $changes [worst_slack -max -corner ss]]
    if {$changes == 0} { break }
  }
  report_corner_slack $label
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
speed_swaps "eco swapped"

# Repair of patch cells where the routed patch misses, and of slews within 5% of their limit on every
# patched layout, since sign-off's extraction read one scan input 0.8 ps over where the flow's was
# under.
set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
lock_start_cells
global_route -start_incremental
repair_design -slew_margin 5
# Only patch cells can change, which are few, so repair may spend area freely on them.
set_opt_config -area_per_period 30
if {$setup < $eco_patch_setup_margin} { repair_timing -setup -setup_margin $eco_patch_setup_margin }
if {$hold < $eco_hold_margin} { repair_timing -hold -hold_missed_only -hold_margin $eco_hold_margin }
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
speed_swaps "eco swapped again"
check_start_cells

if {[worst_slack -min -corner ff] < $eco_hold_margin} {
  lock_start_cells
  repair_timing -hold -hold_missed_only -hold_margin $eco_hold_margin
  unlock_start_cells
}
# A swap round takes every cell of each path that misses, so more cells become SLVT than the paths
# need, and the derivative ends over the project's SLVT share. While the share of the layout lies
# above eco_slvt_share percent, the cells that the ECO made SLVT (patch cells, and start cells that a
# swap changed) go back to LVT, those with the most setup slack at SS first. A cell stays LVT only
# while the worst path through it keeps eco_patch_setup_margin plus eco_recover_guard ps; its twin
# has the same footprint, pins and wires, so no net is routed again. A start cell that goes back
# has its start master again and leaves the list of swapped cells.
proc slvt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP} || [string match PAD* $type] || [string match ENDCAP* $type]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# One cell at a time, kept only where its own paths keep both margins, as the release flow's own
# recovery does; each batch of 50 is then checked on the whole design and taken back if the worst
# path fell below the margins or below where it stood before the recovery.
proc recover_lvt {} {
  global block start_cells swapped expected_master eco_slvt_share eco_patch_setup_margin
  global eco_recover_guard eco_hold_margin
  set share [slvt_share]
  if {$share <= $eco_slvt_share} {
    puts [format "eco recover: SLVT share %.2f%%, at most %.1f%%, no cell goes back" $share $eco_slvt_share]
    return 0
  }
  set start_master [dict create]
  foreach entry $start_cells { dict set start_master [[lindex $entry 0] getName] [lindex $entry 4] }
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]} { continue }
    if {[dict exists $start_master $name]} {
      if {![dict exists $expected_master $name]} { continue }
      set back [dict get $start_master $name]
    } else {
      set back [regsub {_SL$} $master _L]
    }
    set twin [$db findMaster $back]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} { continue }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} { continue }
    lappend candidates [list [lindex [pin_slacks $inst] 0] $inst $master $back]
  }
  set floor [expr {$eco_patch_setup_margin + $eco_recover_guard}]
  set setup_floor [expr {min($floor, [worst_slack -max -corner ss])}]
  set hold_floor [expr {min($eco_hold_margin, [worst_slack -min])}]
  set kept {}
  set batch {}
  set tried 0
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master back
    if {$slack < $floor} { break }
    incr tried
    set start_hold [lindex [pin_slacks $inst] 1]
    replace_cell $inst $back
    lassign [pin_slacks $inst] setup hold
    if {$setup < $floor || ($hold < $eco_hold_margin && $hold < $start_hold)} {
      replace_cell $inst $master
      continue
    }
    lappend batch [list $inst $master]
    if {[llength $batch] >= 50} {
      if {[worst_slack -max -corner ss] < $setup_floor || [worst_slack -min] < $hold_floor} {
        foreach entry $batch { replace_cell {*}$entry }
        incr undone [llength $batch]
      } else {
        lappend kept {*}$batch
        if {[slvt_share] <= $eco_slvt_share} { set batch {}; break }
      }
      set batch {}
    }
  }
  if {[llength $batch]} {
    if {[worst_slack -max -corner ss] < $setup_floor || [worst_slack -min] < $hold_floor} {
      foreach entry $batch { replace_cell {*}$entry }
      incr undone [llength $batch]
    } else {
      lappend kept {*}$batch
    }
  }
  foreach entry $kept {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {[dict exists $expected_master $name]} {
      dict unset expected_master $name
      set swapped [lsearch -all -inline -not -exact -index 0 $swapped [plain_name $inst]]
    }
  }
  puts [format "eco recover: SLVT share %.2f%% -> %.2f%% (at most %.1f%%), %d of %d cells tried went back to LVT, %d taken back with their batch" \
    $share [slvt_share] $eco_slvt_share [llength $kept] $tried $undone]
  report_corner_slack "eco recovered"
  return [llength $kept]
}
if {[recover_lvt] > 0} {
  speed_swaps "eco swapped after recovery"
  check_start_cells
}

set handle [open $layout_dir/2_route_swapped.txt w]
foreach entry $swapped { puts $handle [join $entry " "] }
close $handle
puts "eco speed: [llength $swapped] cells to SLVT, listed in $layout_dir/2_route_swapped.txt"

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
