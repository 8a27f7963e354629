source [file join [file dirname [info script]] common.tcl]

# highlights exist only in GUI mode, so the script must run under -gui with an offscreen display
if {![gui::enabled]} {
  error "eco picture: highlights need openroad -gui"
}

read_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# rewired spares and their registers from the rewire report, the other spares by name
set handle [open $::env(ECO_SPARES)]
set used [dict create]
foreach line [lrange [split [read $handle] "\n"] 1 end] {
  if {[string trim $line] eq ""} { break }
  set fields [split $line "\t"]
  dict set used [lindex $fields 0] 1
  dict set used [lindex $fields 3] 4
}
close $handle
if {[dict size $used] == 0} { error "eco picture: the rewire report lists no spare" }

set rewired {}
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $used $name]} {
    set group [dict get $used $name]
  } elseif {[string match spare_* $name]} {
    set group 2
  } else {
    continue
  }
  gui::highlight_inst [$inst getName] $group
  dict incr counts $group
  if {$group != 2} { lappend rewired [$inst getBBox] }
}
foreach group {1 4} {
  if {![dict exists $counts $group]} {
    error "eco picture: no rewired cells found for highlight group $group"
  }
}

# the nets that the rewiring made
set handle [open $::env(ECO_NETS)]
set new_nets 0
foreach name [split [string trim [read $handle]] "\n"] {
  if {[string match spare_*_y $name]} {
    gui::highlight_net $name 3
    incr new_nets
  }
}
close $handle
if {$new_nets == 0} { error "eco picture: no new nets found" }
dict set counts 3 $new_nets
dict for {group count} $counts {
  puts "eco picture: group $group [lindex $group_colours $group], $count [expr {$group == 3 ? "nets" : "cells"}]"
}

# legend below the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set legend_height [expr {0.08 * ($die_top - $die_bottom)}]
set column_width [expr {($die_right - $die_left) / 4}]
set entry 0
foreach {text group} {"rewired spares" 4 "their registers" 1 "new nets" 3 "other spares" 2} {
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

# the rewired part alone, with its surroundings
set margin [expr {8.0 * $dbu}]
set left [tcl::mathfunc::min {*}[lmap box $rewired {$box xMin}]]
set bottom [tcl::mathfunc::min {*}[lmap box $rewired {$box yMin}]]
set right [tcl::mathfunc::max {*}[lmap box $rewired {$box xMax}]]
set top [tcl::mathfunc::max {*}[lmap box $rewired {$box yMax}]]
set zoom [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
  [expr {$top + $margin}]] {expr {double($value) / $dbu}}]
save_image -width $width -area $zoom $::env(IMAGE_ZOOM_PNG)
