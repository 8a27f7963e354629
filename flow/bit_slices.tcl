source [file join [file dirname [info script]] common.tcl]

read_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Bit position of a register within its field. Its name ends in the bit index, after synthesis'
# own suffix is taken off. Packed words are known by their width and split into their fields:
# output samples (128 bits) into 16-bit parts, sample pairs (48) into 24-bit parts, and any other
# word over 64 bits, a bank's share of the factor word with its tag, into 15-bit mantissas. Words of
# up to 40 bits are one field.
proc register_word_bit {name} {
  regsub {\$.*$} $name "" name
  regsub {^gen_lane\[\d+\]\.u_lane\.} $name "" name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> word bit]} {
    return [list $word $bit]
  }
  return [list $name 0]
}

proc band_of {word bit width} {
  if {$width == 128} { return [expr {$bit % 16}] }
  if {$width == 48} { return [expr {$bit % 24}] }
  if {$width > 64} { return [expr {$bit % 15}] }
  if {$width > 40} {
    error "lane word $word of $width bits has no known field width"
  }
  return $bit
}

# Stage of each lane register, for the order from west to east. The register graph of a lane has
# loops where multipliers are shared over a vector's steps, so its strongly connected parts are
# ordered first, each after every part that feeds it, and within a part each register counts its
# distance from the registers that take data from outside the part.
proc net_sources {net} {
  global lane_id net_memo
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[info exists net_memo($key)]} { return $net_memo($key) }
  set net_memo($key) {}
  set sources {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driven 1
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[info exists lane_id([$driver getId])]} {
      lappend sources [$driver getId]
    } elseif {[is_register $master] || [$master isBlock]} {
      lappend sources outside
    } else {
      foreach input [$driver getITerms] {
        if {[is_data_input $input]} { lappend sources {*}[net_sources [$input getNet]] }
      }
    }
  }
  if {!$driven && [llength [$net getBTerms]] > 0} { lappend sources outside }
  set net_memo($key) [lsort -unique $sources]
  return $net_memo($key)
}

proc strong_components {nodes successors_name} {
  upvar $successors_name successors
  set counter 0
  set components {}
  set stack {}
  foreach root $nodes {
    if {[info exists order($root)]} { continue }
    set work [list [list $root 0]]
    while {[llength $work] > 0} {
      lassign [lindex $work end] node next
      if {$next == 0 && ![info exists order($node)]} {
        set order($node) $counter
        set low($node) $counter
        incr counter
        lappend stack $node
        set on_stack($node) 1
      }
      if {$next < [llength $successors($node)]} {
        lset work end 1 [expr {$next + 1}]
        set successor [lindex $successors($node) $next]
        if {![info exists order($successor)]} {
          lappend work [list $successor 0]
        } elseif {[info exists on_stack($successor)]} {
          set low($node) [expr {min($low($node), $order($successor))}]
        }
        continue
      }
      set work [lrange $work 0 end-1]
      if {[llength $work] > 0} {
        set parent [lindex $work end 0]
        set low($parent) [expr {min($low($parent), $low($node))}]
      }
      if {$low($node) == $order($node)} {
        set component {}
        while {1} {
          set member [lindex $stack end]
          set stack [lrange $stack 0 end-1]
          unset on_stack($member)
          lappend component $member
          if {$member eq $node} { break }
        }
        lappend components $component
      }
    }
  }
  # found sinks first; sources first is wanted
  return [lreverse $components]
}

