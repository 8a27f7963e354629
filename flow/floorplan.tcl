source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libs
read_verilog $::env(SYNTH_NETLIST)
link_design taveta_irc
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# netlist area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [scan_area_um2 $inst]}]
  }
}
if {[llength $srams] != 9} {
  error "expected 9 instances of $macro_master, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Core and die size. The bottom margin is 8 to 15 rows, so that the core's top edge lies on a
# multiple of 2.16 um and the SRAMs set against it have their M4 pins on tracks. Each row count
# takes the die width from the aspect ratio, and the one nearest the target utilization is kept.
# Taps are estimated as two end caps and one tap every two tap distances in each row.
set tap_area [expr {0.108 * $row_height}]
set best {}
for {set rows 200} {$rows <= 2000} {incr rows} {
  set bottom_rows [expr {8 + (8 - $rows % 8) % 8}]
  set core_bottom [expr {$bottom_rows * $row_height}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_bottom + $core_height + $core_margin}]
  set core_sites [expr {int(($die_aspect * $die_height - 2 * $core_margin) / $site_width)}]
  set core_width [expr {$core_sites * $site_width}]
  set taps [expr {$rows * (2 + $core_width / (2 * $tap_distance))}]
  set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  set miss [expr {abs($utilization - $core_utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $rows $core_bottom $core_sites $utilization]
  }
}
lassign $best miss rows core_bottom core_sites estimate

# frozen outline
if {[info exists frozen_rows]} {
  puts [format "floorplan: the search gives %d rows over %d sites, the frozen outline %d over %d" \
    $rows $core_sites $frozen_rows $frozen_core_sites]
  set rows $frozen_rows
  set core_sites $frozen_core_sites
  set core_bottom [expr {(8 + (8 - $rows % 8) % 8) * $row_height}]
  set taps [expr {$rows * (2 + $core_sites * $site_width / (2 * $tap_distance))}]
  set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set estimate [expr {100.0 * $used / ($core_sites * $site_width * $rows * $row_height)}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_lx $core_margin
set core_ly $core_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan, SRAMs %.1f um2, estimated utilization %.2f%%" \
  $cell_area $macro_area $estimate]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# north band: covariance SRAMs to the west, factor SRAMs to the east, each group in pairs whose
# pin edges (M4, left edge in R0) face a shared channel; a group's odd SRAM gets a channel of its own
proc sram_index {inst} {
  regexp {\[(\d+)\][^\[]*$} [plain_name $inst] -> index
  return $index
}
set cov_srams {}
set factor_srams {}
foreach inst $srams {
  set name [plain_name $inst]
  if {[string match *u_cov_store.* $name]} {
    lappend cov_srams $inst
  } elseif {[string match *u_factor_store.* $name]} {
    lappend factor_srams $inst
  } else {
    error "SRAM $name belongs to neither u_cov_store nor u_factor_store"
  }
}
if {[llength $cov_srams] != 5 || [llength $factor_srams] != 4} {
  error "expected 5 covariance and 4 factor SRAMs, found [llength $cov_srams] and [llength $factor_srams]"
}

set slots {}
set channels 0
foreach group [list $cov_srams $factor_srams] {
  set group [lsort -command {apply {{a b} {expr {[sram_index $a] - [sram_index $b]}}}} $group]
  while {[llength $group] >= 2} {
    lappend slots [list [lindex $group 0] MY] channel [list [lindex $group 1] R0]
    set group [lrange $group 2 end]
    incr channels
  }
  if {[llength $group] == 1} {
    lappend slots [list [lindex $group 0] MY] channel
    incr channels
  }
}

# Space left beside the row widens the channels by up to 20%, and the rest stays at the east end.
set spare [expr {$core_width - 9 * $sram_width - $channels * $sram_channel - 9 * $site_width - 9 * $sram_back_gap}]
if {$spare < 0} {
  error [format "core width %.2f um is %.2f um short of the SRAM row" $core_width [expr {-$spare}]]
}
set channel [expr {$sram_channel + min($spare / $channels, 0.2 * $sram_channel)}]
set sram_y [expr {$core_uy - $sram_height}]
# SRAMs that stand back to back keep sram_back_gap apart, because their M4 obstructions reach to
# 20 nm of the macro edge and would break the M4 spacing rule if they touched.
set x $core_lx
set previous channel
foreach slot $slots {
  if {$slot eq "channel"} {
    set x [expr {$x + $channel}]
    set previous channel
    continue
  }
  if {$previous ne "channel"} {
    set x [expr {$x + $sram_back_gap}]
  }
  set previous $slot
  lassign $slot inst orient
  set x [expr {ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width + $core_lx}]
  place_macro -macro_name [plain_name $inst] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" [plain_name $inst] $orient $x $sram_y]
  set x [expr {$x + $sram_width}]
}
puts [format "floorplan: SRAM channels %.2f um, %.2f um free at the east end" $channel [expr {$core_ux - $x}]]

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

if {$released_lef ne "none"} {
  # Pins stay where the released abstract puts them, so that integration is unchanged from release
  # 1.0 on. Release 1.0 chose them by the rule below.
  set handle [open $released_lef]
  set abstract [read $handle]
  close $handle
  set pin_pattern {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;}
  set released 0
  foreach {match name layer x1 y1 x2 y2} [regexp -all -inline $pin_pattern $abstract] {
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of $released_lef is no port of the design" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr released
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin in $released_lef"
    }
  }
  puts "floorplan: $released pins placed as in $released_lef"
} else {
  # Pins by the data flow: the streams enter at the west end of the lanes' strips and leave at their
  # east end, centred on the south band that the strips share; the clock at the south midpoint with
  # reset and scan enable beside it, and one scan pair under each chain's share of the core, in
  # chain order from west to east.
  set strips [lane_strips]
  set band_ly [expr {double([lindex $strips 0 1]) / $dbu}]
  set band_uy [expr {double([lindex $strips end 2]) / $dbu}]
  set band_mid [expr {($band_ly + $band_uy) / 2}]
  puts [format "floorplan: south band %.2f to %.2f um, %d lanes" $band_ly $band_uy [llength $strips]]

  set pin_pitch 0.096
  set west_pins [get_ports s_axis_*]
  set east_pins [get_ports m_axis_*]
  set west_span [expr {0.75 * [llength $west_pins] * $pin_pitch}]
  set east_span [expr {0.75 * [llength $east_pins] * $pin_pitch}]
  set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$band_mid - $west_span}]-[expr {$band_mid + $west_span}]
  set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$band_mid - $east_span}]-[expr {$band_mid + $east_span}]

  set mid_x [expr {$die_width / 2}]
  place_pin -pin_name clk -layer $pin_layer_south -location [list $mid_x 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_south -location [list [expr {$mid_x - 2.0}] 0] -force_to_die_boundary
  place_pin -pin_name $scan_enable_port -layer $pin_layer_south -location [list [expr {$mid_x + 2.0}] 0] -force_to_die_boundary
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_lx + ($chain + 0.5) * $core_width / $scan_chains}]
    if {abs($x - $mid_x) < 4.0} {
      set x [expr {$x < $mid_x ? $mid_x - 4.0 : $mid_x + 4.0}]
    }
    place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_south -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_south -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
  }
  place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south
}

source [file join [file dirname [info script]] power_grid.tcl]

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [scan_area_um2 $inst]}]
}
puts [format "floorplan: utilization %.2f%% with taps" [expr {100.0 * $used / $core_width / $core_height}]]

write_stage 1_floorplan
