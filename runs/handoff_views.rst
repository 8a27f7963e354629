Hand-off views and their read-back
==================================

Commit 6e06c43 was cloned into a clean folder and built with ``make gds`` and then
``make -f Makefile -f flow/handoff.mk handoff-check``, on 4 threads with routing on 4. The
layout stages took
128 seconds after synthesis, the views 31 seconds, the chain trace 60 seconds and the read-back
16 seconds. The second make rebuilt the layout from the floorplan (see Open), and its routed
slacks equal the first's (setup +29.3 ps at SS, hold +5.6 ps at FF).

The manifest begins::

  # taveta_irc hand-off, built from commit 6e06c4357ad7d1632e3853b36de82588ca7107fb (6e06c43)

and lists 25 files: GDS, LEF, netlist, Liberty and SPEF at SS and FF, the SDC of each mode, the
scan chains, the bit-slice script with the two files it sources and its slot file, and 11 files of
the reference model and its tests.

Release build
-------------

The hand-off was built again from the signed-off database: ``make handoff-check THREADS=8
ROUTE_THREADS=8`` in the clean checkout of commit 1e1a9c1 right after its ``make signoff``
("Closure at one lane"). It took 1 min 46 s and used the layout as signed off, without
rebuilding it. The manifest names commit 1e1a9c1, and all seven read-back steps passed::

  readback lef: pass, 337 signal pins match the netlist
  readback liberty ss: pass, the Liberty's port slacks lie -12.8 to 3.4 ps from the routed block's
  readback liberty ff: pass, the Liberty's port slacks lie -6.2 to 1.3 ps from the routed block's
  readback netlist func ss: setup worst 34.5 ps, hold worst 14.3 ps
  readback netlist shift ss: setup worst 288.3 ps, hold worst 14.3 ps
  readback netlist func ff: setup worst 161.9 ps, hold worst 5.2 ps
  handoff read-back: 7 passed, 0 failed

The chain file traces 16 chains of 477 to 478 registers, 7,636 in all. The views count port
budgets from a mean clock arrival of 160.2 ps at SS, where sign-off gives 183.1 ps, because the
views' SDC has no driving cell on ``clk`` (the timing models would otherwise count the clock
port's driver into every arc). The routed slacks that the netlist read-back gives are the flow's
own, on the router's extraction, and differ from sign-off's (setup +44.5 ps, hold +5.5 ps).

Against sign-off's own port slacks
----------------------------------

The read-back compares each Liberty model with the routed block timed by the same SDC. Sign-off
times the block with its SDC as committed, which drives every input, ``clk`` included, by a
BUFx2. The worst slack of each port group in sign-off's timing of the release run
(``timing/func/SS`` and ``FF`` of its output, read by a short script that is not kept) stands
beside the Liberty model's below, in ps:

===============  ============  =============  ============  =============
port group       SS setup      SS setup       FF hold       FF hold
                 sign-off      Liberty        sign-off      Liberty
===============  ============  =============  ============  =============
m_axis_tready    45.1          51.8           19.4          19.5
s_axis_tdata     325.3         333.6          12.8          12.0
s_axis_tvalid    257.9         263.7          22.5          21.2
scan_in          309.7         317.3          5.5           4.3
m_axis_tdata     191.2         164.0          37.8          21.7
m_axis_tuser     172.9         147.1          40.2          24.8
s_axis_tready    434.4         407.8          56.2          40.0
===============  ============  =============  ============  =============

At the inputs the models read 6 to 8 ps more setup slack than sign-off. That is the delay of the
BUFx2 that sign-off puts on each data input, which a model leaves to the parent, whose own driver
it then times. Hold at the inputs agrees within 1.3 ps. At the outputs the models are 16 to
27 ps pessimistic, because sign-off's port budgets count from the mean clock arrival with the
clock port's driver (183.1 ps at SS) and a model cannot take credit for the shared clock path.
A parent that times the block by its models is therefore within 8 ps of sign-off at the inputs
and on the safe side at the outputs.

The record below is that of the first build at commit 6e06c43, which decided the read-back's
form.

Read-back
---------

Each step is a fresh session that reads only the hand-off folder, and for the comparison the
flow's port report of the same corner. The results below are those of the read-back as committed
at a314054, run on this build's folder.

=================  ==============================================================  ===========
step               what was read and checked                                       result
=================  ==============================================================  ===========
files              manifest against the folder, GDS top cell within the LEF        pass
                   outline (SRAM cells empty), 16 chains of 477 or 478 registers
                   and 2,698 slots against the netlist's instances, the model's
                   Python compiles
lef                with the kit's technology LEF: 131 pins west and 171 east on    pass
                   M4, 35 south on M5, ``VDD`` and ``VSS`` with 9 straps each on
                   M9, obstructions on M1 to M9, pins equal to the netlist ports
