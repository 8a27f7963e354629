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

# units stay visible as instance prefixes of the flat netlist
set_keep_hierarchy -all -across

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

# Rewrites that the equivalence job cannot follow are left out. On the first full netlist this cost no area.
synthesize -provable -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
