Closure at one lane
===================

The design of the second RTL freeze (commit 2c10d06: one lane, the pivot floor, input admission
and the dispatch fix, 43,405 cells by synthesis) was built from its netlist to GDS in one pass
of the flow with 8 threads (2 min 53 s, ``make gds``), and judged by two whole sign-off runs on
that build. Nothing in the design, the constraints or the flow changed between the runs.

Flow
----

The flow's own figures by stage (placement and global-route parasitics, then the routed
design's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - repair
   * - detailed placement
     - -3.9
     - --
     - --
   * - clock tree, before repair
     - -15.8 (TNS -42.0)
     - -19.0 (hold at SS -30.0)
     - 1,392 hold buffers at 786 endpoints, 22 slew buffers
   * - clock tree
     - +29.8
     - +5.7
     -
   * - global route, before repair
     - -11.4
     - +3.2
     - 999 hold buffers
   * - global route
     - +25.7
     - +7.1
     - overflow 8 tracks on 8 gcell edges after the last repair, cleared by detailed routing
   * - routed (own extraction)
     - +34.5
     - +4.7
     - the routed repair found nothing to mend

The 659 SRAM inputs are driven through one HB4 delay cell each ("SRAM input hold"), so the hold
buffers are 2,391 in all, against about 5,000 at two lanes. The clock tree has 374 buffers.

First whole run
---------------

The first whole ``signoff run`` (build of commit 2c10d06, run while HEAD was 88ab049) passed 29
checks and failed one, ``record``, because ``runs/signoff.csv`` still held the figures of the
two-lane block::

  FAIL  record       11 of 23 items passed, 0 s
        fail bench_re_per_us: 50, recorded as 100.02 (within 2)
        fail synth_cells: 43405, recorded as 62125 (within 1.24e+03)
        fail die_area_um2: 26874, recorded as 32517 (within 650)
        fail power_mw: 31.461, recorded as 47.397 (within 0.948)
  SIGNOFF FAIL taveta_irc (not signed off): 29 passed; failed: record

Every other figure met its limit. The figures moved with the lane count, so the record was
written anew.

Second whole run
----------------

The second run, on the same build at commit 6229221 with ``--record``, gave
``SIGNOFF PASS taveta_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``
in 18 min 45 s, and wrote ``runs/signoff.csv`` (commit 1e1a9c1). Its worst paths::

  setup/func/SS   0.044542 ns  u_factorize.operand_b0[1]$_DFF_P_/QN to u_factorize.product_lo0[42]$_DFF_P_/D
  hold/func/FF    0.005466 ns  scan_in[10] to gen_lane[0].u_lane.first_out_q[1]$_SDFF_PP0_/SI
  setup/shift/SS  3.8003 ns    scan_en to u_cov_accum.group_valid[0]$_SDFFE_PP0P_/SE
  drop/VDD        2.4117 % (at most 3), 16.9 mV
  mutants         93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  rtl             not a full proof: 1194 of 23770 compare points rest on 20000 random cycles

The worst hold is now a scan input's path into a lane register, not an SRAM input. The rtl
check leaves 1,194 lane product registers to random simulation. The project's own equivalence
proof (``make equiv``) proves them.

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes (81132b0)
     - one lane (this run)
   * - cells by synthesis
     - 62,125
     - 43,405
   * - die (um2)
     - 32,517
     - 26,874
   * - setup at SS (ps)
     - +42.8
     - +44.5
   * - hold at FF (ps)
     - +3.0 (factor SRAM 3, wd_in[50])
     - +5.5 (scan_in[10])
   * - static IR drop
     - 2.33%
     - 2.41%
   * - power at TT, workload (mW)
     - 47.4
     - 31.5 (14.7 in the SRAMs)
   * - re_per_us
     - 100.02
     - 50.000
   * - latency (cycles)
     - 22
     - 23 (22 in the workload run)
   * - coverage, lines and branches
     - 99.3%, 98.7%
     - 99.1%, 98.2%
   * - mutants, all and control
     - 93%, 90%
     - 93%, 95%

The three surviving mutants are argued in "Taveta-IRC specification", section Test.

make signoff
------------

``make signoff THREADS=8 ROUTE_THREADS=8`` in a clean checkout of commit 1e1a9c1, with an empty
build folder, rebuilt everything from synthesis to GDS, ran the whole sign-off command and then
the project's own checks, in 20 min 21 s of wall time on 15 cores::

  SIGNOFF PASS taveta_irc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  checks: 5 passed, 0 failed

Plain ``make signoff`` in a clean checkout of commit d1bee23, whose only change to the build is
the default of 8 threads, repeated it in 25 min 31 s with the same verdicts and the same figures.
It is the release run.

The record check passed with all 24 figures within 2% of ``runs/signoff.csv``, and every
figure came out as in the second whole run (setup +44.5 ps, hold +5.5 ps, 31.5 mW, 43,405
cells). The flow repeats exactly at a fixed thread count. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation
     - PASS, 6 items, no control output unknown after reset, 838 cycles
   * - scan shift simulation
     - PASS, 16 chains of 477 to 478 registers shifted through (chains 4 to 15 invert)
   * - layout report
     - SLVT 10,071 of 49,501 cells (20.3%, at most 35%), clock skew 24.6 ps (at most 50),
       insertion 180.0 ps (at most 300), SRAM clock pins 165.4 to 174.9 ps, utilization 54.52%
   * - slice check
     - 2,698 sliced registers, farthest 0.000 um from its slot (at most 2.0 um)
   * - floorplan and scan targets
     - 17 checks, 0 failed
