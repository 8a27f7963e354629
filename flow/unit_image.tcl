source [file join [file dirname [info script]] common.tcl]

# highlights exist only in GUI mode, so the script must run under -gui with an offscreen display
if {![gui::enabled]} {
  error "unit picture: highlights need openroad -gui"
}

read_lefs
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# colours of the eight highlight groups, which the GUI fixes
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set unit_groups {
  u_cov_store 7 u_factor_store 7 u_cov_accum 2 u_factorize 3 u_factor_fetch 4 gen_lane 5
  u_stream_in 6 u_packet_decode 6 u_dispatch 6 u_merge 6 u_stream_out 6
}
set slice_group 0
set spare_group 1

# units by instance name, sliced registers being the lane's fixed ones
set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] $spare_group
    dict incr counts $spare_group
    continue
  }
  set unit [lindex [split [plain_name $inst] .] 0]
  regsub {\[\d+\]$} $unit {} unit
  if {![dict exists $unit_groups $unit]} { continue }
  set group [dict get $unit_groups $unit]
  if {$unit eq "gen_lane" && [$inst getPlacementStatus] eq "FIRM" && [is_register [$inst getMaster]]} {
    set group $slice_group
  }
  gui::highlight_inst [$inst getName] $group
  dict incr counts $group
}
foreach group [lsort -integer -unique [list $slice_group $spare_group {*}[dict values $unit_groups]]] {
  if {![dict exists $counts $group]} {
    error "unit picture: no cells found for highlight group $group"
  }
  puts "unit picture: group $group [lindex $group_colours $group], [dict get $counts $group] cells"
}

# legend below the die
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_height [expr {$die_top - $die_bottom}]
set legend_height [expr {0.16 * $die_height}]
set legend {
  "SRAMs" 7 "spare cells" 1 u_cov_accum 2 u_factorize 3
  u_factor_fetch 4 "lane logic" 5 "sliced registers" 0 "stream units" 6
}
set column_width [expr {($die_right - $die_left) / 4}]
set entry 0
foreach {text group} $legend {
  set x [expr {$die_left + 2 + ($entry % 4) * $column_width}]
  set y [expr {$die_bottom - (0.3 + ($entry / 4) * 0.4) * $legend_height}]
  set colour [lindex $group_colours $group]
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 "\u25a0"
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