liberty-ss         SS model in a top of its own, 334 ports set beside the routed   pass
                   block
liberty-ff         the same at FF                                                  pass
netlist-func-ss    netlist, SS SPEF and func SDC: setup +29.3 ps, hold +20.4 ps,   pass
                   equal to the flow's to 0.1 ps
netlist-shift-ss   the same with the shift SDC: setup +268.3 ps (the ``rst_n``     pass
                   bound), hold +20.4 ps, equal to the flow's
netlist-func-ff    netlist, FF SPEF and func SDC: setup +159.6 ps, hold +5.6 ps    pass
=================  ==============================================================  ===========

The netlist steps found 20 unused outputs without parasitics (adder carries and SRAM read bits
that nothing reads) and no loaded driver without them.

Port timing
-----------

The Liberty step builds a top that holds only the block's cell, sets the budgets of the func SDC
against the arrival of the register that the SDC names as reference, times the top with a
propagated clock and the SDC's derates, and sets each port's slack beside the routed block's.
Worst slack of each group and the range of the model's slack less the block's, in ps::

  readback liberty ss: 334 ports compared, budgets from u_factorize.m_entry[0].value_re[22]$_DFF_P_/CLK
    at 148.9 to 175.2 ps (mean clock arrival 162.0 ps)
  ports           setup block    setup lib   hold block     hold lib      lib - block
  m_axis_tready          46.4         47.0         60.0         58.6    -1.4 to   0.6
  s_axis_tdata          326.5        327.1         43.6         42.2    -1.4 to   0.6
  s_axis_tlast          363.6        364.1         51.3         49.9    -1.4 to   0.5
  s_axis_tvalid         174.9        175.5         64.5         63.1    -1.4 to   0.6
  scan_in               298.9        299.5         28.2         26.8    -1.4 to   0.6
  m_axis_tdata          150.2        140.8         74.6         67.4    -9.5 to  -7.2
  m_axis_tlast          145.1        135.7        102.3         95.1    -9.4 to  -7.2
  m_axis_tuser          128.1        118.7         77.8         70.5    -9.5 to  -7.2
  m_axis_tvalid         157.6        148.2         94.3         87.1    -9.4 to  -7.2
  s_axis_tready         369.7        365.3        115.1        112.9    -4.4 to  -2.2
  scan_out              273.7        269.4         63.1         60.8    -9.4 to  -2.2

  readback liberty ff: 334 ports compared, budgets from gen_lane[0].u_lane.gen_slot[2].z2_q[4]$_DFF_P_/CLK
    at 97.5 to 114.5 ps (mean clock arrival 106.0 ps)
  ports           setup block    setup lib   hold block     hold lib      lib - block
  m_axis_tready         166.0        163.8         22.0         22.6    -2.2 to   0.6
  s_axis_tdata          419.6        417.5         10.5         11.1    -2.2 to   0.6
  s_axis_tlast          439.4        437.2         13.6         14.2    -2.2 to   0.6
  s_axis_tvalid         340.4        338.3         22.5         23.0    -2.1 to   0.5
  scan_in               381.0        378.9         10.5         11.0    -2.2 to   0.6
  m_axis_tdata          227.1        225.6         35.2         31.1    -4.1 to  -1.4
  m_axis_tlast          224.5        223.0         48.6         44.6    -4.0 to  -1.5
  m_axis_tuser          214.6        213.0         36.6         32.6    -4.1 to  -1.5
  m_axis_tvalid         227.7        226.2         46.0         42.0    -4.0 to  -1.5
  s_axis_tready         465.0        460.9         60.8         54.2    -6.6 to  -4.1
  scan_out              365.6        364.1         33.2         26.7    -6.6 to  -1.4

The models are at most 0.6 ps optimistic, against the step's limit of 5 ps. They are up to 9.5 ps
pessimistic on outputs, because the block's own timing credits the clock path that the
launching register shares with the reference register (12.4 ps on ``m_axis_tdata[5]`` at SS),
which a model cannot hold.

Cause and fix
-------------

The first comparison put the top on an ideal clock and moved the budgets by the mean clock
arrival. Input slacks came out about 135 ps worse and output slacks about 210 ps better than the
block's. The model's arcs already contain the clock tree, and with an ideal clock the timer takes
the tree off the capture edge a second time. The top now runs with a propagated clock. The
remaining 8 to 16 ps came from the budgets: the block counts them from one register's early or
late arrival with the 5% derates, not from the mean, and derates its outputs' paths. The top now
takes the same register's early and late arrival and the SDC's derates.

