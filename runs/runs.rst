Runs
====

One row for each run that decided something. WNS and TNS are setup slack at SS in func mode and
hold is the worst hold slack over SS, TT and FF, all in ps. The records beside this table give
the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - die (um2)
     - record
   * - 1
     - 744b8c4
     - first synthesis, 82,620 cells
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
     - First synthesis and the lane count
   * - 2
     - (1)
     - placement with every lane register sliced
     - detailed placement
     - -35
     - -1,825
     - --
     - --
     - --
     - 35,541
     - (2)
   * - 3
     - c733189
     - placement with only the lanes' datapath words sliced
     - detailed placement
     - -26.5
     - -34.4
     - --
     - --
     - --
     - 35,541
     - (2)
   * - 4
     - 37e3b24
     - clock tree to GDS, first route
     - detailed routing
     - +42
     - 0
     - +4
     - 0
     - 0
     - --
     - First routed layout
   * - 5
     - bd4b32e
     - SRAM clocks on the register tree, rst_n buffer kept
     - detailed routing
     - +43
     - 0
     - +3
     - 0
     - 0
     - --
     - "Clock tree: SRAM clocks and hold", "Routed layout: sign-off timing, clocks and electrical"
   * - 6
     - 7dbf139
     - whole sign-off run
     - GDS, sign-off
     - +42.8
     - 0
     - +3.0
     - 0
     - 0
     - 32,517
     - First whole sign-off run
   * - 7
     - 81132b0
     - placement as CI runs it (4 threads)
     - detailed placement
     - -8.3
     - -13.9
     - --
     - --
     - --
     - 32,517
     - this table
   * - 8
     - 81132b0
     - whole sign-off run
     - GDS, sign-off
     - +42.8
     - 0
     - +3.0
     - 0
     - 0
     - 32,517
     - Whole sign-off run at RTL freeze
   * - 9
     - 181ddbd
     - ``make signoff`` with the frozen outline
     - GDS, sign-off, own checks
     - +42.8
     - 0
     - +3.0
     - 0
     - 0
     - 32,517
     - Whole sign-off run at RTL freeze
   * - 10
     - acc5192
     - one lane, flow before the SRAM input delay cells, clock tree to detailed routing
     - detailed routing
     - +30.9
     - 0
     - +6.3
     - 1
     - 0
     - 26,874
     - SRAM input hold
   * - 11
     - 2fe108e
     - one lane (RTL of acc5192), SRAM input delay cells and scan_en timed in shift mode;
       sign-off sdc, constrained, exceptions, slack, clocks and electrical
     - detailed routing, sign-off timing
     - +38.1
     - 0
     - +6.0
     - 6
     - 0
     - 26,874
     - SRAM input hold, Scan enable in shift mode
   * - 12
     - 32054dc
     - the flow of run 11 on the RTL of its commit (43,411 cells)
     - detailed routing
     - +29.7
     - 0
     - +1.5
     - 4
     - 0
     - 26,874
     - SRAM input hold
   * - 13
     - 2c10d06
     - second RTL freeze, netlist to GDS (8 threads), first whole sign-off run
     - GDS, sign-off (record failed)
     - +44.5
     - 0
     - +5.5
     - 8
     - 0
     - 26,874
     - Closure at one lane
   * - 14
     - 6229221
     - the same build, whole sign-off run with --record
     - GDS, sign-off (PASS)
     - +44.5
     - 0
     - +5.5
     - 8
     - 0
     - 26,874
     - Closure at one lane
   * - 15
     - 1e1a9c1
     - ``make signoff`` in a clean checkout, own checks
     - GDS, sign-off (PASS), own checks (PASS)
     - +44.5
     - 0
     - +5.5
     - 8
     - 0
     - 26,874
     - Closure at one lane
   * - 16
     - d1bee23
     - plain ``make signoff`` in a clean checkout (release run)
     - GDS, sign-off (PASS), own checks (PASS)
     - +44.5
     - 0
     - +5.5
     - 8
     - 0
     - 26,874
     - Closure at one lane
   * - 17
     - (3)
     - release 1.1, first whole sign-off run of the ECO
     - GDS, sign-off (FAIL: netlist names, run names)
     - +44.5
     - 0
     - +5.8
     - --
     - 0
     - 26,874
     - Release 1.1 as an ECO
   * - 18
     - 7d08dc0 (3)
     - release 1.1, second whole sign-off run, patch gates renamed
     - GDS, sign-off (all but the record), own checks (PASS)
     - +44.5
     - 0
     - +5.8
     - --
     - 0
     - 26,874
     - Release 1.1 as an ECO
   * - 19
     - a3c6a53
     - release 1.1: plain ``make signoff`` in a clean checkout, empty build folder (release run)
     - 1.0 rebuilt, ECO, GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +44.5
     - 0
     - +5.8
     - --
     - 0
     - 26,874
     - Release 1.1 as an ECO
   * - 20
     - (4)
     - release 1.2, rewired spares routed on the whole layout
     - GDS, frozen (cells_added 3), GDS comparison (12 masks)
     - +34.5 (flow)
     - 0
     - +4.7 (flow)
     - --
     - 0
     - 26,874
     - Release 1.2 as a metal-only ECO
   * - 21
     - (4)
     - release 1.2, other nets held, M4 at most, two rounds
     - GDS, frozen (PASS), GDS comparison (6 masks)
     - +34.5 (flow)
     - 0
     - +4.7 (flow)
     - --
     - 0
     - 26,874
     - Release 1.2 as a metal-only ECO
   * - 22
     - 19e57a0
     - release 1.2, ``make signoff`` on the working tree
     - GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +44.5
     - 0
     - +5.5
     - --
     - 0
     - 26,874
     - Release 1.2 as a metal-only ECO
   * - 23
     - 6c0de11
     - release 1.2: plain ``make signoff`` in a clean checkout, empty build folder (release run)
     - 1.0 and 1.1 rebuilt, ECO, GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +44.5
     - 0
     - +5.5
     - --
     - 0
     - 26,874
     - Release 1.2 as a metal-only ECO
   * - 24
     - 6f6cb22
     - first build of 2.0 (b20): read elision, inferred clock gates, spares after detailed placement, chains by clock leaf, Vt swap; sign-off power check alone
     - GDS, power (28.00 mW)
     - +20.0
     - 0
     - +8.0
     - --
     - --
     - 26,874
     - Release 2.0 (5)
   * - 25
     - f295043
     - SRAM clocks built 25 ps early (b22)
     - GDS, power (28.93 mW)
     - +20.0
     - 0
     - +7.4
     - --
     - --
     - 26,874
     - Release 2.0 (5)
   * - 26
     - 77e484b
     - hold repair without padding, tree repair at 5 ps (b25)
     - GDS
     - +20.0
     - 0
     - +5.2
     - --
     - --
     - 26,874
     - Release 2.0 (5)
   * - 27
     - 21787e0
     - pins from the released abstract; whole sign-off run (b26)
     - GDS, hand-off, sign-off (FAIL: hold goal, +4.5 ps)
     - +23.4
     - 0
     - +4.5
     - --
     - 0
     - 26,874
     - Release 2.0
   * - 28
     - 4d66ef6
     - routed repair keeps 6 ps of hold; whole sign-off run with --record (b27)
     - GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +23.4
     - 0
     - +5.4
     - --
     - 0
     - 26,874
     - Release 2.0
   * - 29
     - 367a3a3
     - release 2.0: plain ``make signoff`` in a clean checkout, empty build folder (release run)
     - synthesis, GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +23.4
     - 0
     - +5.4
     - --
     - 0
     - 26,874
     - Release 2.0
   * - 30
     - e360a7c
     - derivative: first synthesis and floorplan (61,211 cells), row search 512 rows
     - placement (FAIL: starting utilization 52.51%)
     - -14.4
     - --
     - --
     - --
     - --
     - 32,517
     - Release 3.0 (6)
   * - 31
     - c9c75e6
     - derivative: outline of 513 rows, spare grid 9 x 5; placer's own buffering kept
     - GDS, own checks (FAIL: utilization +2.30 points)
     - +20.0
     - 0
     - +6.4
     - --
     - --
     - 33,510
     - Release 3.0 (6)
   * - 32
     - c9c75e6
     - derivative: placer leaves the netlist alone; whole sign-off run
     - GDS, own checks (PASS), sign-off (FAIL: rebuilt, record)
     - +25.3
     - 0
     - +5.2
     - --
     - 0
     - 33,510
     - Release 3.0
   * - 33
     - 2071e27
     - derivative: region for ``u_cov_accum`` at densities 0.5 and 0.65
     - global route (dropped: +0.2 and +0.4 points)
     - +22.5, +24.6
     - 0
     - +5.1
     - --
     - --
     - 33,510
     - Release 3.0 (6)
   * - 34
     - 8c248dc
     - derivative: output buffer of 11 rows
     - GDS, own checks (PASS), hand-off (FAIL: chain tracer)
     - +20.0
     - 0
     - +6.2
     - --
     - --
     - 33,510
     - Release 3.0 (6)
   * - 35
     - 7ac8145
     - derivative: whole sign-off run with --record
     - GDS, hand-off, sign-off (PASS), own checks (PASS)
     - +23.3
     - 0
     - +5.5
     - --
     - 0
     - 33,510
     - Release 3.0
   * - 36
     - 6196c31
     - release 3.0: plain ``make signoff`` in a clean checkout, empty build folders, both levels (release run)
     - synthesis, GDS, hand-off, sign-off (PASS at both levels), own checks (PASS at both)
     - +23.4, +23.3
     - 0
     - +5.4, +5.5
     - --
     - 0
     - 26,874, 33,510
     - Release 3.0
   * - 37
     - e0e35b0
     - release 3.1 RTL at both levels: unit testbenches, proof against release 3.0 by units, sign-off
       function checks (lock, design, bench, coverage, mutants)
     - equivalence (PASS at both levels), sign-off function checks (PASS at both levels)
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 3.1: function checks
   * - 38
     - 239759d to 37180cb
     - release 3.1 ECO trials on the rebuilt 3.0 layouts (cut, taps, cone synthesized alone,
       swaps to SLVT), flow's timing (7)
     - ECO route
     - -155 to +20.0
     - --
     - +6.2
     - --
     - 0
     - 26,874, 33,510
     - Release 3.1 as a functional ECO
   * - 39
     - b60b240
     - one-lane ECO layout: ``make signoff-level`` on the working tree
     - sign-off (31 passed, ``rebuilt`` failed on the changed views), own checks (utilization 2.16
       points over the floorplan failed)
     - +23.4
     - 0
     - +5.4
     - --
     - 0
     - 26,874
     - Release 3.1 as a functional ECO
   * - 40
     - f8fe5c7
     - derivative ECO layout: ``make signoff-level LEVEL=taveta_irc_2l``, stopped
     - sign-off: gate simulation (``extremes``, seed 9) and one scan input's slew failed
     - --
     - --
     - --
     - --
     - --
     - 33,510
     - Release 3.1 as a functional ECO
   * - 41
     - 57ea1a6
     - release 3.1: plain ``make signoff`` in a clean checkout, empty build folders, both levels (first
       release run)
     - sign-off (PASS at both levels, 32 checks each), own checks (one lane PASS with utilization
       pending; two lanes FAIL: SLVT share 10.5%, spare ties)
     - +23.4, +23.3
     - 0
     - +5.4, +5.5
     - --
     - 0
     - 26,874, 33,510
     - Release 3.1 as a functional ECO
   * - 42
     - 2f5e20e
     - release 3.1 after the LVT recovery of the ECO: plain ``make signoff`` in a clean checkout, empty
       build folders, both levels (release run)
     - synthesis, GDS, hand-off, sign-off (PASS at both levels, 32 checks each), own checks (PASS at both, utilization pending)
     - +23.4, +23.3
     - 0
     - +5.4, +5.5
     - --
     - 0
     - 26,874, 33,510
     - Release 3.1 as a functional ECO
   * - 43
     - 6d6271e
     - the flow's own layout of release 3.1's RTL at both levels, to judge a new layout against an ECO
       (8 threads each, side by side)
     - routed, Vt swap (flow's timing)
     - +20.1, +20.0
     - 0
     - +6.1, +6.1
     - --
     - --
     - 26,874, 33,510
     - Release 4.0
   * - 44
     - 9e0dc7b
     - first covariance command queue, one lane: layout and whole sign-off run in the working build
     - sign-off (30 passed, ``record`` failed on refresh 74 against 82 cycles and the timed
       endpoints), own checks (floorplan utilization 52.61% failed)
     - +24.5
     - 0
     - +5.8
     - --
     - 0
     - 26,874
     - Release 4.0
   * - 45
     - 68a9d19
     - trimmed queue (one residual's data at one lane): layout and whole sign-off run with
       ``--record``
     - sign-off PASS (30 checks), own checks PASS (floorplan 52.32%)
     - +23.8
     - 0
     - +5.6
     - --
     - 0
     - 26,874
     - Release 4.0
   * - 46
     - 3e3cb14
     - admission by residual data alone: both levels' layouts and whole sign-off runs with
       ``--record`` (the record of commit cb3ab4c)
     - sign-off PASS at both levels (30 checks each), own checks PASS (two lanes with the
       utilization pending)
     - +22.1, +22.9
     - 0
     - +5.7, +5.6
     - --
     - 0
     - 26,874, 33,510
     - Release 4.0
   * - 47
     - cb3ab4c
     - release 4.0: plain ``make signoff`` in a clean checkout, empty build folders, both levels
       (release run)
     - synthesis, GDS, hand-off, sign-off (PASS at both levels, 31 checks each), own checks (PASS at
       both, the derivative's utilization pending)
     - +22.1, +22.9
     - 0
     - +5.7, +5.6
     - --
     - 0
     - 26,874, 33,510
     - Release 4.0
   * - 48
     - c4e198b
     - release 4.0's layout judged with the testbench whose exempt chains start only at held
       vectors: whole sign-off runs of both levels with ``--record`` (record unchanged)
     - sign-off PASS at both levels (30 checks each)
     - +22.1, +22.9
     - 0
     - +5.7, +5.6
     - --
     - 0
     - 26,874, 33,510
     - Latency conditions and output pauses
   * - 49
     - 33a8263
     - release 4.0 with the testbench of c4e198b: plain ``make signoff`` in a clean checkout,
       empty build folders, both levels
     - synthesis, GDS, hand-off, sign-off (PASS at both levels, 31 checks each), own checks (PASS at
       both, the derivative's utilization pending)
     - +22.1, +22.9
     - 0
     - +5.7, +5.6
     - --
     - 0
     - 26,874, 33,510
     - Latency conditions and output pauses

(1) The synthesized netlist of the working tree at 22:39, between commits 744b8c4 and c733189.

(2) Placement runs 2 and 3 decided the slicing rule: fixing the lanes' narrow control registers in
bit 0 stretched their fanout across every band, so only words of 13 bits or more are sliced and
the placer takes the rest (flow/bit_slices.tcl).

Run 4 and 5 used the RTL of their commits, with about 66,900 synthesized cells; runs 6 to 8
have 62,100. Placed timing at run 7 is within the 5% of the period (-50 ps) that placement is
held to; the router's repair then closes it.

Runs 10 to 12 give the flow's own figures, except WNS and hold of run 11, which are the sign-off
run's. Runs 13 to 16 give the sign-off run's slacks and the global router's overflow. Their overflow is the global router's count after its last repair, which detailed routing
cleared.

(3) Runs 17 and 18 judged the working tree after commits baaf3d2 and 7d08dc0, with the sign-off
configuration that commit 3487413 holds. The ECO routes only the touched nets, so they have no
overflow figure of their own.

(4) Runs 20 and 21 built the working tree between commits 64281fa and 88df127. Their WNS and hold
are the flow's own timing of the routed layout, which was the same as 1.1's in both.

(5) Runs 24 to 26 give the flow's own timing of the routed layout after the Vt swap, and the power
of the sign-off's power check run alone (``--only power``) where one was made.

(6) Runs 30 to 35 are of the derivative ``taveta_irc_2l``, and run 36 gives the one-lane figures first. Their WNS and hold are the flow's own
timing of the layout they reached (detailed placement for run 30, global route for run 33, the routed
layout after the Vt swap otherwise), and run 32 gives the sign-off run's.

(7) Run 38 gathers the ECO trials of the run record "Release 3.1 as a functional ECO", timed by the
flow's own extraction at SS; their patches and layouts stood in a scratch folder and the working
build, and the last of them is the layout that the release run rebuilds.

(8) Runs 43 to 49 give sign-off's setup at SS and hold over every corner, but run 43, which gives
the flow's own timing of the routed layout after the Vt swap at both levels.
