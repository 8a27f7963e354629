source [file join [file dirname [info script]] common.tcl]

read_def_stage 3_spares
load_func_timing

# The spares stay as placed, with one tie of each kind for a cluster. Repair would otherwise give
# each tied pin a tie of its own, and take out buffers that drive nothing. The flops are left free,
# so that the tree can reach them.
foreach inst [get_cells spare_*] {
  if {![string match SDFH* [get_property $inst ref_name]]} { set_dont_touch $inst }
}
set_dont_touch [get_nets spare_*]

# The fetch unit passes the factor word from the factor SRAMs to the lanes' banks, so its cells are
# held to a box under those SRAMs, halfway down to the lanes. Left free, its valid flags followed
# the decoder to the west end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fetch_cells {}
set fetch_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_factor_fetch.* [$inst getName]]} {
    lappend fetch_cells $inst
    set fetch_area [expr {$fetch_area + [scan_area_um2 $inst]}]
  }
}
set sram_lx {}
set sram_ux {}
set sram_ly {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [string match u_factor_store.* [$inst getName]]} {
    lappend sram_lx [[$inst getBBox] xMin]
    lappend sram_ux [[$inst getBBox] xMax]
    lappend sram_ly [[$inst getBBox] yMin]
  }
}
set band_uy [lindex [lane_strips] end 2]
set fetch_lx [tcl::mathfunc::min {*}$sram_lx]
set fetch_ux [tcl::mathfunc::max {*}$sram_ux]
set fetch_height [expr {int($fetch_area / $fetch_density / (double($fetch_ux - $fetch_lx) / $dbu) * $dbu)}]
set fetch_mid [expr {($band_uy + [tcl::mathfunc::min {*}$sram_ly]) / 2}]
set fetch_region [odb::dbRegion_create $block fetch_region]
odb::dbBox_create $fetch_region $fetch_lx [expr {$fetch_mid - $fetch_height / 2}] $fetch_ux [expr {$fetch_mid + $fetch_height / 2}]
set fetch_group [odb::dbGroup_create $fetch_region fetch_group]
foreach inst $fetch_cells { $fetch_group addInst $inst }
puts [format "global place: %d cells of u_factor_fetch (%.1f um2) in %.2f to %.2f x %.2f to %.2f um" \
  [llength $fetch_cells] $fetch_area [expr {double($fetch_lx) / $dbu}] [expr {double($fetch_ux) / $dbu}] \
  [expr {double($fetch_mid - $fetch_height / 2) / $dbu}] [expr {double($fetch_mid + $fetch_height / 2) / $dbu}]]

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

write_stage 4_global_place
