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

Release 4.0 lets a vector pass the residuals and run ends that wait for
the covariance accumulator, so that every vector or column that waits on no
ordering rule leaves within the specification's 24 cycles, also behind a
DMRS symbol's last residuals. Residuals and run ends wait in a covariance
command queue in `packet_decode`, and the input admits a beat only while
the queue has room for it ("Taveta-IRC specification", section Release
4.0; "Taveta-IRC interface", section Latency and throughput). Both levels
are placed and routed again by the flow from `rtl/`, with the function of
release 3.1 (17-bit pivot floor, `FLOOR`, `SCALE` and `LOADING` reset to
setting 8, 7 and 224) and the outline, pins and abstract LEF of release 3.0
byte for byte.

![release 4.0, the two-lane derivative by unit: SRAMs blue, covariance accumulator cyan, factorization magenta, factor fetch red, lane logic dark green, sliced registers green, stream units purple, spare cells yellow](runs/layout_release_4_0.png)

The derivative by unit (`make unit-image LEVEL=taveta_irc_2l`): the nine
SRAMs along the north edge, the lanes' bit slices in the south band, the
covariance and factorization logic between them. `runs/layout_release_2_0.png`
shows the one-lane block.

## Releases

| release | level | commit | signed off by | changes |
|---|---|---|---|---|
| 1.0 | `taveta_irc` | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | `taveta_irc` | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03, reset 12; 720 spare cells; a functional ECO on the 1.0 database |
| 1.2 | `taveta_irc` | 6c0de11 | `make signoff` in a clean checkout of 6c0de11 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` with `base_layers` and `rebuilt` judged), own checks pass, 32 min 34 s (run record "Release 1.2 as a metal-only ECO") | `FLOOR` resets to 9 and `LOADING` to 180; a metal-only ECO on the 1.1 database, six masks (V1 to M4) |
| 2.0 | `taveta_irc` | 367a3a3 | `make signoff` in a clean checkout of 367a3a3 with an empty build folder: SIGNOFF PASS (31 checks, `rebuilt`, `record` and the goals judged), own checks pass, 30 min 5 s (run record "Release 2.0") | the function of 1.2 on a new base: factor reads elided, clock gates inferred, chains by clock leaf, hold repair to its margin only, Vt swap after routing, spares and `u_factor_fetch` placed by the base flow; pins and abstract of 1.2 |
| 3.0 | `taveta_irc` and `taveta_irc_2l` | 6196c31 | `make signoff` in a clean checkout of 6196c31 with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (31 checks each, among them `rebuilt`, `record` and the goals), own checks 5 of 5 at both, 70 min 28 s (run record "Release 3.0") | the two-lane derivative on its own outline beside release 2.0; the output buffer two rows deeper for each lane beyond the first; the one-lane layout and views those of 2.0 byte for byte |
| 3.1 | `taveta_irc` and `taveta_irc_2l` | 2f5e20e | `make signoff` in a clean checkout of 2f5e20e with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (32 checks each, among them `frozen`, `rebuilt`, `record` and the goals), own checks 5 of 5 at both with the routed utilization pending, 95 min 58 s (run record "Release 3.1 as a functional ECO") | 17-bit pivot floor, reset `FLOOR` 8, `SCALE` 7, `LOADING` 224; a functional ECO on 3.0's routed layout at each level, rebuilt from 6196c31; outline, pins, clock tree and LEF those of 3.0 |
| 4.0 | `taveta_irc` and `taveta_irc_2l` | cb3ab4c | `make signoff` in a clean checkout of cb3ab4c with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (31 checks each, among them `rebuilt`, `record` and the goals), own checks 5 of 5 at both with the derivative's routed utilization pending, 77 min 21 s (run record "Release 4.0"); again with the testbench of c4e198b, `make signoff` in a clean checkout of 33a8263 with empty build folders: SIGNOFF PASS at both levels (31 checks each), own checks 5 of 5 at both with the same item pending, the same final DEFs, 78 min 1 s (run record "Latency conditions and output pauses") | covariance command queue, so that a vector waits on no residual or run end of another group; the latency bound applies to every vector that waits on no ordering rule; both levels placed and routed again from `rtl/` with the outline, pins and LEF of 3.0 |

Each release stays buildable from its own commit: `make signoff` in a
checkout of that commit builds it and runs its sign-off, from 3.0 on at
every level (`SIGNOFF_LEVELS` picks some). The checkout of 3.1, whose ECO
scripts release 4.0 leaves out of the tree, rebuilds
release 3.0's layout of each level from commit 6196c31 in a tree of its own
(`build/release_3.0/src`, `build_2l/release_3.0/src`), which needs the
repository's history. The checkout of
a3c6a53 builds 1.0 from commit d1bee23 and 1.1 on top, and that of
6c0de11 builds 1.0 and 1.1 the same way and 1.2 on top, in worktrees that
need the repository's history. Each of those sign-offs compared the limits
and bench that were locked at its time. The lock has since taken release
1.2's bench and cases, which releases 2.0 and 3.0 use unchanged, the
derivative's limits, and the bench whose latency condition exempts only
vectors held by ordering rule 2, 4 or 5 and vectors that enter before a
held one has left; release 3.1's RTL fails its runs `workload` and `dmrs3`
with 28 cycles at both levels. Both abstracts name the cell `taveta_irc`, so a chip
takes one of them, with its views from `views/` or `views_2l/`
("Taveta-IRC integration notes").

## Targets and results

The 4.0 figures below are those of its release run, `make signoff` in a
clean checkout of commit cb3ab4c with empty build folders, and the same
sign-off in a clean checkout of commit 33a8263, with the testbench of
commit c4e198b, gave every one of them again; the latency row is from the
latter. The 3.1 figures are those of 3.1's release run at commit 2f5e20e.

| target | specification | 4.0, one lane | 4.0, two lanes | 3.1, one lane | 3.1, two lanes | from |
|---|---|---|---|---|---|---|
| workload power at TT | at most 28.3 mW (one lane), 44.6 mW (two lanes, the specification's budget) | 28.27 mW | 42.77 mW | 28.17 mW | 41.94 mW | sign-off power and goals |
| busiest window: refresh beside full data traffic, 15,306 to 15,372 ns of the workload run | power reported; IR drop at most 3% | 32.24 mW, IR 2.31% | 46.75 mW, IR 2.35% | 32.73 mW, IR 2.32% | 46.31 mW, IR 2.30% | sign-off power and ir with `-D power_window=busy` (run record "Power and IR drop in the busiest window") |
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty; +20 ps kept | setup +22.1 ps at SS, a lane multiplier (`op_a_q` to `prod_q`) | +22.9 ps, the same path in lane 1 | +23.4 ps | +23.3 ps | sign-off slack and goals |
| hold, every mode and corner | 8 ps uncertainty; +5 ps kept | +5.7 ps at FF | +5.6 ps | +5.4 ps | +5.5 ps | sign-off slack and goals |
| whitening rate | 50 RE/us a lane, 100 at two lanes | 50.000 RE/us | 100.000 RE/us | 50.000 | 100.02 | bench, workload run |
| latency | at most 24 cycles for a vector that waits on no ordering rule | 22 at most over the bench runs (workload, groupchange, reset, config, extremes, race); 18 behind residuals and run ends (`back_latency_tb`) | 22 at most (reset), 20 in workload; 18 | 28 under these conditions (workload, dmrs3), up to 93 behind one-residual runs | the same | bench; unit bench `back_latency_tb` |
| refresh of 137 groups | within 4,096 cycles | 70 cycles | 74 | 82 | 82 | bench, refresh run |
| hold buffers | at most 500, the SRAM-input delay cells aside | 107 (659) | 173 (666) | 124 (659) | 124 (666) | own layout report |
| SLVT share | at most 10% of the routed cells | 7.7% (3,630 of 47,022) | 8.2% (5,582 of 68,224) | 8.6% | 9.5% | own layout report |
| floorplan utilization | 52% at the outline's freeze, +-0.5 | 52.27% | 52.33% | 52.22% | 52.10% | own layout report, target check |
| utilization | at most 2 points over the floorplan's | 54.15%, 1.88 over | 54.41%, 2.08 over, open item | 54.38%, 2.16 over, open item | 54.35%, 2.25 over, open item | own layout report, target check |
| size | 124,000 cells at two lanes, 89,400 at one (twice the plan) | 42,754 synthesized | 61,856 | 42,482 | 61,521 | sign-off size |
| outline, pins, abstract | fixed at 3.0 | those of 3.0, LEF and pin table byte for byte | the same | the same | the same | sign-off goals and rebuilt, own target check |
| static IR drop | at most 3% a rail | 2.35% | 2.38% | 2.30% | 2.37% | sign-off ir |
| bit slices | every sliced register within 2 um of its slot | 2,698 at 0.000 um | 5,396 at 0.000 um | the same | the same | own slice check |
| scan | 16 chains balanced within one flop | 16 of 480 and 481 | 16 of 725 and 726 | 16 of 478 and 479 | 715 and 716 | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps | 22.1 ps, 181.1 ps | 24.8 ps, 227.6 ps | 23.0 ps, 213.8 ps | 26.9 ps, 220.2 ps | own layout report |
| spare cells | in the netlist, flops on the tree, out of the chains | 720, none used | 900, none used | 720, none used | 900, 4 used | own target check |
| DRC, LVS | no violation beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean | sign-off drc, lvs |
| hand-off views | equal to a fresh build | 7 of 7 (`views/`) | 7 of 7 (`views_2l/`) | 7 of 7 | 7 of 7 | sign-off rebuilt |
| timing models | at most 5 ps optimistic against the routed block (read-back) | 7 of 7: port slacks 11.9 ps pessimistic to 0.1 optimistic at SS, 11.1 pessimistic to 0.1 optimistic at FF | 7 of 7: 6.8 pessimistic to 0.1 optimistic at SS, 7.9 pessimistic to 0.1 optimistic at FF | 7 of 7 | 7 of 7 | own read-back (`make handoff-check`) |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.
Power includes the 1.2 mW that sign-off adds to each SRAM, 10.8 mW in all.

## Status

Release 4.0 is signed off with the project's testbench, that of commit
c4e198b. `make signoff` in a clean checkout of commit 33a8263 with empty
build folders synthesized, placed and routed each level from `rtl/`, made
the GDS and the hand-off, and ran the whole sign-off and the project's own
checks, one level after the other, 78 min 1 s in all:

| level | sign-off | own checks | time |
|---|---|---|---|
| `taveta_irc` | SIGNOFF PASS, 31 checks passed, among them `bench` (12 runs), `rebuilt` (7 of 7 on `views/`), `record` and the goals (power 28.27 mW, setup +22.1 ps, hold +5.7 ps); frozen, antenna, levels not applicable | 5 of 5 | 31 min 14 s |
| `taveta_irc_2l` | SIGNOFF PASS, 31 checks passed, among them `bench` (12 runs), `rebuilt` (7 of 7 on `views_2l/`), `record` and the goals (power 42.77 mW, setup +22.9 ps, hold +5.6 ps); frozen, antenna, levels not applicable | 5 of 5, the routed utilization pending | 46 min 47 s |

Its final DEFs are byte for byte those of the release run at commit
cb3ab4c (77 min 21 s, 33 min 0 s and 44 min 20 s), which ran the
testbench that commit c4e198b replaced, and every recorded figure is the
same.

The own checks are the four-state reset, the scan shift through all 16
chains, the layout report (floorplan and routed utilization, hold buffers,
SRAM-input delay cells, SLVT share, skew and insertion), the slices and the
floorplan, scan, fetch and spare targets. The derivative's routed
utilization lies 2.08 points over its floorplan's, against the 2 points
that the project allows; it stands in `signoff/pending` as
`utilization-growth-taveta_irc_2l`, which its own checks print as pending.

Closed in release 4.0: a vector or column that waits on no ordering rule
leaves within 24 cycles behind residuals, run ends and a full refresh
queue (design review rows DR20 and DR43), where release 3.1 took up to 28
cycles in the bench and 93 behind one-residual runs; the one-lane block's
routed utilization is back inside its 2 points (1.88); the ECO's SLVT swaps,
its LVT recovery and the slew it left (0.3175 ns) are gone with the ECO.

Open:

- `utilization-growth-taveta_irc_2l`: the derivative's routed utilization,
  2.08 points over its floorplan's against 2.0 (2.01 and 2.03 on its
  layouts of the first two queues; release 3.0's layout of the same
  outline used 1.95). Its 173 hold buffers against 124 in 3.0 account for
  part of it, the rest was not isolated.
- While residuals wait in the covariance command queue the input closes or
  slows, since every beat taken claims a residual's data slot: at one lane
  the input takes a beat every other cycle at most, and a residual among
  vectors costs up to 4 cycles, 16 behind a run end and about 45 a refresh
  while four refreshes wait (design review row DR50, unit bench
  `back_rate_tb`). Latency is not affected, the rate of vectors back to
  back is. Decoding the kind at the port would avoid it and was not done.
- Rule 4 holds every run end behind a vector that waits in the vector
  register for a credit, so while `m_axis_tready` stays low for thousands
  of cycles neither the refresh bound nor the latency of a vector of that
  group behind it holds (DR53, open). Rule 1's hold can add a cycle to the
  derived latency, 24 at one lane and 23 at two (DR52); no bench reaches
  the two-lane case.
- The one-lane `residual_cycles` is 15,277 against 15,265 in release 3.1
  (15,273 at two lanes), under the estimate of 15,296; which run ends cost
  the cycles was not traced.
- The legal `FLOOR` range narrows to setting 8. A semidefinite estimate
  near the field's limit gives 1.6752 at setting 9 (and the review found
  1.7054 at setting 9 with `LOADING` 224 for an `A` that lies between the
  field's limit and the limit plus the loading); setting 8 keeps the bound
  on every estimate that the searches tried, by searches, not a proof
  (DR33 and the minor findings of the 3.1 review).
- A run split by a framing fault inside the slot's first DMRS symbol is a
  second flagged run, so the block forgets twice: the estimate falls to
  0.172 of its level at the first slot and needs tens of slots to recover.
  The bound holds (the estimate stays in the domain), the whitening's scale
  does not (DR49, open).
- Kept from 3.0: the read elision rests on the SRAM holding its read data
  while its clock is gated; synthesis infers clock gates outside the RTL's
  wrapper (90 at one lane, 100 at two); the SRAM model is typical-only and its GDS cell empty, so power
  and IR drop are estimates; at two lanes the output buffer keeps the rate
  under ready pauses of up to 4 cycles, but pauses longer than 4 cycles can
  cost dispatch slots, and random pauses on 20% of cycles lose up to 10
  cycles in 4,400 vectors (0.4994 vectors a cycle) on 48 of the bench's 64
  seeded patterns (`back_pause_tb`), while other patterns lose more (16
  cycles seen, 0.4991 vectors a cycle); mutant survivors argued in the
  specification;
  the rtl check leaves some compare points to random simulation, which the
  project's unit-by-unit proof covers.
- Releases 2.0, 3.0 and 3.1 were not built again from their commits with
  this release.

## Continuous integration

CI (`.ci/run`) installs its packages, fetches the history of a shallow
clone, and calls `make test THREADS=4`, which runs its chains side by side
(`scripts/run_tests.sh`): the model, unit benches and bench of the one-lane
block; the derivative's bench; and each level's placement followed by its
checks and proofs. The hand-off and the whole sign-off runs are left to
`make signoff`. Step times from a run of `.ci/run` with an empty HOME in a
clean clone of commit ab05244, 14 passed in 11 min 11 s, beside a whole
sign-off run on the same machine (a run at commit cb3ab4c took 13 min 40
s):

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests | 22 s |
| units | unit benches of the front end (reset values, the wider floor and the command queue at one and two lanes among them), back end (at one, two and three lanes: latency behind residuals, the mixed bench under the latency conditions, the rate with other beats among vectors; the pause bench at two) and factorization | 447 s |
| bench | the bench, coverage and mutants through the sign-off command | 193 s |
| place | synthesis and the flow's own placement of `rtl/` | 71 s |
| check-design | constraints, macros and supplies of the placed design | 17 s |
| equiv | placed netlist against the synthesized one, that against the RTL unit by unit, and against release 1.2's and release 3.0's RTL unit by unit | 550 s |
| early | the sign-off command's early run on the placed design | 292 s |
| targets | floorplan, scan, fetch and spare targets of the placed design | 6 s |
| bench-2l | the derivative's top compared with `rtl/taveta_irc.sv` at two lanes, then its bench, coverage and mutants | 308 s |
| place-2l | the derivative's synthesis and the flow's own placement | 172 s |
| check-design-2l | the same checks on the derivative's placed design | 34 s |
| equiv-2l | the derivative's placed netlist against its synthesized one, that against its RTL unit by unit, and against release 3.0's | 457 s |
| early-2l | the sign-off command's early run on the derivative's placed design | 305 s |
| targets-2l | the derivative's floorplan, scan, fetch and spare targets | 8 s |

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
| `make synth`, `make place`, `make route` | synthesis, and the flow's own placement and routing of `rtl/` in the level's `layout` folder |
| `make gds` | the released layout and its GDS, the flow's own route of `rtl/` in the level's `layout` folder |
| `make equiv`, `make equiv-release`, `make equiv-rtl-3.0` | the placed netlist against the synthesized one and that against the RTL unit by unit; the synthesized netlist against release 1.2's and release 3.0's RTL unit by unit |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | each level to GDS and its hand-off, its whole sign-off run and the project's checks, one level after the other (outside CI; 78 min 1 s on 15 cores from empty build folders at commit 33a8263; run one at a time) |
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
go to `build/` and `build_2l/`. `make equiv-release` and `make equiv-rtl-3.0`
need the repository's history, since they take release 1.2's sources from
commit 6c0de11 and release 3.0's from 6196c31.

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
