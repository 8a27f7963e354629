Release 1.1 as an ECO
=====================

Release 1.1 adds the ``FLOOR`` register and 720 spare cells to the routed
database of release 1.0 (commit d1bee23), which ``make`` rebuilds from that
commit's own files. The change is a gate-level patch placed on free sites,
with only the touched nets routed again ("Taveta-IRC specification", section
Release 1.1). Two whole sign-off runs were made on the build of the working
tree, both at 8 threads.

First run: netlist names and run names
--------------------------------------

The first run (working tree after commit baaf3d2) failed ten checks for
three causes. The netlist readers of rtl, structure, crossings, equiv,
frozen and gatesim stopped on the first gate of the patch::

    ERROR: Cannot add cell `\u_packet_decode.floor_address_high' because a
    signal with the same name was already created

The patch generator named each hand-written gate after its output net, which
a Verilog module does not allow. The same 18 nets lacked parasitics in SPEF,
which failed the parasitics check. The gates now take their output's name
with ``_gate`` (commit 7d08dc0), and the regenerated patch holds no name
used by both a cell and a net.

Power and IR drop stopped because ``power.workload`` must name a bench run
exactly as the command names it, and the 1.1 runs carry the ``cases`` and
``rtl`` plusargs (``test=workload,seed=1,cases=cases,rtl=rtl``). The
planted fault ``slow_refresh`` failed for the same reason in its ``fails``
key, although its bench run did fail (refresh_cycles 4,222).

Second run: all but the record
------------------------------

The second run, on the rebuilt layout, passed 31 checks and failed only
the record, because the ECO lengthened the wiring by 2.1%::

    FAIL  record  23 of 24 items passed
          fail wire_length_um: 3.9871e+05, recorded as 3.9033e+05 (within 7.81e+03)

The record was renewed by runs with ``--record`` of the checks that give
the moved figures (routing, then size, placement, slack and power).

=================================  ============  ============
figure                             1.0 release   1.1, second
                                   run           run
=================================  ============  ============
setup slack, SS, func              +44.5 ps      +44.5 ps
hold slack, FF                     +5.5 ps       +5.8 ps
shift setup slack, SS              +3.80 ns      +3.80 ns
static IR drop, VDD                2.41%         2.41%
workload power, TT (estimate)      31.46 mW      31.47 mW
synthesized cells                  43,405        43,746
placed cells                       49,501        50,737
utilization after routing          54.52%        55.08%
wire length                        390,333 um    398,711 um
registers                          7,638         7,641
cells added / removed / moved      --            1,252 / 52 / 0
nets routed again                  --            931
DRC, router violations             0, 0          0, 0
=================================  ============  ============

The frozen check passed its seven items against the 1.0 database, with
the 52 removed gates under placement and 75 clock-tree changes (the three
new sinks and the 72 spare flops) under its exceptions. Sign-off counts 1,252
added cells, the 566 of the patch and the 720 spares less the 36 tie cells
that it leaves out, less 2 that repair added and removed. The equivalence of
the final netlist with the synthesis of the 1.1 RTL passed (equiv, 6 items),
and the rtl check left 1,168 of 23,779 compare points to random simulation,
as in 1.0. The flow's own timing of the start and the patched layout, with
the same extraction and corners (``make eco-figures``):

==============  ==========  ==========
                1.0 start   1.1 final
==============  ==========  ==========
setup, SS       +34.5 ps    +34.5 ps
hold, SS        +14.3 ps    +13.8 ps
setup, FF       +163.0 ps   +162.1 ps
hold, FF        +4.7 ps     +4.7 ps
power, SS       196.81 mW   197.61 mW
==============  ==========  ==========

The flow's power uses the router's default activity, not the workload's,
and is given only to compare the two layouts.

The project's own checks (``make eco-checks``) passed on the same layout
after they learned to leave out spare registers whose clock a TIELO drives:
four-state reset, scan shift through all 16 chains, the layout report
(clock skew 24.5 ps over 7,641 flop clock pins, insertion 180.0 ps, SLVT
20.3%), the slices (2,698 registers at 0.000 um) and the 17 target checks.
The placed utilization rose 3.00 points from the floorplan, the most that
the target check allows. ``make handoff-check`` read every view of the 1.1
hand-off back, with the Liberty port slacks -13.4 to +2.4 ps (SS) and -5.9
to +2.0 ps (FF) from the routed block's.

Release run
-----------

With the record renewed and the sign-off target building the patched
sources and their synthesis (a clean checkout has neither, because the
ECO's layout stages read only the committed gate-level patch), plain
``make signoff`` in a clean checkout of commit a3c6a53 with an empty build
folder rebuilt 1.0 from commit d1bee23, made the ECO, its GDS and its
hand-off, and passed in 23 min 26 s on 15 cores::

    PASS  frozen       7 of 7 items passed, 378 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS taveta_irc: 32 passed; not applicable: antenna, levels
    checks: 5 passed, 0 failed

Its figures equal those of the second run in the table above, the layout
being the same at 8 threads.

Not checked here: the SRAM has a typical-only model and no layout, as in
1.0, and the spares' tie nets are judged by routing, DRC and LVS only.
