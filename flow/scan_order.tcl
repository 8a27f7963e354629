# Sourced by clock_tree.tcl once the tree stands. The chains stitched after global placement hop
# between clock leaves, and each hop is a shift path that repair pads for hold at FF. They are cut
# again here so that consecutive registers share a leaf wherever the lengths allow.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_inverting {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

proc scan_spare {inst} {
  return [string match spare_* [plain_name $inst]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_links {net} {
  set found {}
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net inversions
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst $inversions]
      } elseif {[scan_repeater $inst]} {
        set step [scan_inverting $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# registers of a chain from scan_in, each with the inversions from scan_in to its SI, and the total
# at scan_out
proc scan_walk {chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { error "scan order: scan_in\[$chain\] is missing or unconnected" }
  set net [$scan_in getNet]
  set order {}
  set seen [dict create]
  set total 0
  while {1} {
    set links [scan_links $net]
    if {[llength $links] != 1} {
      error "scan order: chain $chain breaks after [llength $order] registers, [llength $links] scan loads on [plain_name $net]"
    }
    lassign [lindex $links 0] kind target inversions
    incr total $inversions
    if {$kind eq "port"} { break }
    if {[dict exists $seen [$target getId]]} { error "scan order: chain $chain meets [plain_name $target] again" }
    dict set seen [$target getId] 1
    if {[scan_spare $target]} { error "scan order: spare register [plain_name $target] is on chain $chain" }
    lappend order [list $target $total]
    incr total
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan order: chain $chain stops at the unconnected QN of [plain_name $target]" }
  }
  if {[$target getName] ne "scan_out\[$chain\]"} {
    error "scan order: chain $chain from scan_in\[$chain\] ends at [$target getName]"
  }
  return [list $order $total]
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan order: [plain_name $inst] has no clock" }
  return [$net getId]
}

proc scan_leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [scan_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

# wire from scan_in past every register to scan_out, and how far the ends lie from their pins
proc scan_chain_span {chain flops} {
  set block [ord::get_db_block]
  set scan_in [scan_pin_center [$block findBTerm scan_in\[$chain\]]]
  set scan_out [scan_pin_center [$block findBTerm scan_out\[$chain\]]]
  set length 0
  set previous $scan_in
  foreach inst $flops {
    set point [scan_center $inst]
    incr length [scan_distance $previous $point]
    set previous $point
  }
  set ends [expr {max([scan_distance $scan_in [scan_center [lindex $flops 0]]], \
    [scan_distance $scan_out [scan_center [lindex $flops end]]])}]
  return [list $length $ends]
}

# chains as they stand
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} { incr scan_ports }
}
if {$scan_ports != $scan_chains} { error "scan order: $scan_ports scan_in ports for $scan_chains chains" }

set old_chains {}
set scan_flops {}
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_walk $chain] order total
  if {[llength $order] == 0} { error "scan order: chain $chain holds no register" }
  set flops {}
  foreach entry $order { lappend flops [lindex $entry 0] }
  lappend old_chains $flops
  lappend scan_flops {*}$flops

  # The head keeps the port and its buffers up to the first SI. An odd inversion there would put
  # the chain file's register polarity off, which it has no way to state.
  if {[lindex $order 0 1] % 2} { error "scan order: odd inversion between scan_in\[$chain\] and the first register" }
  lappend heads [[[lindex $flops 0] findITerm SI] getNet]
}

set on_chain [dict create]
foreach inst $scan_flops { dict set on_chain [$inst getId] 1 }
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [scan_spare $inst]} { continue }
  if {![dict exists $on_chain [$inst getId]]} { lappend off_chain [plain_name $inst] }
}
if {[llength $off_chain] > 0} {
  error "scan order: [llength $off_chain] scan registers on no chain, such as [lindex $off_chain 0]"
}

set leaf_changes_before 0
set wire_before 0
set ends_before 0
set chain 0
foreach flops $old_chains {
  incr leaf_changes_before [scan_leaf_changes $flops]
  lassign [scan_chain_span $chain $flops] wire ends
  incr wire_before $wire
  set ends_before [expr {max($ends_before, $ends)}]
  incr chain
}

# tails: the pin on the last register's QN net that leads to scan_out, through its output buffer
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set load [$block findBTerm scan_out\[$chain\]]
  set net [$load getNet]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan order: no driver on [plain_name $net] before scan_out\[$chain\]" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { break }
    if {![scan_repeater $inst]} {
      error "scan order: [plain_name $inst] lies between the last register and scan_out\[$chain\]"
    }
    incr inversions [scan_inverting $inst]
    set load ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    set net [$load getNet]
  }
  if {$inversions % 2} { error "scan order: odd inversion between the last register and scan_out\[$chain\]" }
  lappend tails $load
}

