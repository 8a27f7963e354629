set_thread_count $env(CLOCK_THREADS)
foreach lef $env(CLOCK_LEFS) { read_lef $lef }
read_def $env(CLOCK_DEF)
set block [ord::get_db_block]
set port [$block findBTerm $env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no connected port $env(CLOCK_PORT) in $env(CLOCK_DEF)"
}

# Before the tree is built the port and the clock gates drive the register clock pins themselves,
# afterwards the tree's buffers drive nearly all of them.
set clock_pins 0
set from_buffers 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    incr clock_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
        incr from_buffers
      }
    }
  }
}
if {$clock_pins == 0} { error "no clock pins in $env(CLOCK_DEF)" }
set share [expr {100.0 * $from_buffers / $clock_pins}]
if {$share < 50.0} {
  puts [format "clock_tree: none, %d of %d clock pins are driven by buffers or inverters (%.1f%%)" \
    $from_buffers $clock_pins $share]
  exit 0
}
puts [format "clock_tree: built, %d of %d clock pins are driven by buffers or inverters (%.1f%%)" \
  $from_buffers $clock_pins $share]

# nominal arrivals at the slow corner: no derate, uncertainty or port budget
foreach lib $env(CLOCK_LIBS) { read_liberty $lib }
create_clock -name $env(CLOCK_PORT) -period $env(CLOCK_PERIOD) [get_ports $env(CLOCK_PORT)]
set_propagated_clock [all_clocks]
if {$env(CLOCK_SPEF) ne ""} {
  read_spef $env(CLOCK_SPEF)
  puts "clock_parasitics: $env(CLOCK_SPEF)"
} elseif {[[$port getNet] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(CLOCK_RCX_RULES)
  write_spef $env(CLOCK_WORK)/extracted.spef
  read_spef $env(CLOCK_WORK)/extracted.spef
  puts "clock_parasitics: extracted from the routed wires"
} else {
  source $env(CLOCK_RC)
  estimate_parasitics -placement
  puts "clock_parasitics: estimated from placement"
}

# Flop clock pins give the skew. The SRAM clock pins are left out of it, because the tree may
# give them a delay of their own on purpose, but they count for the insertion delay.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
# Spare registers are clocked from the tree and count like any flop. Releases before 2.0 tied their
# clock low, and such a spare is left out.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend spare_clocks "[$inst getName]/CLK"
    }
  }
}

set count(flop) 0
set count(macro) 0
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] in $spare_clocks} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "flop"}]
  incr count($kind)
  if {![info exists latest($kind)] || $arrival > [lindex $latest($kind) 0]} {
    set latest($kind) [list $arrival [get_full_name $pin]]
  }
  if {![info exists earliest($kind)] || $arrival < [lindex $earliest($kind) 0]} {
    set earliest($kind) [list $arrival [get_full_name $pin]]
  }
}
if {$count(flop) == 0} { error "no flop clock pin has an arrival" }
puts "clock_sinks: $count(flop) $count(macro)"
puts "clock_unreached: [llength $unreached] [lrange $unreached 0 2]"
puts "clock_spares: [llength $spare_clocks] spare register clock pins tied low, left out"
foreach kind {flop macro} {
  if {$count($kind) == 0} { continue }
  puts [format "clock_${kind}_latest_ps: %.2f %s" {*}$latest($kind)]
  puts [format "clock_${kind}_earliest_ps: %.2f %s" {*}$earliest($kind)]
}
