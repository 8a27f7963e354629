Release 3.1 as a functional ECO
===============================

Release 3.1 takes the 17-bit pivot floor and the new reset values into the
routed layouts of release 3.0 at both levels ("Taveta-IRC specification",
section Release 3.1, subsection Functional ECO). The start of each level is
rebuilt from commit 6196c31's own files. The trials below ran on the one-lane
start in a scratch folder with the scripts of the working tree; their timing
is the flow's own extraction at SS, whose worst path in release 3.0 is the
pivot comparator into ``d_value`` at +20.2 ps.

Finding the cut
---------------

The first patch followed each changed register's cone in the new synthesis
back to the first net whose function the start already had, anywhere. Its
340 gates read nets deep inside the cterm datapath, and the routed layout
read -155 ps. Two faults of the scripts hid behind that figure: the sweep of
old gates touched a net that it had already destroyed (a crash until nets
went by name), and a copied cell with two outputs drove a start net through
its second output, which hung start logic on patch gates. With the sweep
fixed and the patch placed again by an incremental placement with the start
locked, the same cut read -57 ps; the second fault was found only later, and
the rows of the table below from the third on are free of both.

Matching by function alone ignores when a start net arrives. The new
synthesis and the start compute the comparator's inputs in different
orders, so an equal net can come 100 ps later in the start than the new
logic expects. The cut now takes a start net only while the new logic
behind it keeps a given part of its own slack once the start net's lateness
is added (median offset between equal nets, 248 ps). A threshold of 80 ps
gave 595 gates. Copying further back made the patch worse: at 130 ps the
patch held 1,290 gates, and the extra taps on the cterm datapath took the
start paths to -86 ps.

Taps and the start's paths
--------------------------

Every tap on the cterm datapath loads a net that has 20 ps, and a ``FAx1``
output gains about 10 ps from one more pin. Buffers beside the driver of
each tapped net with less than 60 ps of slack, or read by more than four
patch pins, halved the loss. Two further faults showed here: the
timing-driven placement's own repair rebuffered start nets and hung start
loads behind a tap buffer, which dont_touch on every start net stopped, and
two ports on one start net got two buffers, which one buffer per net fixed.