# flops by clock leaf, the leaves west to east
set leaf_flops [dict create]
foreach inst $scan_flops {
  dict lappend leaf_flops [scan_leaf $inst] [concat [scan_center $inst] [list $inst]]
}
set leaves {}
dict for {leaf members} $leaf_flops {
  set x 0
  foreach member $members { incr x [lindex $member 0] }
  lappend leaves [list [expr {double($x) / [llength $members]}] $leaf]
}
set queue {}
foreach entry [lsort -real -index 0 $leaves] {
  lappend queue {*}[lsort -integer -index 0 [dict get $leaf_flops [lindex $entry 1]]]
}

# Chains take the leaves in turn and cut a leaf only where a chain is full. Each chain then runs up
# the western half of its leaves and down the eastern half, so that both ends lie near its pins on
# the south edge, and walks each leaf to its nearest unvisited flop.
set count [llength $scan_flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set new_chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set group [lrange $queue $start [expr {$start + $length - 1}]]
  incr start $length

  set pieces [dict create]
  foreach member $group {
    dict lappend pieces [scan_leaf [lindex $member 2]] $member
  }
  set centers {}
  dict for {leaf members} $pieces {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    lappend centers [list [expr {double($x) / [llength $members]}] [expr {double($y) / [llength $members]}] $leaf]
  }
  set west {}
  set east {}
  set taken 0
  foreach center [lsort -real -index 0 $centers] {
    if {$taken < $length / 2} {
      lappend west $center
    } else {
      lappend east $center
    }
    incr taken [llength [dict get $pieces [lindex $center 2]]]
  }
  set route [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]

  set position [scan_pin_center [$block findBTerm scan_in\[$chain\]]]
  set flops {}
  foreach center $route {
    set left [dict get $pieces [lindex $center 2]]
    while {[llength $left] > 0} {
      set nearest 0
      set best -1
      set index 0
      foreach member $left {
        set distance [scan_distance $position $member]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set member [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend flops [lindex $member 2]
      set position [lrange $member 0 1]
    }
  }
  lappend new_chains $flops
}

# rewire SI, then the output buffers onto the new last registers
set touched {}
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  lappend touched [[$si getNet] getName]
  $si disconnect
}
foreach load $tails {
  lappend touched [[$load getNet] getName]
  $load disconnect
}

foreach flops $new_chains head $heads load $tails {
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      if {$previous eq "NULL"} { error "scan order: cannot make a scan net for [plain_name $inst]" }
      $qn connect $previous
    }
  }
  $load connect $previous
}

# Buffers and inverters that only carried the old links go, with their nets. Nets are looked up by
# name because removing one repeater can take a later entry of the list with it.
set removed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 0} { break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_repeater [$driver getInst]]} { break }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# the chains as the block now holds them
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_order.tcl: chain position register"
puts $chain_file "# Each SDFH shifts in the inverse of its SI (QN output), so the register at position k holds"
puts $chain_file "# scan_in inverted k + 1 times, and scan_out gives scan_in inverted once per register."

set lengths {}
set leaf_changes_after 0
set wire_after 0
set ends_after 0
set chain 0
foreach flops $new_chains {
  lassign [scan_walk $chain] order total
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $chain holds [llength $order] registers after stitching, [llength $flops] planned"
  }
  set position 0
  foreach entry $order inst $flops {
    lassign $entry found inversions
    if {[$found getId] != [$inst getId]} {
      error "scan order: chain $chain holds [plain_name $found] at position $position, [plain_name $inst] planned"
    }
    if {$inversions % 2 != $position % 2} {
      error "scan order: SI of [plain_name $inst] on chain $chain sees scan_in inverted $inversions times"
    }
    puts $chain_file "$chain $position [plain_name $inst]"
    incr position
  }
  if {$total % 2 != [llength $flops] % 2} {
    error "scan order: scan_out\[$chain\] gives scan_in inverted $total times over [llength $flops] registers"
  }
  lappend lengths [llength $flops]
  incr leaf_changes_after [scan_leaf_changes $flops]
  lassign [scan_chain_span $chain $flops] wire ends
  incr wire_after $wire
  set ends_after [expr {max($ends_after, $ends)}]
  incr chain
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {[llength $lengths] != $scan_chains || $longest - $shortest > 1} {
  error "scan order: [llength $lengths] chains of $shortest to $longest registers"
}
if {[tcl::mathop::+ {*}$lengths] != $count} {
  error "scan order: [tcl::mathop::+ {*}$lengths] registers on the chains, $count before"
}

puts [format "scan order: %d chains of %d to %d registers on %d clock leaves, leaf changes %d before and %d after,\
scan wire %.0f um before and %.0f um after, ends at most %.1f um before and %.1f um after from their pins,\
%d repeaters removed" $scan_chains $shortest $longest [dict size $leaf_flops] $leaf_changes_before \
  $leaf_changes_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
  [expr {double($ends_before) / $dbu}] [expr {double($ends_after) / $dbu}] $removed]
