Power and IR drop in the busiest window
=======================================

The sign-off measures power and static IR drop over the data symbols of the
workload run (``data_start_ns`` to ``data_end_ns``), where the covariance
side is idle. A refresh can also run beside full data traffic: the last
group of a DMRS symbol is factored while the first vectors of the next data
symbol flow ("Taveta-IRC specification", section Refresh). This record finds
that window in the testbench's runs and judges power and IR drop over it at
both levels, on the release 3.0 layouts (the final DEFs of the release run,
one-lane sha256 829cedfa..., two-lane 13986981...).

Window
------

The window was found on the RTL of release 3.0 (commit e1903f5) with the
unchanged testbench under a monitor module kept outside the repository,
built by the simulator in its Verilator mode. For every clock edge it logs
the input and output handshakes, the lane loads, the busy outputs of
``cov_accum`` and ``factorize`` and the chip enables of both SRAM groups,
and a value change dump of the block gives the bit changes of every RTL
signal for each nanosecond. Every run passed and printed the figures of the
sign-off run. In the workload run the DMRS symbol's last residual enters at
15,286 ns and the first vector at 15,290 ns:

==============  ==============  =============  ===================================================
ns, one lane    ns, two lanes   unit           activity
==============  ==============  =============  ===================================================
15262 to 15305  15262 to 15305  ``factorize``  group 135, beside the first three inputs of vectors
from 15304      from 15304      lanes          one vector every 4 cycles in every lane
15306 to 15325  15306 to 15325  ``cov_accum``  estimate of group 136 read and written
15326 to 15369  15326 to 15370  ``factorize``  group 136, factor written at 15368 (15369)
==============  ==============  =============  ===================================================

The busy window is 15,306 to 15,372 ns. It starts when ``cov_accum``
accepts the run end of group 136 and lasts 66 cycles, the bound of one
refresh, so it holds the whole refresh at both lane counts while every lane
takes a vector every 4 cycles. A search of all 12 runs for the 64-ns window
with the most bit changes, with ``factorize`` busy for at least 40 cycles
and the lanes at full rate, found this refresh at both levels. Other runs
have such windows too (``extremes`` and ``race``, where one-residual runs
stand between bursts of vectors, and ``config`` at one lane), with at most
1.09 times the data window's bit changes at one lane and 1.00 at two,
against 1.16 and 1.07 here.

============================  =============  =============  =============  =============
per ns                        data, 1 lane   busy, 1 lane   data, 2 lanes  busy, 2 lanes
============================  =============  =============  =============  =============
RTL bit changes, whole block  2,956          3,418          6,009          6,410
of these in ``factorize``     36             305            38             305
of these in ``cov_accum``     8.1            181            10.3           181
SRAM accesses (9 SRAMs)       0.103          0.470          0.205          0.591
lane loads                    0.249          0.242          0.498          0.485
============================  =============  =============  =============  =============

Release 3.1's RTL at commit 7938c8b, with its cases, gives the same log
edge for edge in the workload run at both levels, so the window holds for
release 3.1.

Procedure
---------

A [vars] entry is substituted as text, and the power check takes a string
window only as the name of a figure that the run prints. With
``from_ns = "$power_from_ns"`` and ``-D power_from_ns=15306`` it stopped
with ``power.from_ns must be a time within the run's 26298 ns, or the name
of a FIGURE that the run prints``. Each window therefore stands in a file
that the configuration includes, ``signoff/power_window_data.toml`` by
default and ``signoff/power_window_busy.toml`` with ``-D power_window=busy``
(commit f8e50cc). The runs below used a checkout of
dd5f32a, whose cases are release 3.0's, with the sign-off files of f8e50cc,
and ``build`` and ``build_2l`` linked to the release 3.0 build folders.
Each run had an output folder of its own and ran alone:

::

   signoff run signoff/taveta_irc.toml --only power,ir -j 4 --out OUT/data_1l
   signoff run signoff/taveta_irc.toml --only power,ir -j 4 -D power_window=busy --out OUT/busy_1l
   signoff run signoff/taveta_irc_2l.toml --only power,ir -j 4 --out OUT/data_2l
   signoff run signoff/taveta_irc_2l.toml --only power,ir -j 4 -D power_window=busy --out OUT/busy_2l

Each took 15 to 23 minutes. The one-lane busy run reported::

   note: activity is counted from 15306 to 15372 ns of the run's 26298
   PASS  ir           2 of 2 items passed, 979 s

Results
-------

Power is at TT with 1.2 mW added for each SRAM. The drop is the larger of
VDD and VSS, and the place is where it is worst.

