source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# SI is held low by one tie cell until the chains are stitched after global placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
$tie_net setSigType SIGNAL
[$tie findITerm L] connect $tie_net

# Every DFFHQN becomes the SDFH of the same drive and flavor under the same name. A register
# without a scan twin stops the run, except the reset synchronizer, whose flops have an
# asynchronous set and stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master] || [$master getType] ne "CORE"} { continue }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"} {
      lappend kept [plain_name $inst]
      continue
    }
    if {[string match ICG* [$master getName]]} { continue }
    error "register [plain_name $inst] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# The clock gates that synthesis inferred hold their test enable low. They take scan_en, as the
# gates of the RTL do, so that every flop is clocked in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} { continue }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old_net eq "NULL"} { continue }
  set loads 0
  set driver ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
}
global_connect

puts "scan swap: $gates clock gates of synthesis now take $scan_enable_port"
puts "scan swap: $swapped flops now SDFH, [llength $kept] left out: $kept"
write_stage 2_scan_swap