============================================  ==========  ==========
trial (one lane, flow's timing at SS)         patch path  start paths
============================================  ==========  ==========
cut anywhere, apply's placement               -155 ps     -155 ps
same, placed again with the start locked      -57 ps      -57 ps
cut at 80 ps, taps buffered below 60 ps       -33 ps      -24 ps
cut at 80 ps, cone synthesized alone          -33 ps      -23 ps
cut at 130 ps, cone synthesized alone         -78 ps      -86 ps
cut at 80 ps, accumulators built as well      -33 ps      -23 ps
============================================  ==========  ==========

No placement of the patch alone gave the 20 ps back, so the data cells on
the paths that miss 20 ps become their SLVT twins, which keep footprint,
pins and wires. The first version swapped only cells with an output on the
path and stopped after six rounds at +16.6 ps, with 13 paths whose cells were
all SLVT. More rounds, the capture register as a candidate and a second
round after the repair of patch cells reached +20.0 ps with 612 cells at one
lane.

The derivative
--------------

On the derivative the timing-driven incremental placement stopped with an
internal error (an index out of range in the placer) on two different
patches, so its patch is placed on wire length alone. With the cut at 80 ps
the swaps stopped at +5.5 ps (753 cells). A cut at 95 ps copies more of the
new synthesis (819 gates) and reached +18.0 ps with 841 cells, and placing
the patch without any incremental placement reached only +7.9 ps.

Whole sign-off runs of the working tree
---------------------------------------

The whole sign-off run of the one-lane ECO layout (``make signoff-level``
on the working tree at b60b240, 32 min 54 s) passed 31 checks and failed
only ``rebuilt``, on the timing models, SDC files and chain file that the
ECO changes, which were then committed as views. Its figures beside
release 3.0's:

=================================  ============  ============
figure (sign-off)                  3.0, one      3.1, one
                                   lane          lane
=================================  ============  ============
setup slack, SS, func              +23.4 ps      +23.4 ps
hold slack, FF                     +5.4 ps       +5.4 ps
workload power, TT (estimate)      28.15 mW      28.17 mW
static IR drop                     2.30%         2.30%
wire length                        --            382,601 um
cells added / removed / moved      --            804 / 297 / 0
cells resized                      --            539
nets routed again                  --            1,709
=================================  ============  ============

The own checks passed but for the routed utilization: 54.38% against the
floorplan's 52.22%, 2.16 points over it against the project's 2.0. The
start already stood at 1.96 points, so about 10 um2 were left, and the
patch needs about 55 um2 more than the gates it removes. Without the tap
buffers the layout reached 2.09 points, but 132 slew violations on start
nets that repair may not touch left -16.1 ps of setup, and the cone
synthesized for area came out the same 559 cells. The miss stands in
``signoff/pending``.

The first whole run of the derivative (working tree at f8fe5c7) failed the
gate simulation: the bench run ``extremes`` (seed 9) read another factor
word at beat 201 of ``extremes_1``::

    fail final/test=extremes,seed=9,rtl=rtl_2l: ... mismatch in extremes_1 at output beat 201

and the electrical check read one scan input over the slew limit::

    fail slew/func/SS: 1 pins over; worst u_stream_out.gen_row[9].row_q[70]$_DFF_P_/SI 0.3208 ns (at most 0.32)

The run was stopped. The project's own proof of the patched netlist ended
not equivalent, and the patch generator, run on the patched netlist against
the new synthesis, found ``d_value[6]`` and ``[8]`` changed. The cut at
95 ps had judged an SRAM output by its timing, found it late and copied
the SRAM into the cone, whose RTL then read two nets that nothing drove.
SRAM outputs, registers and clock gates are now always taken from the
start, and the generator fails on an undriven net in the cone. The scan
input belonged to a new floor register inserted between two registers of
``u_stream_out`` far from it: the chains now take the register with the
shortest link first, repair may buffer nets that patch cells drive, and
every slew within 5% of its limit is mended (commit 37180cb). Both patched
netlists are then equivalent to their synthesis (``make eco-equiv``).

CI rehearsals
-------------

The first CI rehearsal with the ECO steps (at 7938c8b) failed both ECO
steps, because the proof against release 3.0 unpacked its RTL into
``build/release_3.0`` and removed that folder while the ECO rebuilt the
start there; the proof now has a folder of its own (commit b079ad7). The
second (at 30cc206) failed the derivative's RTL proof, whose lane job ran
out of its 120 s while both starts were rebuilt beside it, and both ECO
steps ran into the step limit of 1,100 s; the jobs now have 300 s, the
equivalence steps 30 minutes and the ECO steps 45 (commit 641ab1c).

First release run
-----------------

``make signoff THREADS=8`` ran in a clean checkout of commit 57ea1a6 with
empty build folders, one level after the other, on 15 cores. For each level
it synthesized ``rtl/``, checked the committed patch against that synthesis
(``eco-patch-check``), rebuilt release 3.0's routed layout from commit
6196c31's own files in a tree of its own, applied and routed the patch,
wrote the hand-off, ran the whole sign-off run and then the project's own
checks. Both levels gave SIGNOFF PASS with 32 checks passed (antenna and
levels not applicable), in 3,309 s at one lane and 2,946 s at two. The own
checks passed 5 of 5 at one lane, with the routed utilization pending, and
3 of 5 at two lanes::

    FAIL threshold voltage mix: SLVT 7212 of 68626 cells, 10.5% (at most 10.0%), LVT 61414, RVT 0
    FAIL spare ties: 5 inputs on other nets, such as spare_3_2_inv0/A on u_factorize.eco_tap_net_20 from u_factorize.eco_tap_20; ...

The spare ties check of that commit still expected every spare input on a
tie net, and commit d2c463e, made while the run went on, leaves out the
spares that the apply stage lists as used. The SLVT share was new: each
swap round takes every cell of a path that misses, and the taps are SLVT
buffers, so the ECO had made 1,315 cells SLVT (601 patch cells and 714
start cells), more than its paths needed. The route stage now ends with the
recovery that the release flow's last stage makes, applied to those cells
while the share lies above 9.5% (commit 374f1b5, "Taveta-IRC
specification", section Release 3.1, subsection Functional ECO). On the
working build 700 of the 724 cells tried went back to LVT, the share fell
to 9.49% (6,512 of 68,626), 443 start cells stayed swapped, and the flow's
worst setup at SS stayed +20.0 ps and hold at FF +6.2 ps; the one-lane
stage changed nothing and its final DEF stayed the same byte for byte.
Only the derivative's FF timing model changed among the views (commit
2f5e20e). The sign-off command's slack, electrical, clocks, rebuilt, frozen
and power checks then passed on the derivative's working build (``--only``,
setup +23.3 ps, hold +5.5 ps, 41.94 mW), and its own checks passed 5 of 5
with the utilization pending.

