Release 2.0: power recovery on a new base
=========================================

Release 2.0 places and routes the block again from ``rtl/``, which took
release 1.2's sources, with the same function bit for bit, the same outline,
ports and pins, and less power ("Taveta-IRC specification", section Release
2.0). Every development run below used 8 threads in a build folder of its
own under the working tree, and each names the commit or change it built.

Where the power went in release 1.2
-----------------------------------

``make power-table`` on the release run of 1.2 (commit 6c0de11, whole
sign-off run and final DEF of that run) gave the workload power at TT by
class. The sign-off adds 1.2 mW for each SRAM, 10.8 mW that no design change
removes.

====================================  ========  =======  ===========================================
class                                 total mW  share %  change of 2.0 that attacks it
====================================  ========  =======  ===========================================
registers (with their clock pins)        6.349     20.2  clock gates inferred for enabled registers
combinational logic                      6.160     19.6  --
SRAM, Liberty                            3.884     12.3  factor reads elided (3.236 mW in the four
                                                         factor SRAMs, read for every vector)
clock tree (buffers, ICG)                2.414      7.7  --
timing repair buffers and logic          1.616      5.1  --
hold repair (2,391 buffers)              0.138      0.4  chains by clock leaf, input delay cells,
                                                         no padding beyond the margin
SRAM input delay, port buffers           0.111      0.4  --
SRAM, sign-off addition                 10.800     34.3  none possible
total                                   31.476    100.0
====================================  ========  =======  ===========================================

By unit, the lane took 9.465 mW, the factor store 3.247 mW (its SRAMs) and
the packet decoder 0.910 mW, of which 0.766 mW in 568 registers that were
clocked in every cycle. Leakage was 1.344 mW, of which 1.160 mW in the SRAMs,
0.127 mW in 10,283 SLVT cells (20.3%) and 0.057 mW in 40,454 LVT cells. Of
the 50,737 placed cells, 2,391 were hold buffers, 1,721 of them on scan
paths, where the chains join flops across the clock tree.

The expected savings were about 2.5 mW from the elided factor reads (the
four SRAMs are clocked for the first vector of a group only), about 0.8 mW
from clock gates on the decoder's and input stream's registers, a little
from the hold buffers and about 0.07 mW of leakage from the Vt swap.

Development runs
----------------

=======  =======  ========================================  ========  ======  ===========  ======
build    commit   change                                    power mW  hold    growth over  SLVT
                                                                      bufs    floorplan
=======  =======  ========================================  ========  ======  ===========  ======
b20      6f6cb22  read elision, inferred gating, spares     28.00     862     2.62 points  7.2%
                  after detailed placement, chains by
                  leaf, Vt swap
b21      bb715e1  spares before global placement with       --        596     1.97 points  7.4%
                  their ties kept, input delay cells
b22      f295043  SRAM clocks built 25 ps early             28.93     398     2.19 points  8.7%
b25      77e484b  no early SRAM clocks, tree repair at      --        72      1.83 points  8.8%
                  5 ps, hold repair without padding
b26      21787e0  pins from the released abstract           28.15     115     1.96 points  7.3%
=======  =======  ========================================  ========  ======  ===========  ======

Power of b20 and b22 is the sign-off's power check alone (``--only power``),
that of b26 its whole run. Growth is the own layout report's for b20, b22
and b26, and the cell area of the DEFs for the others (1 point is 253 um2
of the 25,272 um2 core).

The first build gave 28.00 mW. The four factor SRAMs fell from 3.236 to
0.799 mW and the decoder's registers from 0.766 to 0.475 mW, but the clock
buffers rose from 2.381 to 2.557 mW, since the inferred gates and the 72
spare flops add branches to the tree. Its 862 hold buffers ended at the SRAM
input delay cells (179), SI pins (239), the input port buffers (282) and D
pins (111). The clock tree stage had also given 1,008 spare inputs a tie cell
of their own, 44 um2.

Clocking the SRAMs 25 ps ahead of the registers (a negative latency that the
tree turns into skew) took every hold buffer off the SRAM inputs, but the
tree delayed every register branch to make room: the mean register arrival
rose from 220 to 245 ps, the clock buffers from 2.557 to 3.418 mW and the
power to 28.93 mW, over the target. Two other ways to an early SRAM clock
failed in trials from the same placement: the SRAM gates on the root's net
arrived late behind its long wire and took 1,843 hold buffers, and a
stronger gate swapped in after the tree gave only 5 ps.

