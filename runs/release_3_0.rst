Release 3.0: the two-lane derivative
====================================

Release 3.0 adds ``taveta_irc_2l``, the RTL of release 2.0 at ``LANES`` = 2
with its own outline, floorplan, closure and hand-off, beside the one-lane
block of release 2.0 ("Taveta-IRC specification", section Release 3.0). The
derivative builds in ``build_2l/`` with ``flow/taveta_irc_2l/settings.tcl``
and is judged by ``signoff/taveta_irc_2l.toml``. Every run below used 8
threads and names the commit or change it built. The flow's slacks are its
own timing of the extracted layout, the sign-off's those of the whole
sign-off run.

Outline
-------

The first synthesis (working tree at e360a7c with the derivative's top)
gave 61,211 cells and 11,105 registers. The floorplan's row search at
1.6:1 chose 512 rows over 4,144 sites, a die of 228.096 x 142.560 um, at
52.21% with the tap cells. The target check then failed:

::

   FAIL starting utilization: 52.51% of the core after the scan swap (target 52.0% +-0.5)

The search counts cells, SRAMs and taps but not the 800 spare cells that
the next stage places. The die grows in steps of 2.16 um at 1.6:1, because
the core's top edge must lie on the 2.16 um grid of the SRAM pins, so the
outline was fixed one step larger, 513 rows over 4,208 sites (231.552 x
144.720 um, 33,510.2 um2). The same stage then gave 51.65% with the spares.

On that outline the spare grid of 8 by 5 kept every row point within 19.84
um of its grid point, but within 20.00 um of the placed clusters' centres,
and the spare stage stopped at its own limit:

::

   spares: FAIL worst distance 20.00 um is over 20.0 um

The grid is now chosen with 0.5 um in hand for the derivative (the
one-lane grid is unchanged), which gives 9 by 5, 45 clusters and 900 cells,
and 18.86 um at sign-off.

Utilization after routing
-------------------------

The first routed layout (flow of c9c75e6 with the placer's own buffering,
as in release 2.0) met the flow's timing after the Vt swap (+20.0 ps setup
at SS, +6.4 ps hold at FF) and every own check but one:

::

   FAIL layout utilization: 53.95% of the core (from 51.65% to 53.65%)

The growth by cell purpose, from the DEF of each stage against the
floorplan's (um2 of 31,474 in the core):

================================  =========  ==========================
stage                             growth     of which
================================  =========  ==========================
global and detailed placement     +328.7     323 of the placer's buffers
clock tree and its repair         +318.6     164 clock buffers, 67 SRAM
                                             input delay cells
global route and its repair       +75.7      210 of remapped logic
routed repair, Vt swap, finish    +0.8
total                             +723.8     2.30 points
================================  =========  ==========================

Timing-driven global placement buffers and sizes the netlist twice as it
spreads it, and keeps what it added. With two lanes the factor word runs
from the fetch box down into both strips, and the placer's buffering was
half again as large as at one lane (223 um2 with the port buffers). The
derivative's settings now set ``place_keep_resize`` to 0, so that the placer
weights nets by timing but leaves the netlist alone
(``global_placement -keep_resize_below_overflow 0``), and the repair after
the tree buffers what the routed design needs. The tree's repair then added
1,392 ``load*`` buffers (162 um2) for fanout and slew, and the layout grew
by 619 um2 in all, 105 um2 less:

================================  ===================  ===================
figure                            placer's buffering   none (c9c75e6 +
                                  (c9c75e6)            setting)
================================  ===================  ===================
routed utilization                53.95% (+2.30)       53.62% (+1.97)
setup at SS, flow after Vt swap   +20.0 ps             +20.0 ps
hold at FF, flow                  +6.4 ps              +6.1 ps
hold buffers                      212                  138
SLVT share                        8.3%                 8.8%
clock skew, insertion at SS       26.0 ps, 223.8 ps    28.9 ps, 217.7 ps
================================  ===================  ===================

