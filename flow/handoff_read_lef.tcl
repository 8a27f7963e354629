if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster taveta_irc]
if {$master eq "NULL"} { error "no macro taveta_irc in $::env(READBACK_LEF)" }
if {[$master getType] ne "BLOCK"} { error "taveta_irc is of class [$master getType], not BLOCK" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback lef: taveta_irc %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# signal ports of the netlist, bit by bit
set netlist [open $::env(READBACK_NETLIST)]
set expected {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend expected $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend expected "$name\[$bit\]" }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist

proc edge_of {box width height} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}

# Stream pins lie on the west and east edges, the rest of the signals on the south edge, and the
# supplies on the top layer of the grid.
set faults {}
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [edge_of $box $width $height]]
    }
  }
  if {[llength $shapes] == 0} {
    lappend faults "$name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_pin_layer} { lappend faults "$name has a shape on [lindex $shape 0]" }
    }
    lappend supplies "$name $type [llength $shapes] shapes"
    continue
  }
  if {[string match s_axis_* $name]} {
    set want [list $pin_layer_west_east west]
  } elseif {[string match m_axis_* $name]} {
    set want [list $pin_layer_west_east east]
  } else {
    set want [list $pin_layer_south south]
  }
  foreach shape $shapes {
    if {$shape ne $want} { lappend faults "$name lies on [join $shape { at the }] edge, not [join $want { at the }] edge" }
  }
  dict incr found [lindex $want 1]
  lappend names $name
}
puts "readback lef: signal pins [dict get $found west] west, [dict get $found east] east, [dict get $found south] south"
puts "readback lef: supplies [join $supplies {, }]"

set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
if {[llength $missing] > 0} { lappend faults "[llength $missing] netlist ports have no pin: [lrange $missing 0 9]" }
if {[llength $extra] > 0} { lappend faults "[llength $extra] pins are no netlist port: [lrange $extra 0 9]" }
if {[llength $supplies] != 2} { lappend faults "expected a power and a ground pin, found [llength $supplies]" }

# obstructions by layer
set layers [dict create]
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
if {[dict size $layers] == 0} { lappend faults "no obstructions" }
puts "readback lef: obstructions on [join [lsort -dictionary [dict keys $layers]] {, }]"

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] { puts "readback lef: $fault" }
  error "[llength $faults] faults in $::env(READBACK_LEF)"
}
puts "readback lef: pass, [llength $names] signal pins match the netlist"