The cause of most hold buffers was the repair's own padding. After global
routing every SRAM input delay cell met the 5 ps margin by at least 7 ps,
yet repair inserted 237 buffers before them, reported as ends that meet hold
"too narrowly for coupling and variation". Sign-off times neither. With that
padding left out, the hold buffers after global routing fell from 558 to 66
from the same placement, and the routed repair adds the few that routing
needs.

The whole sign-off run of b26 passed every check but one goal. It read the
worst hold path at FF as +4.5 ps, a scan link from ``u_cov_accum`` into
``u_packet_decode``, where the flow's own timing had +5.1 ps::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.004505 (at least 0.005)
    figures: ... power_mw=28.15 period_ns=1 setup_slack_ns=0.023353 hold_slack_ns=0.004505

The routed repair and the Vt swap now keep 6 ps in the flow's timing, 1 ps
over the margin (commit 4d66ef6).

Placement of the fetch unit and the spares
------------------------------------------

In release 1.2 the 137 valid flags of ``u_factor_fetch`` followed the
decoder, which writes the group numbers, to the west end, while its 256-bit
word comes from the four factor SRAMs in the east half of the north edge and
goes to the lane's banks in the south band. The unit is now held to a box
under the factor SRAMs, halfway down to the lane band, 2.8 um high at half
density (880 cells, 119.8 um2, 116.42 to 203.67 um by 61.73 to 64.48 um in
b26). The target check puts its centroid between the top of the lane
registers and the bottom of the SRAMs, within their span.

The 720 spare cells are placed on the grid of 1.1 (9 by 4 clusters of 20)
after the bit slices and before global placement, 1.69% of the placed cells.
The farthest point of the rows lies 19.36 um from a cluster centre in b26.
The 72 spare flops take their clock from the tree, which balances them with
the registers, and hold D, SI and SE on their cluster's TIELO, out of the
chains. Each TIEHI drives input B of its cluster's first NAND, so that it
stays in the netlist.

Proof against release 1.2
------------------------

``make equiv-release`` proves the synthesized netlist of 2.0 against the RTL
of 1.2, made again from commit 6c0de11 and the ``rtl/`` parts of its two
patches, unit by unit ("Taveta-IRC specification", section Release 2.0). In
the CI rehearsal at commit 09bbe44 (4 threads) every job ended equivalent::

    cov_accum        EQUIVALENT            0       12
    factor_fetch     EQUIVALENT            0        2
    factor_store     EQUIVALENT            0        1
    factorize        EQUIVALENT            0       18
    lane             EQUIVALENT            0       19
    ...
    flat             EQUIVALENT            0        4

The jobs of the fetch and the store leave out the points of the read
elision (the fetch's ``r_en``, and the store's behaviour in a cycle that
hands a vector over without a read), as ``tools/release_proof.txt`` lists
them. Those cycles are covered by the bench, whose twelve runs pass
unchanged, by coverage (99.1% of lines, 98.3% of branches) and mutants
(93% and 95%, the three survivors of 1.0), and by the back-end path bench
and the front-end factor store bench, each seen to fail on the fault it
aims at. The proof of the synthesized netlist against 2.0's own RTL and of
the placed netlist against the synthesized one passed as before.

Whole sign-off run
------------------

The whole sign-off run of the working tree at commit 4d66ef6 (build b27,
``signoff run --record`` after ``make commit-views``) gave SIGNOFF PASS with
30 checks passed, the goals 8 of 8 among them (frozen, antenna and levels not
applicable, record written). The own checks (``make checks-final``) passed 5
of 5::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS taveta_irc: 30 passed; not applicable: frozen, antenna, levels, record
    PASS hold buffers: 120 cells named hold* (at most 500)
    PASS threshold voltage mix: SLVT 3444 of 47282 cells, 7.3% (at most 10.0%), LVT 43838, RVT 0
    PASS layout utilization: 54.18% of the core (from 52.22% to 54.22%)
    PASS fetch placement: centroid of 869 u_factor_fetch cells at (154.55, 63.04) um, ...
    PASS spare spread: farthest of 136901 row points 19.36 um from a cluster centre ...
    checks: 5 passed, 0 failed

The checks' make found the synthesis stamp changed after the sign-off run
and built the layout again from synthesis, at the same thread count. The
final netlist it made equals the one that sign-off judged, apart from the
tool's provenance line, so the checks judged the signed-off layout. The
cause of the changed stamp was not found.

==================================  ============  ============
figure                              1.2 release   2.0, whole
                                    run           run
