Latency conditions and output pauses
====================================

Release 4.0's RTL and layout, judged with the testbench of commit c4e198b,
whose latency conditions narrow the chain of exempt vectors, and the output
buffer's loss under random ready pauses over more patterns than its bench
draws. The runs below were made on 15 cores; nothing in ``rtl/``, ``flow/``
or the layout changed.

Testbench conditions
--------------------

The testbench of release 4.0 left a vector out of ``latency_cycles`` when it
entered under rule 4, rule 5 or rule 2, or while any vector so left out had
not yet left. A vector left out only under the last clause started a chain
of its own, so one rule wait exempted every later vector of a dense stream
until the input paused long enough for all of them to leave. The testbench
of commit c4e198b marks a vector as held (``flight_held``) only when it
enters under rule 4, rule 5 or rule 2, and ``held_in_flight`` counts held
vectors alone: a vector is exempt when it is held or enters while a held
vector has not left. "Taveta-IRC interface", section Latency and
throughput, states the same conditions.

Whole sign-off runs of the working build with that testbench, one at a
time, ``signoff run signoff/LEVEL.toml --record``:

====================  ==================  ==================
figure                one lane            two lanes
====================  ==================  ==================
result                SIGNOFF PASS, 30    SIGNOFF PASS, 30
                      passed              passed
power at TT           28.269 mW           42.772 mW
setup at SS           +22.1 ps            +22.9 ps
hold                  +5.7 ps             +5.6 ps
refresh_cycles        70                  74
residual_cycles       15,277              15,273
latency_cycles        22                  20
time                  21 min 49 s         30 min 0 s
====================  ==================  ==================

Every figure that ``--record`` wrote equals the record of commit cb3ab4c,
so ``runs/signoff.csv`` did not change. The mutant survivors are those of
release 4.0 (1, 3 and 104 at one lane; 1, 2, 21, 105 and 108 at two).

``latency_cycles`` by run (``FIGURE latency_cycles`` in each run's log; a
dash where the run prints none, because every vector waited on an ordering
rule or saw ``m_axis_tready`` low before it left). The column of the
earlier testbench is from the release run of 4.0 at one lane, as the
specification gave it:

=================  ==================  =========  =========
run                one lane, earlier   one lane   two lanes
                   testbench
=================  ==================  =========  =========
``workload``       22                  22         20
``groupchange``    22                  22         21
``reset``          22                  22         22
``config``         --                  22         21
``extremes``       --                  22         --
``race``           --                  22         21
``dmrs3``          20                  20         18
``faults``         20                  20         18
``refresh``        18                  18         18
``framing``        --                  --         --
``stalls`` (two)   --                  --         --
=================  ==================  =========  =========

The largest latency at two lanes is 22 cycles, in ``reset``, where the
release run of 4.0 gave 21 over the runs; the derived bound at two lanes
is 23 with rule 1's hold ("Taveta-IRC specification", section Latency at
two lanes).

On release 3.1's RTL the same testbench fails, at both levels, the runs
``workload`` and ``dmrs3`` with 28 cycles (``signoff run --only bench`` in a
worktree of commit 2f5e20e with the testbench of c4e198b copied in)::

    FAIL  bench        13 of 15 items passed, 42 s
            fail run/test=workload,seed=1: BENCH FAIL workload: a vector took 28 cycles under the latency conditions, over the specification's 24
            fail run/test=dmrs3,seed=10: BENCH FAIL dmrs3: a vector took 28 cycles under the latency conditions, over the specification's 24

Sign-off in a clean checkout
----------------------------

``make signoff THREADS=8`` in a clean checkout of commit 33a8263, with
``build`` and ``build_2l`` linked to empty folders, both levels one after
the other, 78 min 1 s in all (31 min 14 s and 46 min 47 s)::

   SIGNOFF PASS taveta_irc: 31 passed; not applicable: frozen, antenna, levels
   checks: 5 passed, 0 failed
   SIGNOFF PASS taveta_irc_2l: 31 passed; not applicable: frozen, antenna, levels
   PENDING layout utilization: 54.41% of the core (from 52.33% to 54.33%) (open item utilization-growth-taveta_irc_2l in signoff/pending)
   PENDING placed utilization: 54.41% in the layout checked (at most 2.0 points over the start) (open item utilization-growth-taveta_irc_2l in signoff/pending)
   checks: 5 passed, 0 failed

Both final DEFs are byte for byte those of the release run of 4.0 and of
the working build (sha256 7680cc3b... and 5c78d9c5...). ``record`` passed
24 of 24 items and ``rebuilt`` 7 of 7 at both levels, and ``latency_cycles``
by run equals the table above at both levels.

A run of ``.ci/run`` with an empty HOME in a clean clone of commit ab05244,
beside that sign-off, passed 14 steps in 11 min 11 s.

Unit bench ``back_mixed_tb``
----------------------------

The mixed unit bench had the same transitive chain. Commit 33a8263 gives
it the testbench's held vectors (``tests/unit/run_back.sh mixed``):

=====  ======================  ======================  ==============
lanes  vectors inside, before  vectors inside, after   largest inside
=====  ======================  ======================  ==============
1      1,657 of 7,702          2,766 of 7,702          22
2      1,644                   2,473                   21
3      1,644                   2,271                   20
=====  ======================  ======================  ==============

The largest latency inside the conditions is the same before and after. On
release 3.1's RTL (commit 2f5e20e's ``rtl/`` with the new bench) it fails at
one, two and three lanes: 54 or 55 cycles inside the conditions in its
random mix and 147 behind runs of unused groups.

Output pauses at two lanes
--------------------------

``back_pause_tb`` draws 64 seeded patterns with ``m_axis_tready`` low on
20% of cycles at random. The largest loss among them is 10 cycles against
the lanes' 8,798 for 4,400 vectors (seed 59, 8,808 cycles, 0.4994 vectors
a cycle). A copy of the bench with its ``Seeds`` set to 900, run by
``tests/unit/run_back.sh pause`` on the RTL of commit c4e198b in a scratch
folder (the copy is not committed), gave::

    back_pause_tb 2 lanes: random 20% low over 900 seeds, 646 lose cycles against ready high and 602 against 8798, largest loss 18 cycles against ready high and 16 against 8798 (seed 367, 8814 cycles, 0.4991 vectors a cycle)

Of the 900 seeds, 602 lose cycles against 8,798: 1 to 3 cycles on 328
patterns, 4 to 8 on 252, 10 on 17, 13 on 4 and 16 on one (seed 367). The
first 64 seeds are the bench's, and 48 of them lose cycles, as in the
bench. Every pattern passed its checks of order and credits.
The requirements set no rate under output pauses, and the promise for
pauses of up to 4 cycles holds.

Not checked
-----------

The testbench prints no count of the vectors that each run takes for
``latency_cycles``. Patterns beyond seed 900 were not run, so 16 cycles is
the largest loss seen, not a bound.
