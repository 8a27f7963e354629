set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
read_verilog $::env(READBACK_NETLIST)
link_design taveta_irc

# Every driver with a load must have its parasitics in the SPEF. Unused outputs (carry outputs of
# adders, SRAM read bits that nothing reads) have no wire and are left out.
read_spef $::env(READBACK_SPEF)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  error "no parasitic annotation summary for $::env(READBACK_SPEF)"
}
set unused 0
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads == 0} {
    incr unused
  } else {
    lappend bare $name
  }
}
puts "readback netlist: $unused unused outputs without parasitics"
if {[llength $bare] > 0} { error "[llength $bare] drivers with loads have no parasitics: [lrange $bare 0 9]" }

read_sdc $::env(READBACK_SDC)
if {[llength [all_clocks]] != 1} { error "expected one clock in $::env(READBACK_SDC), found [llength [all_clocks]]" }

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback netlist %s %s: setup worst %.1f ps, hold worst %.1f ps" $mode $corner $setup $hold]

# the flow's own figures for the same views, where it wrote them
if {$::env(READBACK_FLOW_SLACK) ne ""} {
  set file [open $::env(READBACK_FLOW_SLACK)]
  while {[gets $file line] >= 0} {
    if {[regexp {^(setup|hold) (\S+)$} $line -> kind value]} { set flow($kind) $value }
  }
  close $file
  if {![info exists flow(setup)] || ![info exists flow(hold)]} { error "no slacks in $::env(READBACK_FLOW_SLACK)" }
  set tolerance $::env(READBACK_TOLERANCE_PS)
  set differences [list [expr {$setup - $flow(setup)}] [expr {$hold - $flow(hold)}]]
  puts [format "readback netlist %s %s: the flow read setup %.1f ps, hold %.1f ps, differences %.1f and %.1f ps" \
    $mode $corner $flow(setup) $flow(hold) {*}$differences]
  foreach difference $differences {
    if {abs($difference) > $tolerance} { error "the read-back differs from the flow by more than $tolerance ps" }
  }
}
puts "readback netlist $mode $corner: pass"
