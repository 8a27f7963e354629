# Latest arrival and setup slack at SS of every output pin, from the start layout with its extraction
# or, when ARRIVAL_NETLIST is set, from a synthesized netlist with ideal wires.
if {[info exists ::env(ARRIVAL_NETLIST)]} {
  foreach lib $::env(LIBS_SS) { read_liberty $lib }
  read_verilog $::env(ARRIVAL_NETLIST)
  link_design $::env(TOP)
  read_sdc $::env(FUNC_SDC)
} else {
  source [file join [file dirname [info script]] common.tcl]
  define_corners ss ff
  read_db $::env(ARRIVAL_DB)
  foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
  foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
  load_func_timing
  load_built_clock_timing
  read_spef $::env(ARRIVAL_SPEF)
}

set lines {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} { continue }
  lappend lines "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]\
 [get_property $pin slack_max]"
}
set out [open $::env(ARRIVAL_OUT).new w]
puts $out [join [lsort $lines] "\n"]
close $out
file rename -force $::env(ARRIVAL_OUT).new $::env(ARRIVAL_OUT)
puts "eco arrivals: [llength $lines] output pins in $::env(ARRIVAL_OUT)"
