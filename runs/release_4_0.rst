Release 4.0
===========

Release 4.0 lets a vector pass residuals and run ends that wait for
``cov_accum`` ("Taveta-IRC specification", section Release 4.0), and places
and routes both levels again from ``rtl/``. The runs below were made in the
working tree on 15 cores at 8 threads; the release run closes the record.

Latency behind residuals
------------------------

The locked testbench now exempts from the 24-cycle bound only a vector that
waits on ordering rule 2, 4 or 5. On the RTL of release 3.1 it failed runs
``workload`` and ``dmrs3`` at one lane::

    FAIL  bench        13 of 15 items passed, 42 s
            fail run/test=workload,seed=1: ... a vector took 28 cycles under the latency conditions, over the specification's 24
            fail run/test=dmrs3,seed=10: ... a vector took 28 cycles under the latency conditions, over the specification's 24

A vector waited in ``stream_in`` behind a residual that ``packet_decode``
held until the accumulator's command register was free, once every 4
cycles, and behind a run end that needed the same register and then held
the accumulator for 16 cycles. The new unit bench ``back_latency_tb`` gives
the cases, the same at one, two and three lanes:

==========================================  ===========  ===========
case, latency of the vector of group 10     release 3.1  release 4.0
==========================================  ===========  ===========
24 residuals of group 50 with a run end     28           18
24 of group 60, then 1 of group 61          44           18
24 of group 60, then 2 / 3 / 4 of 61        44 / 40 /    18
                                            28
one residual in 2 / 3 / 4 to 7 / 8 groups   38 / 57 /    18
                                            72 / 93
==========================================  ===========  ===========

The fix moves residuals and run ends into a covariance command queue in
``packet_decode`` and admits a beat at the input only while the queue has
room for it. ``back_mixed_tb`` follows the new conditions at the ports and
has a phase of residual runs of groups that no vector uses, with idle
windows past the refresh bound so that rule 2 never applies. On release
3.1's RTL that phase fails at 147 cycles (a vector behind single-residual
runs that fill the refresh queue), and its random mix at 54 and 55.

Sizing the queue
----------------

The first queue kept two residuals' data and 8 commands at every lane count
(commit 9e0dc7b). The flow's layout of it at one lane met timing, and a
whole sign-off run passed every check but ``record`` (refresh 74 cycles
against the recorded 82, and 2.5% more timed endpoints). The project's
layout report failed it on the floorplan's utilization::

    FAIL floorplan utilization: 52.61% of the core (target 52.0% +-0.5) in build/layout/3_spares.def

The queue had added 81 um2 to ``packet_decode`` (358 against 277 um2 in
synthesis) on the outline frozen at 3.0. The run ends need no data and the
residuals no group, so the run ends' groups and flags took a queue of their
own, which saved 13 um2. One residual's data is enough at one lane, where a
vector comes every 4 cycles and the accumulator's rate of one residual every
4 cycles holds with it, at the cost of the input closing for a cycle after
every beat. That saved 52 um2 more, and the floorplan came to 52.32%
(commit 68a9d19). The derivative keeps two residuals' data.

A review of the changed documents then showed that the command slots that
the input counted never bound: every two run ends in the queue have a
residual of a run between them, so the queue holds at most one run end more
than residuals, 5 commands at two residuals, while the input closed at 6
claimed. A mutant on that sum had survived the testbench. The input now
counts residual data alone (commit 3e3cb14), with the same behaviour in
every unit bench.

Layouts
-------

The flow's own layout of release 3.1's RTL was run first at both levels, to
see whether a new layout, and not an ECO, could close: 5 min at one lane
and 9 min at two to the routed layout, +20.1 and +20.0 ps of setup at SS in
the flow's extraction after the Vt swap. The derivative's first layout of
the queue placed its pins by the floorplan's rule, which moved them (598
lines of its LEF differed from release 3.0's). It now reads them from its
released abstract like the one-lane block, and both LEFs and pin tables are
those of release 3.0 byte for byte.

===============================================  ============  ============  ============
layout of ``rtl/`` (flow and own layout report)  one lane,     one lane,     two lanes,
                                                 9e0dc7b       3e3cb14       3e3cb14