==================================  ============  ============
workload power, TT (estimate)       31.48 mW      28.15 mW
setup slack, SS, func               +44.5 ps      +23.4 ps
hold slack, FF                      +5.5 ps       +5.4 ps
hold slack, SS                      --            +19.1 ps
shift setup slack, SS (scan_en)     +3.80 ns      +3.81 ns
static IR drop, VDD                 2.41%         2.30%
synthesized cells                   43,755        42,654
placed cells                        50,737        47,282
utilization                         55.08%        54.18%
wire length                         398,962 um    379,561 um
vias                                527,587       495,731
clock latency, skew (sign-off)      183, 21 ps    210, 20 ps
port skew                           11.6 ps       11.3 ps
hold buffers                        2,391         120
SLVT cells                          20.3%         7.3%
==================================  ============  ============

Where the power goes in release 2.0
-----------------------------------

``make power-table`` on that run, beside the same classes of 1.2:

====================================  ========  ========  =======
class                                 1.2 mW    2.0 mW    change
====================================  ========  ========  =======
registers (with their clock pins)        6.349     5.685   -0.664
combinational logic                      6.160     5.876   -0.284
SRAM, Liberty                            3.884     1.447   -2.437
clock tree (buffers, ICG)                2.414     2.758   +0.344
timing repair buffers and logic          1.616     1.384   -0.232
hold repair                              0.138     0.003   -0.135
SRAM input delay, port buffers           0.111     0.104   -0.007
spares                                   0.001     0.091   +0.090
SRAM, sign-off addition                 10.800    10.800    0
total                                   31.476    28.151   -3.325
====================================  ========  ========  =======

The four factor SRAMs fell from 3.247 to 0.802 mW, the packet decoder from
0.910 to 0.594 mW and the input stream from 0.399 to 0.153 mW. The clock
tree rose by 0.344 mW, since the inferred gates and the spare flops take
branches of their own (685 clock cells against 421), and the 72 spare flops
draw 0.09 mW on their clock pins. Leakage fell from 1.344 to 1.290 mW, the
SLVT cells' share of it from 0.127 to 0.070 mW. Of the 47,282 placed cells,
120 are hold buffers (63 on scan paths), 659 SRAM-input delay cells, 685
clock cells (the gates included), 480 port buffers and delay cells, 2,136
timing repair buffers, 923 cells of rebuilt logic and 720 spares.

Release run
-----------

``make signoff`` in a clean checkout of commit 367a3a3 with an empty build
folder took 30 min 5 s on 15 cores. It synthesized the block, ran the flow
to GDS, made the hand-off and ran sign-off and the own checks::

    scan order: 16 chains of 478 to 478 registers on 413 clock leaves, leaf changes 4781 before and 411 after, ...
    clock tree: 145 input port buffers now HB4xp67_ASAP7_75t_L
    vt swap: 9800 cells now LVT, 113 taken back with their batch, counts after L 43746 SL 3444
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... power_mw=28.151 period_ns=1 setup_slack_ns=0.023353 hold_slack_ns=0.005357 ...
    SIGNOFF PASS taveta_irc: 31 passed; not applicable: frozen, antenna, levels
    checks: 5 passed, 0 failed

Its final DEF equals that of the whole run at commit 4d66ef6 byte for byte,
and every sign-off figure is the same. The committed views, made from that
earlier build, equal the views it built, and the LEF and pin table equal
those of release 1.2. This time the checks' make found every stage up to
date.

Not checked
-----------

``make handoff-check`` on the build of the whole run first failed one of its
seven steps. The SS timing model gave every input 6.2 to 6.3 ps more hold
slack, and every output up to 7.9 ps less, than the routed block at SS, over
the project's bound of 5 ps. The views stage had named, as the block's
budget register, the register nearest the mean clock arrival after it read
the SPEF again, ``u_stream_out.head_q[51]`` at 180.6 ps early, while the SDC
it had read before counted the budgets from ``u_factorize.y_column[0][0]``
at 174.3 ps. The stage now takes the register as the SDC read it (commit
0a8af06). On the same build the views came out byte for byte as committed,
and the read-back passed 7 of 7::

    readback liberty ss: pass, the Liberty's port slacks lie -5.7 to 0.1 ps from the routed block's
    readback liberty ff: pass, the Liberty's port slacks lie -14.4 to 0.1 ps from the routed block's
    handoff read-back: 7 passed, 0 failed

The release run at 367a3a3 used the earlier views stage, which makes the
same views, and ``make signoff`` does not run the read-back.

Sign-off's DRC ran its deck on 55 of the die's 273 windows. The read
elision rests on the SRAM holding its read data while its clock is gated,
which the abstract SRAM does not model; the bench and the back-end unit
bench exercise it with models that hold. The power is the sign-off's
estimate, without glitches, with the SRAM's typical Liberty and the 1.2 mW
that sign-off adds to each SRAM.
