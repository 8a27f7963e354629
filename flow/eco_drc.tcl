source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_NETS)]
set routed [dict create]
foreach name [split [string trim [read $handle]] "\n"] { dict set routed $name 1 }
close $handle

# Every violation of the spliced layout must involve a net that was routed again. The held copy
# showed the router special wires, to which some end-of-line rules of regular wires do not apply,
# so the next round blocks the place of each violation on its layer for the routed nets.
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set handle [open $::env(ECO_DRC_REPORT)]
set text [read $handle]
close $handle
set count 0
set blockages {}
foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  incr count
  set mine 0
  foreach name [regexp -all -inline {net:\S+} $item] {
    if {[dict exists $routed [string map {\\ {}} [string range $name 4 end]]]} { set mine 1 }
  }
  if {!$mine} { error "a violation involves no routed net, see $::env(ECO_DRC_REPORT)" }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $item -> x1 y1 x2 y2 layer]} {
    error "a violation without a box, see $::env(ECO_DRC_REPORT)"
  }
  lappend blockages "$layer $x1 $y1 $x2 $y2"
}
set handle [open $::env(ECO_BLOCKAGES) a]
foreach line $blockages { puts $handle $line }
close $handle
puts "eco drc: $count violations"
