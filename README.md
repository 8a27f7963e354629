# Taveta-IRC

Taveta-IRC whitens received vectors and channel-estimate columns against an
estimate of the interference covariance, ahead of the sorted-QR detector of a
5G handset modem's downlink receiver. DMRS residuals are accumulated into a
covariance estimate for each of the 137 two-RB precoding groups of a 100 MHz
carrier, each estimate is factored (LDL form with diagonal loading,
reciprocal square roots from a 64-entry table and two Newton steps), and every
vector and column is forward-substituted in a whitening lane. The block is
built at two levels from the same RTL: `taveta_irc`, with one lane
(`LANES` = 1), which whitens 250 M vectors/s, 50 M RE/s at four layers, and
the two-lane derivative `taveta_irc_2l`, which whitens 100 M RE/s, a whole
carrier at four layers. Each is hardened as one flat ASAP7 block at 1.0 GHz
(SS, 0.63 V, 100 C) with nine `fakeram_256x64` SRAMs, and both have the top
module and cell name `taveta_irc` with the same ports.

Release 3.0 adds the derivative beside the one-lane block of release 2.0. It
is release 2.0's RTL at two lanes, with one change that two lanes called
for: the output buffer has two rows more for each lane beyond the first, so
that short pauses of the detector's ready cost no rate (11 rows at two
lanes; the one-lane netlist is unchanged byte for byte). The derivative has
its own outline of 231.552 x 144.720 um, floorplan, closure with release
2.0's methods and margins, hand-off and sign-off configuration
("Taveta-IRC specification", section Release 3.0). The one-lane block is
built and signed off again from the same commit, and its layout and views
are those of release 2.0 byte for byte.

![release 3.0, the two-lane derivative by unit: SRAMs blue, spare cells yellow, factor fetch red, lane logic dark green, sliced registers green, covariance accumulator cyan, factorization magenta, stream units purple](runs/layout_release_3_0.png)

The routed layout of the derivative by unit (`make unit-image
LEVEL=taveta_irc_2l`), with the SRAMs along the north edge, the two lane
strips in the south band, each running west to east with its bit slices,
`u_factor_fetch` (red) in a band under the factor SRAMs between them and
both lanes, the stream units at both ends of the strips and the 45 spare
clusters (yellow) on a grid of 9 by 5. `runs/layout_release_2_0.png` shows
the one-lane block of release 2.0 the same way.

## Releases