The whole sign-off run on the second layout passed 29 checks, among them
every goal, and failed only ``rebuilt`` and ``record``, which had no
committed views and no recorded row yet: setup +25.3 ps at SS, hold +5.2
ps at FF, 41.87 mW, IR drop 2.36%, no DRC violation, mutants 27 of 30 and
18 of 20.

The covariance accumulator
--------------------------

In release 2.0, 9.5% of ``u_cov_accum``'s cells lay east of the covariance
SRAMs and the unit's median height was 51 um, in the middle band. They are
its bookkeeping (valid and fresh bits of the 137 groups, the refresh queue,
the run end's group), whose links to the decoder and ``factorize`` are
narrow ("Taveta-IRC specification", section Floorplan at two lanes). In the
derivative's final layout (commit 7ac8145) the datapath lies under the
covariance SRAMs, with the unit's median height at 76 um against 51 um in
release 2.0, and the bookkeeping, 1,336 cells with 333 registers (the valid
and fresh bits, the refresh queue, the groups of writes and run ends),
stands east of them beside the fetch box and ``factorize``, 17.8% of the
unit. On the layout of run 32 the whole unit had stayed within the SRAMs'
span. A region holding the whole unit in a band under the SRAMs was tried
at global route:

=====================  ========================  ==========================
region density         growth at global route    setup at SS after repair
=====================  ========================  ==========================
none                   +619.1 um2                +22.1 ps
0.5                    +680.5 um2                +22.5 ps
0.65                   +739.7 um2                +24.6 ps
=====================  ========================  ==========================

Both regions cost 0.2 to 0.4 points of routed utilization, which the limit
of 2 points could not spare, and shortened no wide connection, so the unit
is left to global placement.

The output buffer
-----------------

The review of the two-lane section (design review row DR41) showed that 9
credits leave the two lanes one cycle of slack in their 17-cycle credit
loop, so that short pauses of the detector cost dispatch slots for good.
The unit bench ``back_pause_tb`` measured it at two lanes, 4,400 vectors a
pattern (vectors a cycle, against 0.5 or the detector's share of ready
cycles if lower):

=========================  ======  ======  ======
ready pattern              9 rows  10      11
=========================  ======  ======  ======
always high                0.5001  0.5001  0.5001
low 3 after every 5th      0.4652  0.5001  0.5001
low 4 after every 5th      0.4349  0.4653  0.5002
10% low at random          0.4747  0.5001  0.5001
20% low at random          0.4610  0.4974  0.5001
=========================  ======  ======  ======

Commit 8c248dc gives each lane beyond the first two rows more (11 at two
lanes); the one-lane netlist is unchanged byte for byte. The derivative
grew to 61,733 cells and 11,445 registers, its starting utilization to
52.10%, and its routed layout to 54.05% (+1.95 points): 124 hold buffers,
8.8% SLVT, skew 27.0 ps and insertion 220.2 ps, +20.0 ps setup at SS and
+6.2 ps hold at FF in the flow. The bench, coverage and mutants at two
lanes passed again (27 of 30, 18 of 20, the same survivors).

On that layout the hand-off's chain tracer stopped in chain 6, where repair
had put a ``CKINVDCx20`` on the scan path after register 627, while the
scan shift simulation passed all 16 chains:

::

   Error: handoff_scan_chains.tcl, 72 chain 6 breaks after 628 registers: 0 scan loads on gen_lane\[0\].u_lane._01715_

The tracer now follows clock inverters as inverters (commit 13b3407), and
``make handoff-check`` passes 7 of 7.

The detector's ready
--------------------

``make ready-report LEVEL=taveta_irc_2l`` times every setup path from
``m_axis_tready`` at SS on the final layout and its extraction, by the unit
of the endpoint. On the layout of commit 7ac8145:

::

   ready paths: gen_lane[0] no path from m_axis_tready
   ready paths: gen_lane[1] no path from m_axis_tready
   ready paths: u_stream_out 185 endpoints, worst slack 33.2 ps at u_stream_out.wr_q[2]$_SDFFE_PP0P_/D

The ready reaches neither lane, whose back pressure is the registered
credit loop, and its worst path ends in the buffer's write pointer. With 9
rows the same report gave 183 endpoints and +22.7 ps.

Rebuilds after sign-off
-----------------------

In the whole run of release 2.0 at 4d66ef6 the checks' make synthesized
again and redid the layout. The synthesis stamp held the thread count, and
a make at 4 threads in the same build folder (the pictures) had rewritten
it; synthesis itself writes the same netlists at 2, 4 and 8 threads. The
stamp now leaves the thread count out, and the floorplan follows the
netlist through the layout stamp's hash rather than its date (commit
2071e27). After the RTL change of 8c248dc the one-lane synthesis ran again,
wrote the same netlist, and no layout stage ran.

