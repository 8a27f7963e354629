source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(ECO_DEF)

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

# every cell with its master, place, orientation and status, fill included
proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# The held nets' special wires break corner and end rules among themselves where a regular wire
# was cut into rectangles, so only violations with a touched net count here. The spliced layout is
# checked as a whole in the timing stage. A touched net with a violation is routed again, up to
# twice.
proc route_until_clean {report touched} {
  set names [dict create]
  foreach net $touched { dict set names [$net getName] $net }
  for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $report -verbose 1
    set handle [open $report]
    set text [read $handle]
    close $handle
    set faulty [dict create]
    set count 0
    foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      set hit 0
      foreach name [regexp -all -inline {net:\S+} $item] {
        set name [string range $name 4 end]
        if {[dict exists $names $name]} {
          dict set faulty $name [dict get $names $name]
          set hit 1
        }
      }
      incr count $hit
    }
    if {$count == 0} {
      puts "eco route: round $round leaves no violations on the touched nets"
      return
    }
    puts "eco route: round $round leaves $count violations on [dict size $faulty] touched nets"
    if {$round == 3} { error "detailed routing leaves violations on touched nets, see $report" }
    global_route -start_incremental
    destroy_wires [dict values $faulty]
    global_route -end_incremental
  }
}

set start_state [cell_state]

# The layout read here holds every other routed net as special wires (flow/eco_hold.py), so the
# router leaves them as they are. The rewired nets are routed again below the ECO's top layer, so
# that the masks above it stay as they are. Nothing is placed, so the fill stays.
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
global_route -start_incremental
set touched {}
foreach name [read_names $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the rewired layout" }
  lappend touched $net
}
puts "eco route: [destroy_wires $touched] of [llength $touched] touched nets lose their wires"
global_route -end_incremental
route_until_clean $layout_dir/eco_route_drc.rpt $touched

if {[cell_state] ne $start_state} { error "routing changed a cell of the start layout" }
puts "eco route: [dict size $start_state] cells unchanged, fill included"

write_def $::env(ECO_ROUTED_DEF)

