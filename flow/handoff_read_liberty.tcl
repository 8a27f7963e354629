set corner $::env(READBACK_CORNER)
set work $::env(READBACK_WORK)
file mkdir $work

# block ports from the header of the hand-off netlist
set netlist [open $::env(READBACK_NETLIST)]
set ports {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {[llength $ports] == 0} { error "no port declarations in $::env(READBACK_NETLIST)" }

# a top that holds the block's Liberty cell and nothing else
set top [open $work/readback_top.v w]
puts $top "module readback_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $top "  $direction $range $name;"
}
puts $top "  taveta_irc block ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $top "endmodule"
close $top

read_liberty $::env(READBACK_LIB)
if {[llength [get_lib_cells */taveta_irc]] != 1} { error "no cell taveta_irc in $::env(READBACK_LIB)" }
read_verilog $work/readback_top.v
link_design readback_top

# figures of the routed block at this corner, from the flow's port report
set report [open $::env(READBACK_PORTS)]
while {[gets $report line] >= 0} {
  if {[regexp {^mean_clock_arrival_ps\s+(\S+)} $line -> mean_arrival]} { continue }
  if {[regexp {^reference_pin\s+(\S+)\s+early_ps\s+(\S+)\s+late_ps\s+(\S+)} $line -> reference early late]} { continue }
  if {[llength $line] == 4 && ![string match #* $line]} {
    lassign $line port direction setup hold
    set block_slack($port) [list $setup $hold]
  }
}
close $report
if {![info exists mean_arrival] || ![info exists reference]} { error "no clock arrival in $::env(READBACK_PORTS)" }

# The block's budgets count from the clock arrival at a register near the mean, early or late as
# the path needs it. The top's clock reaches the block's clk pin with no delay, so every budget is
# moved by that register's arrival.
set sdc [open $::env(READBACK_SDC)]
while {[gets $sdc line] >= 0} {
  regexp {^create_clock .*-period (\S+)} $line -> period
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+)} $line -> side value]} { set uncertainty($side) $value }
  if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} { set derate($side) $value }
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*\[get_ports \{(.+)\}\]\s*$} $line -> kind value port]} { continue }
  set sides [expr {[string match "* -max *" $line] ? "max" : [string match "* -min *" $line] ? "min" : "max min"}]
  foreach side $sides { dict set budgets $port $kind $side $value }
}
close $sdc

if {![info exists period] || ![info exists budgets]} { error "no clock or port budgets in $::env(READBACK_SDC)" }

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty(setup) [get_clocks clk]
set_clock_uncertainty -hold $uncertainty(hold) [get_clocks clk]
set_propagated_clock [all_clocks]
foreach side [array names derate] { set_timing_derate -$side $derate($side) }
set_load 4 [all_outputs]
set shift(input,max) $late
set shift(input,min) $early
set shift(output,max) [expr {-$early}]
set shift(output,min) [expr {-$late}]
dict for {port budget} $budgets {
  dict for {kind sides} $budget {
    dict for {side value} $sides {
      set_${kind}_delay -clock clk -$side -add_delay [expr {$value + $shift($kind,$side)}] [get_ports $port]
    }
  }
}

proc slack_ps {paths} {
  if {[llength $paths] == 0} { return "-" }
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]]
}

proc update_group {name key value smaller} {
  upvar groups groups
  if {$value eq "-"} { return }
  if {![dict exists $groups $name $key] || ($smaller ? $value < [dict get $groups $name $key] : $value > [dict get $groups $name $key])} {
    dict set groups $name $key $value
  }
}

# Per port: slack of the routed block, slack through the Liberty cell, and the Liberty's slack less
# the block's. A positive difference is optimism of the view, which a parent would not see.
set table [open $work/ports_$corner.txt w]
puts $table "# port setup_block setup_liberty difference hold_block hold_liberty difference (ps, $corner)"
set compared 0
set missing {}
set optimism -inf
set pessimism inf
set groups [dict create]
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  # rst_n has a bound on its path to the synchronizer, not a budget, and the model has no arc for it
  if {![dict exists $budgets $port] || $port eq "rst_n"} { continue }
  if {![info exists block_slack($port)]} {
    lappend missing $port
    continue
  }
  if {[get_property $object direction] eq "input"} {
    set setup [slack_ps [find_timing_paths -from $object -path_delay max]]
    set hold [slack_ps [find_timing_paths -from $object -path_delay min]]
  } else {
    set setup [slack_ps [find_timing_paths -to $object -path_delay max]]
    set hold [slack_ps [find_timing_paths -to $object -path_delay min]]
  }
  lassign $block_slack($port) block_setup block_hold
  set line $port
  regsub {\[\d+\]$} $port {} group
  foreach {block liberty kind} [list $block_setup $setup setup $block_hold $hold hold] {
    if {$block eq "-" || $liberty eq "-"} {
      lappend missing $port
      append line " $block $liberty -"
      continue
    }
    set difference [expr {$liberty - $block}]
    append line [format " %s %s %.1f" $block $liberty $difference]
    update_group $group ${kind}_block $block 1
    update_group $group ${kind}_liberty $liberty 1
    update_group $group low $difference 1
    update_group $group high $difference 0
    set optimism [expr {max($optimism, $difference)}]
    set pessimism [expr {min($pessimism, $difference)}]
  }
  puts $table $line
  incr compared
}
close $table

puts [format "readback liberty %s: %d ports compared, budgets from %s at %.1f to %.1f ps (mean clock arrival %.1f ps)" \
  $corner $compared $reference $early $late $mean_arrival]
puts [format "%-14s %12s %12s %12s %12s %16s" ports "setup block" "setup lib" "hold block" "hold lib" "lib - block"]
dict for {group figures} $groups {
  set figures [dict merge {setup_block - setup_liberty - hold_block - hold_liberty - low 0 high 0} $figures]
  puts [format "%-14s %12s %12s %12s %12s %7.1f to %5.1f" $group \
    [dict get $figures setup_block] [dict get $figures setup_liberty] [dict get $figures hold_block] \
    [dict get $figures hold_liberty] [dict get $figures low] [dict get $figures high]]
}

if {[llength $missing] > 0} { error "no slack for [llength [lsort -unique $missing]] ports: [lrange [lsort -unique $missing] 0 9]" }
if {$compared == 0} { error "no port with a budget was compared" }
if {$optimism > $::env(READBACK_OPTIMISM_PS)} {
  error [format "the Liberty at %s is up to %.1f ps more optimistic than the routed block (limit %s ps)" \
    $corner $optimism $::env(READBACK_OPTIMISM_PS)]
}
puts [format "readback liberty %s: pass, the Liberty's port slacks lie %.1f to %.1f ps from the routed block's" \
  $corner $pessimism $optimism]