Sign-off of the derivative
--------------------------

The whole sign-off run with ``--record`` on the layout of commit 7ac8145
(``signoff run signoff/taveta_irc_2l.toml -j 8 --record``, 35 min 54 s)
ended:

::

   SIGNOFF PASS taveta_irc_2l: 30 passed; not applicable: frozen, antenna, levels, record

================================  ===============  ==========================
figure                            derivative       goal or limit
================================  ===============  ==========================
workload power at TT              41.93 mW         at most 44.6 mW
setup at SS, func                 +23.3 ps         at least +20 ps
hold, every mode and corner       +5.5 ps (FF)     at least +5 ps
setup at SS, shift                +259.3 ps        met
static IR drop                    2.37% (16.6 mV)  3% a rail
clock latency, skew               209.7 ps, 24.7   --
                                  ps
port skew, clock slew             12.4 ps, 25.7    --
                                  ps
routed utilization                54.05%           2 points over 52.10%
DRC, router violations            0, 0             none
rate, latency, refresh            100.02 RE/us,    100, 24, 4,096
                                  22, 82 cycles
coverage, mutants                 99.1% lines,     90%, 26 of 30, 14 of 20
                                  98.5% branches,
                                  27 of 30, 18 of
                                  20
================================  ===============  ==========================

``make power-table LEVEL=taveta_irc_2l`` on that run puts the two lanes at
19.08 mW against 19.34 in the budget of the specification, the stream
units at 2.58 against 3.45 and the factor fetch at 0.21 against 0.40. The
clock tree took 4.00 mW against 3.83 and the timing repair buffers 2.84
against 1.97, where the repair of the tree added the fanout buffers that
the placer no longer keeps. The total is 0.56 mW under the estimate of
42.49 mW and 2.67 mW under the budget.

Release run
-----------

Plain ``make signoff`` in a clean checkout of commit 6196c31, with empty
build folders for both levels, 8 threads, 70 min 28 s on 15 cores. It
built the one-lane block and then the derivative from their RTL to GDS and
their hand-off, ran each level's whole sign-off and the project's own
checks:

::

   SIGNOFF PASS taveta_irc: 31 passed; not applicable: frozen, antenna, levels
   checks: 5 passed, 0 failed
   == level taveta_irc: 1786 s
   SIGNOFF PASS taveta_irc_2l: 31 passed; not applicable: frozen, antenna, levels
   checks: 5 passed, 0 failed
   == level taveta_irc_2l: 2441 s

At both levels the checks' make found the final netlist up to date and ran
no stage again (``make[4]: 'build_2l/layout/final.v' is up to date.``). The
one-lane block's synthesized netlist and final DEF are byte for byte those
of release 2.0's release run (commit 367a3a3), and its figures are 2.0's:
28.15 mW, setup +23.4 ps at SS, hold +5.4 ps at FF, IR drop 2.30%. The
derivative's final DEF is byte for byte that of the run with ``--record``
at 7ac8145, and ``record`` found its figures equal to the recorded row:
41.93 mW, setup +23.3 ps at SS, hold +5.5 ps at FF, IR drop 2.37%, 61,724
synthesized cells, 100.02 RE/us.