Release run
-----------

The same command ran in a clean checkout of commit 2f5e20e with empty
build folders.

==========================================  =================================  =================================
figure                                      ``taveta_irc``                     ``taveta_irc_2l``
==========================================  =================================  =================================
verdict                                     SIGNOFF PASS, 32 passed            SIGNOFF PASS, 32 passed
frozen, rebuilt, equiv, gatesim             7/7, 7/7, 6/6, 24/24 items         7/7, 7/7, 6/6, 24/24 items
cells added, removed, moved, resized        805, 297, 0, 568                   1,202, 291, 0, 409
nets routed again                           1,717                              2,241
synthesized cells                           42,482                             61,521
workload power, TT                          28.17 mW (at most 28.3)            41.94 mW (at most 44.6)
setup, func, SS                             +23.4 ps                           +23.3 ps
hold, every mode and corner                 +5.4 ps at FF                      +5.5 ps at FF
static IR drop                              2.30%                              2.37%
worst slew at SS, limit 0.32 ns             0.2165 ns                          0.3175 ns (0.2892 ns at 57ea1a6)
DRC, LVS                                    0, clean                           0, clean
own checks                                  5 passed, utilization 54.38%       5 passed, utilization 54.35%
                                            pending                            pending
hold buffers, SLVT share                    124, 8.6% (4,104 of 47,790)        124, 9.5% (6,512 of 68,626)
clock skew, insertion (layout report)       23.0 ps, 213.8 ps                  26.9 ps, 220.2 ps
comparator report into ``d_value``          +21.3 ps (flow's extraction)       +20.3 ps (flow's extraction)
hand-off read-back                          7 of 7                             7 of 7
level time                                  41 min 8 s                         54 min 50 s
==========================================  =================================  =================================

Both levels passed sign-off and every own check, the routed utilization
printed as pending under ``utilization-growth``. Both final DEFs are byte
for byte those of the working build, and the one-lane DEF that of the first
release run. The derivative's figures moved little from the first run: the
LVT recovery left setup, hold, IR drop, skew and insertion where they were,
took power from 41.95 to 41.94 mW and the resized start cells from 714 to
409, and raised the worst slew at SS to 0.3175 ns on an input of a patch
gate, since the recovery keeps setup and hold margins but not the 5% of
slew that the ECO's repair keeps. The run took 95 min 58 s. ``make
handoff-check`` and ``make comparator-report`` ran afterwards in the same
checkout on its build folders.

The CI rehearsal of ``.ci/run`` with an empty HOME at commit 2f5e20e,
beside the release run on the same machine, passed 18 steps in 26 min 40 s;
the commits after it change only documents.