proc register_stages {registers} {
  global lane_id net_memo
  array unset lane_id
  array unset net_memo
  set nodes {}
  foreach inst $registers {
    set lane_id([$inst getId]) 1
    lappend nodes [$inst getId]
    set successors([$inst getId]) {}
  }
  foreach inst $registers {
    set sources {}
    foreach iterm [$inst getITerms] {
      if {[is_data_input $iterm]} { lappend sources {*}[net_sources [$iterm getNet]] }
    }
    set preds([$inst getId]) [lsort -unique $sources]
    foreach pred $preds([$inst getId]) {
      if {$pred ne "outside"} { lappend successors($pred) [$inst getId] }
    }
  }

  set stage [dict create]
  set index 0
  foreach component [strong_components $nodes successors] {
    incr index
    foreach node $component { set part($node) $index }
    set base 0
    set queue {}
    foreach node $component {
      set entry 0
      foreach pred $preds($node) {
        if {$pred eq "outside"} {
          set entry 1
        } elseif {$part($pred) != $index} {
          set entry 1
          set base [expr {max($base, $end($pred))}]
        }
      }
      if {$entry} { lappend queue $node }
    }
    if {[llength $queue] == 0} { set queue $component }
    foreach node $queue { set distance($node) 0 }
    for {set head 0} {$head < [llength $queue]} {incr head} {
      set node [lindex $queue $head]
      foreach successor $successors($node) {
        if {[info exists part($successor)] && $part($successor) == $index && ![info exists distance($successor)]} {
          set distance($successor) [expr {$distance($node) + 1}]
          lappend queue $successor
        }
      }
    }
    set depth 0
    foreach node $component { set depth [expr {max($depth, $distance($node) + 1)}] }
    foreach node $component {
      dict set stage $node [expr {$base + $distance($node)}]
      set end($node) [expr {$base + $depth}]
    }
  }
  return $stage
}

# the free run of sites nearest the wanted x, against the {start end} intervals already taken
proc free_slot {row used sites want} {
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set count [$row getSiteCount]
  set want [expr {int(round(double($want - $origin) / $site))}]
  for {set step 0} {$step < $count} {incr step} {
    foreach start [list [expr {$want + $step}] [expr {$want - $step}]] {
      if {$start < 0 || $start + $sites > $count} { continue }
      set clear 1
      foreach interval $used {
        if {$start < [lindex $interval 1] && $start + $sites > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} { return $start }
    }
  }
  return -1
}

# rows by their lower edge, with the sites that taps take, as {start end} intervals in sites
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [lindex [$row getOrigin] 1] $row
  set used([$row getId]) {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isFixed] || [[$inst getMaster] isBlock] || ![dict exists $rows_at [$box yMin]]} { continue }
  foreach row [dict get $rows_at [$box yMin]] {
    set origin [lindex [$row getOrigin] 0]
    set from [expr {([$box xMin] - $origin) / $site_width}]
    set to [expr {([$box xMax] - $origin + $site_width - 1) / $site_width}]
    if {$to > 0 && $from < [$row getSiteCount]} {
      lappend used([$row getId]) [list $from $to]
    }
  }
}

set west [expr {[$core xMin] + int($lane_west_reserve * [$core dx])}]
set east [expr {[$core xMax] - int($lane_east_reserve * [$core dx])}]
set slot_file [open $layout_dir/slices.txt w]
puts $slot_file "# generated by flow/bit_slices.tcl: register x_um y_um orient lane band stage"