=====================  ==========  ==========  ==============================================
run                    power (mW)  IR drop     worst place
=====================  ==========  ==========  ==============================================
one lane, data         28.151      2.30%       VSS 16.1 mV at a lane clock buffer (96.6, 21.3)
one lane, busy         32.591      2.31%       VDD 16.1 mV in the lane (84.4, 21.1)
two lanes, data        41.929      2.37%       VSS 16.6 mV at a lane 0 clock buffer (116.1, 22.4)
two lanes, busy        46.144      2.32%       VSS 16.2 mV at a lane 1 clock buffer (127.0, 45.1)
=====================  ==========  ==========  ==============================================

The default window gives the recorded figures of both levels exactly. The
busy window adds 4.44 mW at one lane and 4.21 mW at two. Of the dynamic
power, by instance name:

===================  =============  =============  =============  =============
mW                   data, 1 lane   busy, 1 lane   data, 2 lanes  busy, 2 lanes
===================  =============  =============  =============  =============
lanes                9.204          9.189          19.014         18.810
``factorize``        0.023          2.081          0.041          2.162
``cov_accum``        0.398          1.202          0.408          1.220
SRAMs, Liberty part  0.287          1.095          0.572          1.433
clock tree           2.639          3.090          3.834          4.308
rest                 3.510          3.856          5.912          6.076
===================  =============  =============  =============  =============

The added current lies in ``factorize``, ``cov_accum`` and the SRAMs, north
of the lane strips. Their worst VDD drop grows from 3.5 to 5.8 mV in
``factorize`` at one lane and from 10.1 to 10.9 mV at two, while the lanes
draw the same current as before, so the worst place stays in the lanes.
At two lanes the drop even falls, because lane 0 and ``stream_out`` switch
less in the window than over the whole data window (9.40 against 9.64 mW
and 0.92 against 1.03 mW). Both levels stay within the specification's 3%
a rail.

Release 3.1 layouts
-------------------

The same commands ran on the ECO layouts of release 3.1 in the working
build at commit e9a8113 (``signoff run signoff/taveta_irc.toml --only
power,ir -j 4 -D power_window=busy`` and the same with
``signoff/taveta_irc_2l.toml``, 21 and 32 minutes), whose final DEFs are
those of the first release run of 3.1 at commit 57ea1a6. The window is the same, since release 3.1's
RTL gives the workload run the same cycle log.

==================  ==============  ==============
level               busy, power     busy, IR drop
==================  ==============  ==============
one lane            32.73 mW        2.32%
two lanes           46.33 mW        2.30%
==================  ==============  ==============

The derivative's layout then changed: the ECO's route stage took 700
cells back to LVT (commit 374f1b5), so the derivative's command ran again
on the working build at commit 2f5e20e, whose final DEF the release run of
3.1 made again byte for byte (``--out`` of its own, 25 minutes beside the
release run): 46.31 mW, and a drop of 2.28% on VDD (15.9 mV) and 2.30% on
VSS (16.1 mV). The one-lane layout did not change, and the release run
made its final DEF again byte for byte too.

==================  ==============  ==============
level               busy, power     busy, IR drop
==================  ==============  ==============
one lane            32.73 mW        2.32%
two lanes, 2f5e20e  46.31 mW        2.30%
==================  ==============  ==============

Both stay within the specification's 3% a rail; the data window's figures
of release 3.1 are those of its release run.

Release 4.0 layouts
-------------------

Release 4.0 changes the cycles of the workload run. A bind of a small
monitor into the block, built with Verilator beside the locked testbench
and kept outside the repository, logged the accumulator's run ends and the
clears of the pending bits in run ``workload`` at both levels. The run
printed the figures of the sign-off runs (``data_start_ns`` 15,302 and
15,298) and passed. ``cov_accum`` takes the run end of group 136 at the
edge of 15,305 ns and its pending bit clears at 15,369 ns at both levels,
so the window of 15,306 to 15,372 ns still holds the whole refresh while the
lanes take the first data vectors. The commands above ran on the working
build of commit 3e3cb14's RTL, whose layouts the release run of 4.0 builds
(``--out`` of their own):

==================  ==============  ==============  ==============  ==============
level               data, power     data, IR drop   busy, power     busy, IR drop
==================  ==============  ==============  ==============  ==============
one lane            28.27 mW        2.35%           32.24 mW        2.31%
two lanes           42.77 mW        2.38%           46.75 mW        2.35%
==================  ==============  ==============  ==============  ==============

The data window's figures are those of the whole sign-off runs of the same
layouts. Both levels stay within the specification's 3% a rail.

Not checked
-----------

The busy window's power lies above the power goals (28.3 and 44.6 mW),
which hold for the data symbols, so ``-D power_window=busy`` serves only
with ``--only power,ir``. Goals, record and the other checks were not run.
The drop is static, with ideal supplies and an SRAM model of one corner, so
it is an estimate. The monitor and the window search are not part of the
project, so the search is repeated by hand.
