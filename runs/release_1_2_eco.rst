Release 1.2 as a metal-only ECO
===============================

Release 1.2 resets ``FLOOR`` to 9 and ``LOADING`` to 180 on the routed
database of release 1.1, which ``make`` rebuilds from commit a3c6a53's own
files in a worktree. The new reset values are built from five spare AO22
gates of 1.1, and only their nets are routed again ("Taveta-IRC
specification", section Release 1.2). Every run below used 8 threads on the
build folder of the working tree.

First route: every touched net and its neighbours
-------------------------------------------------

The first version routed the rewired nets on the whole layout, with tie-high
cells of the clusters as the constant inputs and the reset taken from the
repeater nearest to each gate. Timing was unchanged, but the own GDS
comparison found twelve masks changed, M2 to M7 and V1 to V6. The reset
nets that the script chose (up to 62 pins) were routed again as a whole, up
to M7, and the router moved the wires of about 100 neighbouring nets, some
of them on M5 to M7::

    changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    gds layers: PASS, 12 layers changed, none of the 4 held

Sign-off's frozen check of that layout counted three added cells::

    figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

They were the tie-high cells. A TIEHI whose output is open is left out of
the routed netlist, so once connected it reads as new. The gates now make
their constants from the nets they already take (``old | rst`` with both
inputs of each AND pair on one net), and no tie-high cell is used.

Second route: held neighbours, M4 at most
-----------------------------------------

Three changes keep the other masks. The touched nets are routed up to M4,
and the reset is taken from the net with the fewest pins among those that
lie at or below M4. Every other routed net is turned into special wires of
the same shapes in a copy of the layout that is only routed, so the router
cannot move it, and the routes of the touched nets are spliced back into
the rewired layout. The spliced layout is then checked as a whole.

The held copy hid end-of-line rules that hold between regular wires. With
the 62-pin ``net2021`` as a reset source, chosen by distance, the check of
the spliced layout found five violations between it and two held wires next
to one of its pins. Blocking that place in the next round shut the net out
of its pin, and the route failed. Releasing the two wires instead was not
possible, because one of them runs on M5. The reset is therefore taken from
the net with the fewest pins. With the reset register's own QN net (seven
pins) the first round left one violation::

    violation type: Corner Spacing
        srcs: net:_0006_ net:u_packet_decode._1419_
        bbox = (36.3530, 45.4320) - (36.3880, 45.4560) on Layer M4

and the second round, with that place blocked for the routed nets, none::

    eco drc: 0 violations
    eco final: 0 design rule violations in the spliced layout
    eco routed: ss setup worst 34.5 ps, total 0.0 ps, hold worst 13.8 ps, total 0.0 ps
    eco routed: ff setup worst 162.1 ps, total 0.0 ps, hold worst 4.7 ps, total 0.0 ps

Only the 15 touched nets differ from the 1.1 DEF, and six masks changed::

    gds layers: 3 cells differ in shapes or placement: VIA_VIA12 VIA_VIA23 VIA_VIA34
    changed: M2 V1 V2 M3 V3 M4
    gds layers: PASS, 6 layers changed, none of the 4 held

A first version of the GDS comparison took only the changed cells and the
top's own wires, and reported M1 as changed by 0.078 um2, where new via
pads lay inside the cells' own M1 pins. It now takes away what unchanged
cells cover, which a self-test case holds. The self-test runs before each
comparison and must see the comparison fail on a changed held layer::

    gds layers: self-test, M8 shape, failed as it must: held layers changed: M8
    gds layers: self-test, moved cell, failed as it must: held layers changed: M9

Whole sign-off run
------------------

``make signoff`` on the working tree at commit 19e57a0 built the hand-off,
ran sign-off and the own checks: SIGNOFF PASS, 32 checks passed (antenna and
levels not applicable), ``frozen`` with its eleven items, ``rebuilt`` with
the committed views unchanged, and the record within its bounds. The own
checks passed 5 of 5 (four-state reset, scan shift of all 16 chains, layout
report, slices, 17 floorplan and scan targets).

