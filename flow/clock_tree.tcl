source [file join [file dirname [info script]] common.tcl]

read_stage_corners 7_detail_place
load_func_timing
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# An ICGx2 drives the SRAM's clock pin (25 fF) with a slew of about 160 ps at SS. The wrapper gates
# of the SRAMs get a stronger cell of the same function before the tree is balanced around them.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  $gate swapMaster [$db findMaster $sram_gate_cell]
}

# delay cell at each SRAM input
# The SRAM needs 50 ps of hold and its clock is balanced with the registers, so a flop beside it
# misses hold at FF by up to 30 ps. One HB4 at the pin covers that and keeps repair from padding
# the channel with hold buffers. The kit's dont_use list still bars HB cells from repair, and
# dont_touch keeps repair from sizing or removing these.
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $pin eq "clk" || $net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} { continue }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $sram_input_delay_cell -load_pins [list [$inst getName]/$pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input_delay -net_name sram_input_delay
    incr delay_cells
  }
}
set_dont_touch [get_cells sram_input_delay*]
puts "clock tree: $delay_cells SRAM inputs behind a $sram_input_delay_cell"
detailed_placement

# The SRAMs stay on their wrapper gates while the tree is built. The tree builder then counts each
# gate and the SRAM's pin as part of the branch and balances the SRAM's clock against the registers
# from the same tree. Taken off their gates instead, as is usual with other builders, the gates are
# balanced as plain leaves and the SRAMs are clocked 60 to 80 ps after the registers at SS.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

source [file join [file dirname [info script]] scan_order.tcl]

load_built_clock_timing
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}

set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && [string match SDF* [$master getName]]} {
    lappend register_arrivals [late_arrival [$inst getName]/CLK]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    puts [format "clock tree: %s clock %.1f ps, registers %.1f ps on average" [plain_name $inst] \
      [late_arrival [$inst getName]/clk] $mean_arrival]
  }
}

# Input ports meet hold at the mean clock arrival with nothing but their port buffer in the way, so
# nearly every one would take a hold buffer. Where a port's paths have setup to spare, its port
# buffer becomes a delay cell instead, kept from repair like the SRAM-input delay cells.
set delayed {}
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]]} { continue }
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $port_delay_setup} { continue }
  replace_cell [get_cells [$inst getName]] $port_delay_cell
  lappend delayed [$inst getName]
}
if {[llength $delayed]} { set_dont_touch [get_cells $delayed] }
puts "clock tree: [llength $delayed] input port buffers now $port_delay_cell"

report_corner_slack "clock tree before repair"

repair_design
repair_timing -hold_missed_only -setup -hold -setup_margin $tree_setup_margin -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "clock tree"
report_clock_skew

write_stage 8_clock_tree