===============================================  ============  ============  ============
floorplan utilization                            52.61%        52.27%        52.33%
routed utilization                               54.50%        54.15%        54.41%
points over the floorplan                        1.89          1.88          2.08
SLVT share                                       7.7%          7.7%          8.2%
hold buffers                                     183           107           173
clock skew at the flops                          28.9 ps       22.1 ps       24.8 ps
setup at SS after the Vt swap, flow              +20.1 ps      +20.0 ps      +20.0 ps
===============================================  ============  ============  ============

The derivative's routed utilization lies 2.08 points over its floorplan's,
against the 2.0 that the project allows; its layouts of the first two
queues gave 2.01 and 2.03. Release 3.0's layout of the same outline used
1.95 points. It stands in ``signoff/pending`` as
``utilization-growth-taveta_irc_2l``, and the layout report and final
target check now name that item by level, so that the one-lane layout,
which passes, is judged on its own.

Sign-off runs
-------------

Whole sign-off runs of the working build, one at a time (``signoff run``
with ``--record`` for the last two, which wrote the record of commit
cb3ab4c):

====================  ============  ============  ============  ============
figure                one lane,     one lane,     one lane,     two lanes,
                      9e0dc7b       68a9d19       3e3cb14       3e3cb14
====================  ============  ============  ============  ============
result                30 passed,    PASS, 30      PASS, 30      PASS, 30
                      ``record``
                      failed
power at TT           28.225 mW     28.129 mW     28.269 mW     42.772 mW
setup at SS           +24.5 ps      +23.8 ps      +22.1 ps      +22.9 ps
hold                  +5.8 ps       +5.6 ps       +5.7 ps       +5.6 ps
synthesized cells     42,896        42,651        42,754        61,856
refresh_cycles        74            70            70            74
residual_cycles       15,273        15,277        15,277        15,273
latency_cycles        22            22            22            20
time                  26 min, own   22 min        28 min        30 min
                      checks too
====================  ============  ============  ============  ============

The worst setup path at SS is a lane multiplier at both levels
(``op_a_q`` to ``prod_q``); the pivot comparator into ``d_value`` of
release 3.1 is no longer the worst. The workload power of one lane lies
0.03 mW under its goal of 28.3 mW. The mutant survivors are those that the
specification argues (section Mutant survivors): at one lane 1, 3 and 104
of 30 and 20 drawn, with the first queue a fourth on the command sum that
commit 3e3cb14 removed, and at two lanes 1, 2, 21, 105 and 108.

Release run
-----------

``make signoff THREADS=8`` in a clean checkout of commit cb3ab4c, with
``build`` and ``build_2l`` linked to empty folders, both levels one after
the other, 77 min 21 s in all (33 min 0 s and 44 min 20 s)::

   SIGNOFF PASS taveta_irc: 31 passed; not applicable: frozen, antenna, levels
   checks: 5 passed, 0 failed
   SIGNOFF PASS taveta_irc_2l: 31 passed; not applicable: frozen, antenna, levels
   PENDING layout utilization: 54.41% of the core (from 52.33% to 54.33%) (open item utilization-growth-taveta_irc_2l in signoff/pending)
   checks: 5 passed, 0 failed

Both final DEFs are byte for byte those of the working build (sha256
7680cc3b... and 5c78d9c5...), and every figure equals that of the sign-off
runs above: 28.269 and 42.772 mW, setup +22.1 and +22.9 ps at SS, hold +5.7
and +5.6 ps, refresh 70 and 74 cycles, latency 22 and 20 cycles. ``record``
passed at both levels against the figures of commit cb3ab4c, and
``rebuilt`` 7 of 7 at both.

A run of ``.ci/run`` with an empty HOME in a clean clone of commit cb3ab4c,
beside the release run, passed 14 steps in 13 min 40 s.

Not checked
-----------

The derivative's routed utilization stays 0.08 points over the project's
limit. The two-lane case of design review row DR52 (23 cycles) is not in a
bench, and row DR53 (output pauses beyond the refresh bound) is open.
Releases 2.0, 3.0 and 3.1 were not built again from their commits. Why the
residual time grew by 12 cycles at one lane and 8 at two was not traced.