=================================  ============  ============
figure                             1.1 release   1.2, whole
                                   run           run
=================================  ============  ============
setup slack, SS, func              +44.5 ps      +44.5 ps
hold slack, FF                     +5.8 ps       +5.5 ps
shift setup slack, SS              +3.80 ns      +3.80 ns
static IR drop, VDD                2.41%         2.41%
workload power, TT (estimate)      31.47 mW      31.48 mW
synthesized cells                  43,746        43,755
placed cells                       50,737        50,737
wire length                        398,711 um    398,962 um
cells added / removed              1,252 / 52    0 / 0
cells moved / resized              0 / --        0 / 0
nets routed again                  931           15
masks changed                      all           V1, M2, V2, M3, V3, M4
=================================  ============  ============

The worst hold path at FF is ``scan_in[10]`` to the SI pin of
``gen_lane[0].u_lane.first_out_q[1]``, 1.0's worst path, at +5.5 ps. Its
input delay is referred to the clock arrival of the register that sign-off
takes as the mean, ``u_factorize.d_value[5]`` at 107.4 ps in the 1.1 run
and ``u_cov_accum.sums[14][8]`` at 106.9 ps here, so every input hold path
lost 0.5 ps. The clock tree and the mean arrival at FF (116.2 ps) are those
of 1.1.

Release run
-----------

``make signoff`` in a clean checkout of commit 6c0de11 with an empty build
folder took 32 min 34 s on 15 cores. It made the worktree of commit a3c6a53,
built 1.0 and 1.1 there, rewired and routed the ECO (two rounds, as above),
made the hand-off anew and ran sign-off and the own checks::

    rewire: 5 spare gates used, 15 nets touched, no cell added, moved or removed
    eco drc: 1 violations
    eco drc: 0 violations
    changed: M2 V1 V2 M3 V3 M4
    gds layers: PASS, 6 layers changed, none of the 4 held
    PASS  frozen       11 of 11 items passed, 481 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    SIGNOFF PASS taveta_irc: 32 passed; not applicable: antenna, levels
    checks: 5 passed, 0 failed

Its final DEF equals that of the whole run at commit 19e57a0 byte for byte,
and every sign-off figure is the same but the simulator's time. The
committed views, made from that earlier build, equal the views it built.

Hand-off in a reused build folder
---------------------------------

The hand-off folder of the earlier whole run still held the GDS of a 1.1
build and the tree's model. Its sub-make takes the final files as old, so
nothing made from them was made again. ``make handoff`` now compares the
final files with those of the last hand-off and, when they differ, removes
the views and the folder first, and it takes the model from the patched
copy. The release run started from an empty folder and did not meet this.

Spares used and left
--------------------

=====  ======  ====  ====
kind   placed  used  left
=====  ======  ====  ====
flop   72      0     72
xor    36      0     36
xnor   36      0     36
aoi    36      0     36
ao     72      5     67
nand   108     0     108
nor    108     0     108
buf    72      0     72
inv    108     0     108
tiehi  36      0     36
tielo  36      0     36
total  720     5     715
=====  ======  ====  ====

The used gates are ``ao0`` and ``ao1`` of clusters 1_2 and 2_0 and ``ao0``
of 2_2, and clusters 1_2 and 2_0 have no AO22 left. No tie-high cell is
used. The rewire report of each build lists the same
(``build/eco/layout/1_rewire_spares.tsv``).

Not checked
-----------

The held copy shows the router special wires in place of the other nets,
so a rule that it does not apply to them is found only by the check of the
spliced layout (``drt::check_drc``) and by sign-off's DRC. Both found
nothing in the final layout. The GDS comparison is by area, so a change
that moved a shape within the same area of a mask would not be listed. No
such change is made by routing.
