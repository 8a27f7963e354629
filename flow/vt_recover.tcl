source [file join [file dirname [info script]] common.tcl]

read_stage_corners 11_eco
load_func_timing
load_built_clock_timing
read_spef $layout_dir/11_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
report_corner_slack "routed before swaps"

proc threshold_counts {} {
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor] && [[$inst getMaster] getType] eq "CORE"} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Candidates are data cells of SLVT with an LVT twin of the same footprint, most setup slack first.
# Clock cells and port buffers keep their Vt, so that skew, insertion and port timing stay as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch]} { continue }
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]] \
    || [string match port_buffer* [$inst getName]]} { continue }
  set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { continue }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} { continue }
  lappend candidates [list [lindex [pin_slacks $inst] 0] $inst [$twin getName]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt swap: [llength $candidates] SLVT cells may become LVT, counts before [threshold_counts]"

# One cell at a time, kept only where its own paths still meet both margins. Each batch is then
# checked on the whole design and taken back if a path through a neighbour fell below them.
set hold_floor [expr {min($vt_hold_margin, [worst_slack -min])}]
set swapped 0
set undone 0
set batch {}
proc undo {entry} {
  lassign $entry inst old
  replace_cell $inst $old
}
foreach candidate $candidates {
  lassign $candidate start_slack inst twin
  if {$start_slack < $vt_setup_margin} { break }
  set old [[$inst getMaster] getName]
  set start_hold [lindex [pin_slacks $inst] 1]
  replace_cell $inst $twin
  lassign [pin_slacks $inst] setup hold
  if {$setup < $vt_setup_margin || ($hold < $vt_hold_margin && $hold < $start_hold)} {
    replace_cell $inst $old
    continue
  }
  lappend batch [list $inst $old]
  if {[llength $batch] >= $vt_batch} {
    if {[worst_slack -max -corner ss] < $vt_setup_margin || [worst_slack -min] < $hold_floor} {
      foreach entry $batch { undo $entry }
      incr undone [llength $batch]
    } else {
      incr swapped [llength $batch]
    }
    set batch {}
  }
}
if {[llength $batch]} {
  if {[worst_slack -max -corner ss] < $vt_setup_margin || [worst_slack -min] < $hold_floor} {
    foreach entry $batch { undo $entry }
    incr undone [llength $batch]
  } else {
    incr swapped [llength $batch]
  }
}
puts "vt swap: $swapped cells now LVT, $undone taken back with their batch, counts after [threshold_counts]"
report_corner_slack "routed after swaps"

write_stage 11_vt
