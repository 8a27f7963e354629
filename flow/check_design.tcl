set failures 0
proc fail {text} {
  global failures
  puts "check_design: FAIL $text"
  incr failures
}

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { append text "\nERROR $message" }
  return $text
}

foreach lef $env(CHECK_LEFS) { read_lef $lef }
foreach lib $env(CHECK_LIBS) { read_liberty $lib }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

# constraints: every name matches, every endpoint is timed
foreach pair $env(CHECK_MODES) {
  lassign [split $pair :] mode sdc
  set text [captured [list read_sdc -mode $mode $sdc]]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "$sdc: $line" }
  }
  define_scene $mode -mode $mode -liberty $env(CHECK_LIBS)
  set text [string trim [captured {check_setup -verbose}]]
  if {$text ne ""} {
    fail "$mode mode, check_setup is not clean:"
    puts [join [lrange [split $text \n] 0 40] \n]
  }
}

# macros: fixed, unrotated or mirrored, inside the core, clear of each other and of the rows
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set index 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned [$inst getOrient], but only R0, MY, MX and R180 keep its layers legal"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x $y) is off the manufacturing grid"
  }
  foreach other [lrange $macros [incr index] end] {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set them [$row getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
}

# supplies: every supply pin on its net, every net a connected grid
set supplies $env(CHECK_SUPPLIES)
foreach net_name $supplies {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    fail "supply net $net_name is missing or not a special supply net"
    continue
  }
  if {![llength [$net getSWires]]} { fail "supply net $net_name has no grid" }
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || [$net getName] ni $supplies} {
      if {[incr open] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins are not on their nets" }

# Cells are legalized in this session alone, so that the grid check sees each one on its rails.
set text [captured {detailed_placement}]
if {[regexp -nocase {error} $text]} {
  fail "the placement could not be legalized for the grid check:\n$text"
} else {
  foreach net_name $supplies {
    set text [captured [list check_power_grid -net $net_name]]
    if {[regexp -nocase {error} $text]} {
      fail "supply net $net_name does not reach every cell and macro:"
      puts [join [lrange [split [string trim $text] \n] 0 20] \n]
    }
  }
}

if {$failures} {
  puts "check_design: $failures failures"
  exit 1
}
puts "check_design: pass"
