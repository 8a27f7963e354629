# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS, with SYNTH_LIBS and SYNTH_SOURCES in the environment
lassign $argv top out_dir sdc threads

# The first library sets the units (ps, fF), so the SRAM's Liberty, in ns and pF, comes last.
read_liberty {*}$env(SYNTH_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN and are swapped to SDFH after the floorplan.
# DFFASRHQNx1 stays usable because only the reset synchronizer needs it, and the chains leave it out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_thread_count $threads

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps the ports of its text, and no logic crosses them, so that each unit can be proved
# alone against its RTL. Optimized across its borders, the netlist could not be proved within hours.
# Registers with an enable get clock gates of the library in place of their multiplexers. The
# flow ties the gates' test enable to scan_en after the floorplan. The output head stays on
# multiplexers, because each of its enables reads m_axis_tready, the port with the least slack,
# and the held-high ready of the workload would keep such gates open anyway.
set_clock_gating -cells ICGx2_ASAP7_75t_L -except {u_stream_out}

set_keep_hierarchy -all -ports

# A unit's proof reads the other units as black boxes (SYNTH_BOXES).
if {[info exists env(SYNTH_BOXES)]} {
  foreach box $env(SYNTH_BOXES) {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so port paths are timed with an
# ideal clock here. Otherwise the estimated tree depth is charged to every output a second time.
set_clock_latency 0 [get_clocks clk]

# SLVT cells count as 15% larger than their LVT twins. At the default 4%, 33% of the cells were SLVT,
# close to the limit of 35% before layout repair has added any.
set_layout_estimate -figures {leak_price 0.15}

# instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Stages for a unit's proof (SYNTH_LIKE names the folder of the full run). The unit is built with the
# times at its borders and the operator forms of the full run, so that its stages lead the checker to
# the unit as the full netlist holds it. Nothing else is written.
if {[info exists env(SYNTH_LIKE)]} {
  synthesize -provable -stages $out_dir/stages -borders $env(SYNTH_LIKE)/borders.txt -like $env(SYNTH_LIKE)/choices.txt
} else {
  # rewrites that the equivalence job cannot follow are left out
  synthesize -provable
  write_netlist -flat -paths $out_dir/$top.v
  write_netlist $out_dir/$top.units.v
  write_register_record -flat $out_dir/registers.tsv
  report_borders > $out_dir/borders.txt
  report_choices > $out_dir/choices.txt

  report_results > $out_dir/results.txt
  report_estimate -path_count 4 > $out_dir/estimate.txt
  report_checks -path_count 20 > $out_dir/paths.txt
  report_cell_usage -flat > $out_dir/cell_usage.txt
  report_self_check > $out_dir/self_check.txt
}