set lanes [lane_registers]
set length [expr {$east - $west}]
foreach strip [lane_strips] {
  lassign $strip lane strip_ly strip_uy

  # Datapath words are sliced. Narrower words are the lane's control (steps, selects, valid bits),
  # whose bits each fan out across the whole stack of bands, so the placer puts them near their loads.
  set width_of [dict create]
  set bits_of [dict create]
  foreach inst [dict get $lanes $lane] {
    lassign [register_word_bit [plain_name $inst]] word bit
    if {![dict exists $width_of $word] || [dict get $width_of $word] <= $bit} {
      dict set width_of $word [expr {$bit + 1}]
    }
    dict incr bits_of $word
  }
  set registers {}
  foreach inst [dict get $lanes $lane] {
    lassign [register_word_bit [plain_name $inst]] word bit
    if {[dict get $bits_of $word] >= $slice_min_width} { lappend registers $inst }
  }
  set stages [register_stages $registers]

  # registers by band and stage, with the cell width that each group takes
  set members [dict create]
  set group_width [dict create]
  set band_width [dict create]
  foreach inst $registers {
    lassign [register_word_bit [plain_name $inst]] word bit
    set band [band_of $word $bit [dict get $width_of $word]]
    set stage [dict get $stages [$inst getId]]
    set width [[$inst getMaster] getWidth]
    dict lappend members $band,$stage [list $word $bit $inst]
    dict incr group_width $band,$stage $width
    dict incr band_width $band $width
  }
  set bands [expr {[tcl::mathfunc::max {*}[dict keys $band_width]] + 1}]

  # Each band is as many rows as fill to the target share with its registers. Where the strip is
  # too short, every band is filled further alike. The stack is centred in the strip, bit 0 at the
  # bottom.
  set strip_rows [expr {($strip_uy - $strip_ly) / $row_height}]
  set fill $slice_fill
  while {1} {
    set total 0
    for {set band 0} {$band < $bands} {incr band} {
      set width [expr {[dict exists $band_width $band] ? [dict get $band_width $band] : 0}]
      set rows($band) [expr {max(1, int(round($width / ($fill * $length))))}]
      incr total $rows($band)
    }
    if {$total <= $strip_rows} { break }
    set fill [expr {$fill * $total / $strip_rows * 1.01}]
  }
  set y [expr {$strip_ly + ($strip_rows - $total) / 2 * $row_height}]
  set fills {}
  for {set band 0} {$band < $bands} {incr band} {
    set band_ly($band) $y
    set y [expr {$y + $rows($band) * $row_height}]
    if {[dict exists $band_width $band]} {
      lappend fills [expr {double([dict get $band_width $band]) / $rows($band) / $length}]
    }
  }

  # each stage takes a share of the band's length in proportion to the row length that its
  # registers need in the band where they are most crowded
  set stage_need [dict create]
  dict for {key width} $group_width {
    lassign [split $key ,] band stage
    set need [expr {double($width) / $rows($band)}]
    if {![dict exists $stage_need $stage] || [dict get $stage_need $stage] < $need} {
      dict set stage_need $stage $need
    }
  }
  set total_need [::tcl::mathop::+ {*}[dict values $stage_need]]
  set stage_x [dict create]
  set x $west
  foreach stage [lsort -integer [dict keys $stage_need]] {
    set share [expr {$length * [dict get $stage_need $stage] / $total_need}]
    dict set stage_x $stage [list $x $share]
    set x [expr {$x + $share}]
  }

  set placed 0
  dict for {key list} $members {
    lassign [split $key ,] band stage
    lassign [dict get $stage_x $stage] stage_west share
    set list [lsort -dictionary -index 0 $list]
    set columns [expr {int(ceil(double([llength $list]) / $rows($band)))}]
    set pitch [expr {$share / $columns}]
    set index 0
    foreach member $list {
      set inst [lindex $member 2]
      set row_y [expr {$band_ly($band) + ($index % $rows($band)) * $row_height}]
      set want [expr {int($stage_west + ($index / $rows($band) + 0.5) * $pitch)}]
      set row ""
      foreach candidate [dict get $rows_at $row_y] {
        set row_lx [lindex [$candidate getOrigin] 0]
        set row_ux [expr {$row_lx + [$candidate getSiteCount] * $site_width}]
        if {$want >= $row_lx && $want < $row_ux} { set row $candidate }
      }
      if {$row eq ""} { set row [lindex [dict get $rows_at $row_y] 0] }
      set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
      set start [free_slot $row $used([$row getId]) $sites [expr {$want - [[$inst getMaster] getWidth] / 2}]]
      if {$start < 0} {
        error "no free sites for [plain_name $inst] in the row at [expr {double($row_y) / $dbu}] um"
      }
      lappend used([$row getId]) [list $start [expr {$start + $sites}]]
      set x [expr {[lindex [$row getOrigin] 0] + $start * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      puts $slot_file [format "%s %.3f %.3f %s %d %d %d" [plain_name $inst] \
        [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [$row getOrient] $lane $band $stage]
      incr index
      incr placed
    }
  }
  puts [format "bit slices: lane %d, %d registers in %d bands (%d rows of %d), %d stages, fill %.2f to %.2f" \
    $lane $placed $bands $total $strip_rows [dict size $stage_x] \
    [tcl::mathfunc::min {*}$fills] [tcl::mathfunc::max {*}$fills]]
}
close $slot_file

write_stage 3_bit_slices
