# The level's settings: the one-lane block's beside this file unless FLOW_SETTINGS names others.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file join [file dirname [info script]] settings.tcl]
}

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

# kit views from the top Makefile; standard cells come first there, because the first library sets
# the time unit (ps) and the SRAM's is in ns
proc read_lefs {} {
  foreach lef $::env(KIT_LEFS) { read_lef $lef }
}

proc read_libs {} {
  foreach lib $::env(LIBS_SS) { read_liberty $lib }
}

proc read_stage {name} {
  global layout_dir
  read_db $layout_dir/$name.odb
  read_libs
}

# Repairs after the tree see the slow corner for setup and the fast one for hold in one session.
# Corners must be named before any library is read.
proc read_stage_corners {name} {
  global layout_dir
  define_corners ss ff
  read_db $layout_dir/$name.odb
  foreach lib $::env(LIBS_SS) { read_liberty -corner ss $lib }
  foreach lib $::env(LIBS_FF) { read_liberty -corner ff $lib }
}

# a stage that an outside script wrote as DEF
proc read_def_stage {name} {
  global layout_dir
  read_lefs
  read_def $layout_dir/$name.def
  read_libs
}

proc write_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc load_func_timing {} {
  global platform_dir dont_use_cells signal_layers clock_layers
  read_sdc $::env(FUNC_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Once the tree stands, the port budgets move to the mean clock arrival, which the SDC finds only
# when it is read again. The scan enable is then left free, so that repair also sees the shift
# paths into SI and the test enables of the clock gates. It takes the earliest arrival of its shift
# mode budget, so that hold repair also covers its own buffer tree.
proc load_built_clock_timing {} {
  global platform_dir clock_wire_layer scan_enable_port
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set scan_enable [get_ports $scan_enable_port]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Repairs may take out the buffer that buffer_ports put on an input port (rst_n lost its own so).
# Every input but the clock whose net reaches anything other than buffers gets a new one.
proc buffer_bare_inputs {} {
  global port_buffer_cell
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getName] eq "clk"} { continue }
    set bare 0
    foreach load [$net getITerms] {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer_$name \
      -net_name port_net_$name
    puts "port buffer: [$bterm getName] buffered again"
  }
}

proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    puts [format "%s: %s setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, total %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc plain_name {obj} {
  return [string map {\\ ""} [$obj getName]]
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# inputs that carry data in functional mode: not clocks, nor the scan pins of a scan flop
proc is_data_input {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} { return 0 }
  return [expr {[$mterm getName] ni {SE SI} || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc scan_area_um2 {inst} {
  set db [ord::get_db]
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Lane registers are found by name. Synthesis leaves most gates of a flat netlist unnamed, so a
# lane's gates are its registers' fan-in cones, up to the previous registers or ports.
proc lane_registers {} {
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [string match ICG* [$master getName]]} { continue }
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.} [plain_name $inst] -> lane]} {
      dict lappend lanes $lane $inst
    }
  }
  return $lanes
}

proc fanin_cone {registers visited_name} {
  upvar $visited_name visited
  set cone {}
  set stack {}
  foreach inst $registers {
    set visited([$inst getId]) 1
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[is_data_input $iterm]} { lappend stack [$iterm getNet] }
    }
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set driver [$iterm getInst]
      if {[info exists visited([$driver getId])]} { continue }
      set visited([$driver getId]) 1
      if {[is_register [$driver getMaster]] || [[$driver getMaster] isBlock]} { continue }
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend stack [$input getNet] }
      }
    }
  }
  return $cone
}

# Each lane gets a horizontal strip of the south band, lane 0 at the bottom, as tall as its cells
# need at the average density of the rows outside the macros.
proc lane_strips {} {
  global macro_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_area [expr {$core_width * [$core dy] / $dbu}]

  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
      set macro_area [expr {$macro_area + [scan_area_um2 $inst]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + [scan_area_um2 $inst]}]
    }
  }
  set density [expr {$cell_area / ($core_area - $macro_area)}]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lanes [lane_registers]
  set strips {}
  set y [$core yMin]
  foreach lane [lsort -integer [dict keys $lanes]] {
    set area 0.0
    foreach inst [fanin_cone [dict get $lanes $lane] visited] {
      set area [expr {$area + [scan_area_um2 $inst]}]
    }
    set rows [expr {int(ceil($area / ($core_width * $density) * $dbu / $row_height))}]
    lappend strips [list $lane $y [expr {$y + $rows * $row_height}]]
    set y [expr {$y + $rows * $row_height}]
  }
  return $strips
}