=============================================================  ==================================
top of the Liberty step                                        SS model less block (ps)
=============================================================  ==================================
ideal clock, budgets from the mean arrival                     -135 to +211
propagated clock and derates, budgets from the mean arrival    +9 to +16 (two ports tried)
propagated clock and derates, budgets from the reference       -9.5 to +0.6
register's early and late arrival (closure build)
=============================================================  ==================================

The views were first read back in OpenROAD (the LEF) and OpenSTA (the rest). Both read every
file, and OpenSTA timed the func netlist within 0.4 ps of the flow, but in shift mode it timed no port and no register behind a clock gate, because it
passes no clock through a gate whose test enable is held high. The shift SDC's reference register
sits behind such a gate. In a development build OpenSTA also took one OA331x1 arc 55.2 ps
against the router's 60.9 ps at equal slew (35.2 ps) and load (1.50 fF), 6.1 ps on the worst
setup path. The read-back therefore runs in fresh sessions of the router's timer, whose netlist
slacks equal the flow's to 0.1 ps, and its tolerance is 2 ps.

The chain trace follows each link through buffers and inverters, because repair put inverter
pairs into 11 of the 16 chains (34 inverters in chains 7 and 9). Each register line of the chain
file counts the inversions from ``scan_in`` to its SI pin. The traced order equals the stitch
order.

Failing inputs
--------------

Each check was run once on a damaged copy of the folder, the last on the folder of a development
build:

* with ``taveta_irc.lef`` removed, ``readback files: FAIL, taveta_irc.lef is listed in the
  manifest but missing or empty``, and the LEF step failed on the missing file,
* with the SS Liberty cut to half its length, the Liberty step failed in the Liberty reader,
* with the FF model in place of the SS one, ``the Liberty at ss is up to 142.6 ps more
  optimistic than the routed block (limit 5 ps)``,
* with a stray file in the folder, the manifest failed with ``1 files are left from an earlier
  hand-off``.

Whole target on a later commit
------------------------------

``make -f Makefile -f flow/handoff.mk handoff-check`` was then run alone in a clean clone of commit
a6be54f, which carries the read-back as committed, a changed ``dispatch`` and a shift SDC that
times ``scan_en`` as an input instead of holding it high. Synthesis, layout, views, folder and
read-back took 293 seconds. This is the closure build whose figures the integration notes give::

  readback liberty ss: pass, the Liberty's port slacks lie -12.8 to 3.4 ps from the routed block's
  readback liberty ff: pass, the Liberty's port slacks lie -6.2 to 1.3 ps from the routed block's
  readback netlist func ss: the flow read setup 34.5 ps, hold 14.3 ps, differences 0.0 and -0.0 ps
  readback netlist shift ss: the flow read setup 288.3 ps, hold 14.3 ps, differences -0.0 and -0.0 ps
  readback netlist func ff: setup worst 161.9 ps, hold worst 5.2 ps
  handoff read-back: 7 passed, 0 failed

The project's layout report on the final DEF with the SS SPEF (``make check-layout``) gave::

  PASS clock skew: 24.1 ps over 7638 flop clock pins (at most 50.0 ps), 151.9 ps at ... to 176.0 ps at ...
  PASS clock insertion delay: 176.0 ps (at most 300.0 ps) ...; 9 SRAM clock pins from 161.4 to 170.9 ps
  PASS layout utilization: 54.52% of the core (from 52.08% to 55.08%)

==========================================  ===============  ===============
figure                                      6e06c43          a6be54f
==========================================  ===============  ===============
setup slack, func, SS (ps)                  +29.3            +34.5
hold slack, func, FF, one corner (ps)       +5.6             +5.2
setup slack, shift, SS (ps)                 +268.3           +288.3
model less block, SS (ps)                   -9.5 to +0.6     -12.8 to +3.4
model less block, FF (ps)                   -6.6 to +0.6     -6.2 to +1.3
worst port hold slack, FF (ps)              +10.5            +5.8
chains with inverters                       11 of 16         none
==========================================  ===============  ===============

The SS model's optimism of 3.4 ps is the largest seen so far, against the limit of 5 ps. With
``scan_en`` timed in shift mode, repair put no inverter into a chain, and OpenSTA read the shift
netlist within 0.1 ps of the flow, so its failure above belonged to the old shift SDC. Its
OA331x1 difference remains the reason that the read-back uses the router's timer.

Open
----

* The layout stamp is written before synthesis in a clean build, so it lacks the netlist's hash,
  and the next make redoes the layout from the floorplan. The hand-off folder is unaffected.
* Not checked: DRC and LVS of the GDS, views at TT, a Liberty of the shift mode (the parent times
  shift with the netlist), antenna data in the LEF (the abstract has none), and the views in a
  parent design. The FF Liberty rests on the typical-only SRAM model with the 10% derate.
* Power and IR drop were not run on this layout. The integration notes give the sign-off figures
  at two lanes (commit 81132b0) as estimates.