| release | level | commit | signed off by | changes |
|---|---|---|---|---|
| 1.0 | `taveta_irc` | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | `taveta_irc` | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03, reset 12; 720 spare cells; a functional ECO on the 1.0 database |
| 1.2 | `taveta_irc` | 6c0de11 | `make signoff` in a clean checkout of 6c0de11 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` with `base_layers` and `rebuilt` judged), own checks pass, 32 min 34 s (run record "Release 1.2 as a metal-only ECO") | `FLOOR` resets to 9 and `LOADING` to 180; a metal-only ECO on the 1.1 database, six masks (V1 to M4) |
| 2.0 | `taveta_irc` | 367a3a3 | `make signoff` in a clean checkout of 367a3a3 with an empty build folder: SIGNOFF PASS (31 checks, `rebuilt`, `record` and the goals judged), own checks pass, 30 min 5 s (run record "Release 2.0") | the function of 1.2 on a new base: factor reads elided, clock gates inferred, chains by clock leaf, hold repair to its margin only, Vt swap after routing, spares and `u_factor_fetch` placed by the base flow; pins and abstract of 1.2 |
| 3.0 | `taveta_irc` and `taveta_irc_2l` | 6196c31 | `make signoff` in a clean checkout of 6196c31 with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (31 checks each, among them `rebuilt`, `record` and the goals), own checks 5 of 5 at both, 70 min 28 s (run record "Release 3.0") | the two-lane derivative on its own outline beside release 2.0; the output buffer two rows deeper for each lane beyond the first; the one-lane layout and views those of 2.0 byte for byte |

Each release stays buildable from its own commit: `make signoff` in a
checkout of that commit builds it and runs its sign-off, from 3.0 on at
every level (`SIGNOFF_LEVELS` picks some). The checkout of
a3c6a53 builds 1.0 from commit d1bee23 and 1.1 on top, and that of
6c0de11 builds 1.0 and 1.1 the same way and 1.2 on top, in worktrees that
need the repository's history. Each of those sign-offs compared the limits
and bench that were locked at its time. The lock has since taken release
1.2's bench and cases, which releases 2.0 and 3.0 use unchanged, and the
derivative's limits. Both abstracts name the cell `taveta_irc`, so a chip
takes one of them, with its views from `views/` or `views_2l/`
("Taveta-IRC integration notes").

## Targets and results

The 3.0 figures below are those of the two-lane derivative in the release
run, `make signoff` in a clean checkout of commit 6196c31 with empty build
folders; its one-lane block gave release 2.0's layout and figures again
(SIGNOFF PASS, 31 checks, own checks 5 of 5). The 2.0 figures are from the release run of 2.0 at commit
367a3a3.

| target | specification | 3.0, two lanes | 2.0, one lane | from |
|---|---|---|---|---|
| workload power at TT | 3.0: at most 44.6 mW, the specification's budget, 0.446 nJ a RE; 2.0: at most 28.3 mW | 41.93 mW (0.419 nJ a RE) | 28.15 mW (0.563 nJ a RE) | sign-off power and goals |
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty; +20 ps kept | setup +23.3 ps at SS | +23.4 ps | sign-off slack and goals |
| hold, every mode and corner | 8 ps uncertainty; +5 ps kept | +5.5 ps at FF | +5.4 ps | sign-off slack and goals |
| scan shift mode | 100 MHz, `scan_en` timed as an input | met, worst +0.26 ns at SS on the 0.5 ns bound of `rst_n` | the same | sign-off slack |
| input and output streams | budgets of the specification (450/400 ps west, 650/650 ps east) | met; `m_axis_tready` reaches no lane, worst +33.2 ps into `stream_out` at SS | met | sign-off sdc, slack; `make ready-report` |
| whitening rate | 50 RE/us a lane, 100 at two lanes | 100.02 RE/us; 0.5 vectors a cycle also with ready low 3 or 4 cycles at a time | 50.000 RE/us | bench, workload run; unit bench `back_pause_tb` |
| latency | at most 24 cycles | 22 at most over the bench runs (21 in the workload run), 18 unloaded; at most 22 derived | 22, 18 | bench; specification, section Latency at two lanes |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | 82 | bench, refresh run |
| hold buffers | at most 500, the SRAM-input delay cells aside | 124 (666 delay cells) | 120 (659) | own layout report |
| SLVT share | at most 10% of the routed cells | 8.8% (5,932 of 67,715) | 7.3% (3,444 of 47,282) | own layout report |
| utilization | at most 2 points over the floorplan's | 54.05%, 1.95 points over 52.10% | 54.18%, 1.96 over 52.22% | own layout report, target check |
| size | 124,000 cells at two lanes, 89,400 at one (twice the plan) | 61,724 synthesized | 42,654 | sign-off size |
| outline | 1.6:1 at 52% starting utilization, fixed at the first synthesis | 231.552 x 144.720 um (33,510.2 um2) | 207.360 x 129.600 um, pins and abstract of 1.2 | sign-off goals, own target check |
| pins | streams west and east at the lanes, clock, reset and scan south | data-flow rule of 1.0 on the new outline | those of 1.2 | own target check, sign-off rebuilt |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | the same | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.37% | 2.30% | sign-off ir |
| bit slices | every sliced register within 2 um of its slot | 5,396 registers in both lanes, farthest 0.000 um | 2,698, 0.000 um | own slice check |
| scan | 16 chains balanced within one flop | 16 chains of 715 and 716, each shifted through; 90 spare flops left out | 16 of 478; 72 left out | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 27.0 ps, 220.2 ps at SS | 23.0 ps, 213.8 ps | own layout report |
| `u_factor_fetch` | between the factor SRAMs and the lanes | band under the factor SRAMs, above both lane strips | band under the factor SRAMs | own target check |
| spare cells | 1.1's mix, in the netlist, flops on the tree, out of the chains, every row point within 20 um of a cluster | 900 in 45 clusters (9 by 5), farthest point 18.86 um | 720 in 36 (9 by 4), 19.36 um | own target check |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | the same | sign-off drc, lvs |
| hand-off views | equal to a fresh build | LEF, Liberty at SS and FF, SDC of both modes, pin table, chain file equal (`views_2l/`) | the same (`views/`) | sign-off rebuilt |
| timing models | at most 5 ps optimistic against the routed block (read-back) | 7 of 7: port slacks 0.0 to 10.9 ps pessimistic at SS, 0.1 ps optimistic to 7.2 pessimistic at FF | 7 of 7: within 0.1 ps at the inputs, outputs 3.3 to 5.7 ps pessimistic | own read-back (`make handoff-check`) |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.
Power includes the 1.2 mW that sign-off adds to each SRAM, 10.8 mW in all.

## Status

Release 3.0 is signed off at both levels. Its release run, `make signoff`
in a clean checkout of commit 6196c31 with empty build folders, built each
level from its RTL to GDS and its hand-off and ran its whole sign-off and
the project's own checks, one level after the other, 70 min 28 s in all:

| level | sign-off | own checks | time |
|---|---|---|---|
| `taveta_irc` | SIGNOFF PASS, 31 checks passed, among them the goals (rate, latency, refresh, die area, power 28.15 mW, setup and hold margins), `rebuilt` on `views/` (7 of 7) and `record`; frozen, antenna, levels not applicable | 5 of 5 | 29 min 46 s |
| `taveta_irc_2l` | SIGNOFF PASS, 31 checks passed, among them the goals (rate, latency, refresh, die area, power 41.93 mW against 44.6, setup and hold margins), `rebuilt` on `views_2l/` (7 of 7) and `record`; frozen, antenna, levels not applicable | 5 of 5 | 40 min 41 s |

The own checks are the four-state reset, the scan shift through all 16
chains, the layout report (hold buffers, SRAM-input delay cells, SLVT share,
utilization, skew and insertion), the slices and the 24 floorplan, scan,
fetch and spare targets. After each sign-off run the checks' make found the
synthesis and every layout stage up to date. The one-lane block's
synthesized netlist and final DEF are those of release 2.0's release run
byte for byte, and so are its views. The derivative's final DEF equals
that of the whole run with `--record` at commit 7ac8145, from which its
views and its row of `runs/signoff.csv` were committed. `signoff/pending`
lists no open item.

The derivative's power by unit (`make power-table LEVEL=taveta_irc_2l`):
the two lanes 19.08 mW against 19.34 in the specification's budget, the
stream units 2.58 against 3.45, the clock tree 4.00 against 3.83 and the
timing repair buffers 2.84 against 1.97, 41.93 mW in all against 44.6 (run
record "Release 3.0"). A fresh review of the two-lane section found five
serious faults, rows DR40 to DR44 of the design review: one changed the
RTL (the output buffer, DR41), three the specification, and one was not
confirmed by its bench (DR43).

Closed in release 3.0: the rebuild after sign-off seen in the whole run of
2.0 at 4d66ef6, whose cause was the thread count in the synthesis stamp
(commit 2071e27), and the latency bound at two lanes, now derived (22
cycles) in the specification.

Open:

- The specification's gain bound (1.27 times the exact whitening) is kept
  only at `FLOOR` settings 8 and 9, only for stored estimates that are
  positive semidefinite, and only where every loaded diagonal lies below
  the 13-bit floor's onset (262,112 LSBs at setting 9), by worst-case
  searches, not a proof. Near the field's limit one semidefinite estimate
  gives an antenna 1.968 times its exact gain at every setting from 8 to 12,
  the reset values of 1.0 to 2.0 included (`R - 179 I` at `LOADING` 180).
  Whether the block's rounding can produce it is not shown. Removing the
  miss needs a wider floor register, which releases 2.0 and 3.0, holding
  1.2's function bit for bit, do not add ("Taveta-IRC specification", section
  Diagonals near the field's limit; design review row DR33, open).
- `SCALE` still resets to 5, the value for one DMRS symbol. A block that
  is never configured saturates its estimates above 591, 482 and 418 rms a
  sample at two, three and four DMRS symbols a slot, and a saturated
  estimate lies outside the bound's domain. Firmware must write `SCALE` 6
  for two symbols and 7 for three or four (DR31). The loading search was
  run at `SCALE` 5 for one to four symbols and at 7 for three and four,
  not at 6.
- The reset `LOADING` of 180 rests on the rounding bound for four runs of a
  group in a slot at `FORGET` 4. The worst-case rounding search reached
  about half that bound (-91.00 against -178.25 at four DMRS symbols).
  A run split by a framing fault counts as a further run, and a fifth run
  in a slot can leave the domain at 180.
- Firmware that needs release 1.1's outputs must write `FLOOR` 12 and
  `LOADING` 16 as the first beats after every reset (DR29).
- The floor is held to 13 bits, so at settings below 12 it stops growing
  at loaded diagonals of `2^(F+9) - 2^(F-4)` LSBs.
- The read elision rests on the SRAM holding its read data while its clock
  is gated. The kit's model gives no read data after a clocked cycle with
  chip enable low and says nothing of an unclocked one, and the SRAM is an
  abstract, so the hold is the design's assumption, stated in the
  specification. The proof against release 1.2 leaves out the cycles in
  which a vector takes the held word. The bench, the back-end path bench
  (which fails when no vector takes a held word, or when a write does not
  end the hold) and the front-end factor store bench (which fails on a
  write granted during a hand-over) cover them.
- The synthesis infers clock gates outside the RTL's `clock_gate`
  wrapper, 89 at one lane and 90 at two. The wrapper holds every gate that
  the RTL writes; the inferred ones are cells of the netlist, with their
  test enable tied to `scan_en` by the flow.
- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box. Power and IR drop that include it are estimates.
- The smallest margins: the derivative's routed utilization, 1.95 points
  over its floorplan's against the limit of 2, and its hold, +5.5 ps at FF
  against +5 ps; the one-lane block's utilization (1.96 points), power
  (0.15 mW under 28.3) and hold (+5.4 ps), as in release 2.0.
- The output buffer of 11 rows keeps the two lanes' rate while the detector
  holds ready low for up to 4 cycles at a time. Random pauses on 20% of the
  cycles still cost a few cycles on two of eight other seeds of the pause
  bench (0.4994 and 0.4998 vectors a cycle); 12 rows would avoid it. The
  interface promises the rate with ready held high.
- The IR drop of the derivative was computed over the workload run's data
  symbols only. A window with the refresh beside full data traffic, which
  loads the covariance side as well, was not run.
- The bench's rate figure reads 100.02 RE/us at two lanes, above the
  design's exact peak of 100.000, because it counts one interval short.
  The bench is locked; the pause bench measures the rate over N - 1
  intervals and reads 0.5001 vectors a cycle.
- Three mutants survive at one lane, the same as in 1.0, and five at two
  lanes: the same three and two in lane 1 that change no port of the block
  (a step select copy and the lane's clock gate held open). "Taveta-IRC
  specification", section Mutant survivors, argues the first three; the
  lane unit bench now fails on the two others. Two of the arguments rest on
  reading the RTL, not on a proof.
- The sign-off rtl check leaves some compare points to random simulation
  (1,127 of 23,806 at one lane, 1,664 of 35,191 at two, mostly lane product
  registers); the project's own unit-by-unit proof covers them.

## Continuous integration

CI (`.ci/run`) installs its packages and calls `make test THREADS=4`, which
runs four chains side by side (`scripts/run_tests.sh`): the model, unit
benches and bench of the one-lane block; the derivative's bench; and each
level's placement followed by its checks and proofs. The routing, the
hand-off and the whole sign-off runs are left to `make signoff`. Step times
from a run of `.ci/run` with an empty HOME in a clean checkout of commit
6196c31, 8 min 32 s in all, beside the release run's layout and sign-off
on the same machine:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests | 19 s |
| units | unit benches of the front end, back end (at one, two and three lanes, and the pause bench at two) and factorization | 321 s |
| bench | the bench, coverage and mutants through the sign-off command | 164 s |
| place | synthesis and the flow through detailed placement | 58 s |
| check-design | constraints, macros and supplies of the placed design | 17 s |
| equiv | placed netlist against the synthesized one, that against the RTL unit by unit, and against release 1.2's RTL unit by unit | 318 s |
| early | the sign-off command's early run on the placed design | 284 s |
| targets | floorplan, scan, fetch and spare targets of the placed design | 6 s |
| bench-2l | the derivative's top compared with `rtl/taveta_irc.sv` at two lanes, then its bench, coverage and mutants | 296 s |
| place-2l | the derivative's synthesis and flow through detailed placement | 158 s |
| check-design-2l | the same checks on the derivative's placed design | 31 s |
| equiv-2l | the derivative's placed netlist against its synthesized one, and that against its RTL unit by unit | 224 s |
| early-2l | the sign-off command's early run on the derivative's placed design | 300 s |
| targets-2l | the derivative's floorplan, scan, fetch and spare targets | 11 s |

## Using the repository

Every target works on one level, the one-lane block unless `LEVEL=taveta_irc_2l`
names the derivative. Each level has its own build folder (`build/`,
`build_2l/`), flow settings (`flow/settings.tcl`,
`flow/taveta_irc_2l/settings.tcl`), views folder (`views/`, `views_2l/`) and
sign-off configuration (`signoff/taveta_irc.toml`,
`signoff/taveta_irc_2l.toml`).

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`), at both levels |
| `make synth`, `make place`, `make gds` | synthesis, placement, routing and GDS in the level's `layout` folder |
| `make equiv`, `make equiv-release` | the placed netlist against the synthesized one and that against the RTL unit by unit; the one-lane synthesized netlist against release 1.2's RTL unit by unit |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | each level to GDS and its hand-off, its whole sign-off run and the project's checks, one level after the other (outside CI; 70 minutes on 15 cores from empty build folders in the release run of 3.0, 30 for the one-lane block and 41 for the derivative; run one at a time) |
| `make handoff`, `make handoff-check` | the level's hand-off folder and its read-back |
| `make commit-views` | the level's text views copied into `views/` or `views_2l/` after a release run |
| `make power-table`, `make ready-report` | workload power by unit and class, leakage by Vt and cells by purpose, from the whole sign-off run; setup paths from `m_axis_tready` by unit |
| `make unit-image`, `make pin-table` | the picture by unit, and the pin table of the integration notes |
| `python3 scripts/gen_top_2l.py` | writes `rtl_2l/taveta_irc.sv`, the derivative's top, from `rtl/taveta_irc.sv` (`--check` compares) |

The flow repeats exactly at a fixed thread count. The recorded sign-off
figures were made with 8 threads, the default of every target but `make test`.

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools named in
the tool notes in `tools/` with their versions; OpenROAD and KLayout for pictures, the spare
placement and the GDS merge; Verilator; and Python 3.11 with pytest and NumPy. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results
go to `build/` and `build_2l/`. `make equiv-release` needs the repository's
history, since it takes release 1.2's sources from commit 6c0de11.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/`, `rtl_2l/` | SystemVerilog of the block, one module per file; the derivative's generated top |
| `designs/` | the derivative's design file (the one-lane block's is `design.json`) |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes, shared by both levels |
| `flow/` | floorplan, power grid, spares, scan, bit slices, placement, clock tree, routing, repair, Vt swap, hand-off; `flow/taveta_irc_2l/` holds the derivative's settings |
| `views/`, `views_2l/` | the text views of each level's release, which sign-off compares with a fresh build |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table and derivative top generators and the test step runner |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script, proof scripts and tool notes |
