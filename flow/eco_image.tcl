source [file join [file dirname [info script]] common.tcl]

# highlights exist only in GUI mode, so the script must run under -gui with an offscreen display
if {![gui::enabled]} {
  error "eco picture: highlights need openroad -gui"
}

read_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

proc read_first_words {path} {
  set names [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} { dict set names [lindex $line 0] 1 }
  }
  close $handle
  return $names
}

# patch cells from the apply stage, swapped start cells from the route stage
set patch [read_first_words $::env(ECO_CELLS)]
set swapped [read_first_words $::env(ECO_SWAPPED)]
set spares_used [read_first_words $::env(ECO_SPARES)]

set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $patch $name]} {
    if {[is_register [$inst getMaster]]} {
      set group 1
    } elseif {[string match *eco_tap_* $name]} {
      set group 2
    } else {
      set group 4
    }
  } elseif {[dict exists $spares_used $name]} {
    set group 0
  } elseif {[dict exists $swapped $name]} {
    set group 3
  } else {
    continue
  }
  gui::highlight_inst [$inst getName] $group
  dict incr counts $group
}
foreach group {1 2 3 4} {
  if {![dict exists $counts $group]} {
    error "eco picture: no cells found for highlight group $group"
  }
}
dict for {group count} $counts {
  puts "eco picture: group $group [lindex $group_colours $group], $count cells"
}

# legend below the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set legend_height [expr {0.08 * ($die_top - $die_bottom)}]
set column_width [expr {($die_right - $die_left) / 5}]
set entry 0
foreach {text group} {"patch gates" 4 "new registers" 1 "tap buffers" 2 "start cells to SLVT" 3 "spares used" 0} {
  set x [expr {$die_left + 2 + $entry * $column_width}]
  set y [expr {$die_bottom - 0.5 * $legend_height}]
  add_label -position [list $x $y] -anchor "left center" -color [lindex $group_colours $group] -size 14 "\u25a0"
  add_label -position [list [expr {$x + 6}] $y] -anchor "left center" -color white -size 10 $text
  incr entry
}

# cells only, without nets, supplies, fill and rows
foreach control {Layers/* Nets/* Instances/Physical/* Rows/* Tracks/* Misc/Instances/Names {Shape Types/Pins}} {
  gui::set_display_controls $control visible false
}

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
set area [list $die_left [expr {$die_bottom - $legend_height}] $die_right $die_top]
save_image -width $width -area $area $::env(IMAGE_PNG)
