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

Release 3.1 changes the function of both levels so that a block whose
firmware writes nothing keeps the specification's gain bound: the pivot
floor is 17 bits wide with no clamp below the field's limit, and `FLOOR`,
`SCALE` and `LOADING` reset to setting 8, 7 and 224 ("Taveta-IRC
specification", section Release 3.1). It is made as a functional ECO on the
routed layout of release 3.0 at each level, which `make` rebuilds from
commit 6196c31's own files: a gate-level patch of the changed registers'
logic, 12 new floor registers on the leaf of their clock gate and in the
scan chains, the old gates removed, the touched nets routed again and data
cells of the tapped paths swapped to their SLVT twins. Outline, pins, clock
tree and abstract LEF stay those of release 3.0 byte for byte.

![release 3.1, the derivative's ECO: patch gates red, new registers yellow, buffers beside tapped start nets cyan, start cells swapped to SLVT magenta, spares used green](runs/layout_release_3_1.png)

The derivative's ECO (`make eco-image LEVEL=taveta_irc_2l`): the patch
sits around `u_factorize`, between the covariance and the factor SRAMs
along the north edge, where the old floor and comparator logic stood.
`runs/layout_release_3_0.png` shows the derivative by unit and
`runs/layout_release_2_0.png` the one-lane block.

## Releases

| release | level | commit | signed off by | changes |
|---|---|---|---|---|
| 1.0 | `taveta_irc` | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | `taveta_irc` | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03, reset 12; 720 spare cells; a functional ECO on the 1.0 database |
| 1.2 | `taveta_irc` | 6c0de11 | `make signoff` in a clean checkout of 6c0de11 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` with `base_layers` and `rebuilt` judged), own checks pass, 32 min 34 s (run record "Release 1.2 as a metal-only ECO") | `FLOOR` resets to 9 and `LOADING` to 180; a metal-only ECO on the 1.1 database, six masks (V1 to M4) |
| 2.0 | `taveta_irc` | 367a3a3 | `make signoff` in a clean checkout of 367a3a3 with an empty build folder: SIGNOFF PASS (31 checks, `rebuilt`, `record` and the goals judged), own checks pass, 30 min 5 s (run record "Release 2.0") | the function of 1.2 on a new base: factor reads elided, clock gates inferred, chains by clock leaf, hold repair to its margin only, Vt swap after routing, spares and `u_factor_fetch` placed by the base flow; pins and abstract of 1.2 |
| 3.0 | `taveta_irc` and `taveta_irc_2l` | 6196c31 | `make signoff` in a clean checkout of 6196c31 with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (31 checks each, among them `rebuilt`, `record` and the goals), own checks 5 of 5 at both, 70 min 28 s (run record "Release 3.0") | the two-lane derivative on its own outline beside release 2.0; the output buffer two rows deeper for each lane beyond the first; the one-lane layout and views those of 2.0 byte for byte |
| 3.1 | `taveta_irc` and `taveta_irc_2l` | 2f5e20e | `make signoff` in a clean checkout of 2f5e20e with empty build folders, both levels one after the other: SIGNOFF PASS at both levels (32 checks each, among them `frozen`, `rebuilt`, `record` and the goals), own checks 5 of 5 at both with the routed utilization pending, 95 min 58 s (run record "Release 3.1 as a functional ECO") | 17-bit pivot floor, reset `FLOOR` 8, `SCALE` 7, `LOADING` 224; a functional ECO on 3.0's routed layout at each level, rebuilt from 6196c31; outline, pins, clock tree and LEF those of 3.0 |

Each release stays buildable from its own commit: `make signoff` in a
checkout of that commit builds it and runs its sign-off, from 3.0 on at
every level (`SIGNOFF_LEVELS` picks some). The checkout of 3.1 rebuilds
release 3.0's layout of each level from commit 6196c31 in a tree of its own
(`build/release_3.0/src`, `build_2l/release_3.0/src`), which needs the
repository's history. The checkout of
a3c6a53 builds 1.0 from commit d1bee23 and 1.1 on top, and that of
6c0de11 builds 1.0 and 1.1 the same way and 1.2 on top, in worktrees that
need the repository's history. Each of those sign-offs compared the limits
and bench that were locked at its time. The lock has since taken release
1.2's bench and cases, which releases 2.0 and 3.0 use unchanged, and the
derivative's limits. Both abstracts name the cell `taveta_irc`, so a chip
takes one of them, with its views from `views/` or `views_2l/`
("Taveta-IRC integration notes").

## Targets and results

The 3.1 figures below are those of its release run, `make signoff` in a
clean checkout of commit 2f5e20e with empty build folders; the 3.0 figures
are those of 3.0's release run at commit 6196c31, whose one-lane layout was
release 2.0's.

| target | specification | 3.1, one lane | 3.1, two lanes | 3.0, one lane | 3.0, two lanes | from |
|---|---|---|---|---|---|---|
| workload power at TT | at most 28.3 mW (one lane), 44.6 mW (two lanes, the specification's budget) | 28.17 mW | 41.94 mW | 28.15 mW | 41.93 mW | sign-off power and goals |
| busiest window: refresh beside full data traffic, 15,306 to 15,372 ns of the workload run | power reported; IR drop at most 3% | 32.73 mW, IR 2.32% | 46.31 mW, IR 2.30% | 32.59 mW, IR 2.31% | 46.14 mW, IR 2.32% | sign-off power and ir with `-D power_window=busy` (run record "IR drop in the busiest window") |
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty; +20 ps kept | setup +23.4 ps at SS | +23.3 ps | +23.4 ps | +23.3 ps | sign-off slack and goals |
| pivot comparator | worst setup path into `d_value` at SS (flow's extraction) | +21.3 ps | +20.3 ps | +20.2 ps | -- | `make comparator-report` |
| hold, every mode and corner | 8 ps uncertainty; +5 ps kept | +5.4 ps at FF | +5.5 ps | +5.4 ps | +5.5 ps | sign-off slack and goals |
| ECO against 3.0's layout | ports, pins, pin order, outline, placement and clock tree kept | cells added 805, removed 297, moved 0, resized 568; 1,717 nets routed again | 1,202, 291, 0, 409; 2,241 nets | -- | -- | sign-off frozen |
| whitening rate | 50 RE/us a lane, 100 at two lanes | 50.000 RE/us | 100.02 RE/us | 50.000 | 100.02 | bench, workload run |
| latency | at most 24 cycles | 22 in the workload run, 23 at most over the bench runs | 21, 22 at most | 22, 23 at most | 21, 22 at most | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | 82 | 82 | 82 | bench, refresh run |
| hold buffers | at most 500, the SRAM-input delay cells aside | 124 (659) | 124 (666) | 120 (659) | 124 (666) | own layout report |
| SLVT share | at most 10% of the routed cells | 8.6% (4,104 of 47,790) | 9.5% (6,512 of 68,626) | 7.3% | 8.8% | own layout report |
| utilization | at most 2 points over the floorplan's | 54.38%, 2.16 over 52.22%, open item | 54.35%, 2.25 over 52.10%, open item | 54.18%, 1.96 over 52.22% | 54.05%, 1.95 over 52.10% | own layout report, target check |
| size | 124,000 cells at two lanes, 89,400 at one (twice the plan) | 42,482 synthesized | 61,521 | 42,654 | 61,724 | sign-off size |
| outline, pins, abstract | fixed at 3.0 | those of 3.0, LEF and pin table byte for byte | the same | 207.360 x 129.600 um | 231.552 x 144.720 um | sign-off goals and rebuilt, own target check |
| static IR drop | at most 3% a rail | 2.30% | 2.37% | 2.30% | 2.37% | sign-off ir |
| bit slices | every sliced register within 2 um of its slot | 2,698 at 0.000 um | 5,396 at 0.000 um | the same | the same | own slice check |
| scan | 16 chains balanced within one flop | 16 of 478 and 479, 12 new registers in 12 of them | 16 of 715 and 716, 12 new registers in 12 of them | 16 of 478 | 715 and 716 | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps | 23.0 ps, 213.8 ps | 26.9 ps, 220.2 ps | 23.0 ps, 213.8 ps | 27.0 ps, 220.2 ps | own layout report |
| spare cells | in the netlist, flops on the tree, out of the chains | 720, none used | 900, 4 used | 720 | 900 | own target check, Functional ECO |
| DRC, LVS | no violation beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean | sign-off drc, lvs |
| hand-off views | equal to a fresh build | 7 of 7 (`views/`) | 7 of 7 (`views_2l/`) | 7 of 7 | 7 of 7 | sign-off rebuilt |
| timing models | at most 5 ps optimistic against the routed block (read-back) | 7 of 7: port slacks 5.6 ps pessimistic to 0.1 optimistic at SS, 14.4 pessimistic to 0.1 optimistic at FF | 7 of 7: port slacks 10.9 ps pessimistic to 0.0 at SS, 7.2 pessimistic to 0.1 optimistic at FF | 7 of 7 | 7 of 7 | own read-back (`make handoff-check`) |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.
Power includes the 1.2 mW that sign-off adds to each SRAM, 10.8 mW in all.

## Status

Release 3.1's release run, `make signoff` in a clean checkout of commit
2f5e20e with empty build folders, rebuilt release 3.0's routed layout of
each level from commit 6196c31, checked the committed patch against the
synthesis of `rtl/`, made the ECO, the GDS and the hand-off, and ran the
whole sign-off and the project's own checks, one level after the other,
95 min 58 s in all:

| level | sign-off | own checks | time |
|---|---|---|---|
| `taveta_irc` | SIGNOFF PASS, 32 checks passed, among them `frozen`, `rebuilt` (7 of 7 on `views/`), `record` and the goals (power 28.17 mW, setup +23.4 ps, hold +5.4 ps); antenna, levels not applicable | 5 of 5, utilization pending | 41 min 8 s |
| `taveta_irc_2l` | SIGNOFF PASS, 32 checks passed, among them `frozen`, `rebuilt` (7 of 7 on `views_2l/`), `record` and the goals (power 41.94 mW, setup +23.3 ps, hold +5.5 ps); antenna, levels not applicable | 5 of 5, utilization pending | 54 min 50 s |

The own checks are the four-state reset, the scan shift through all 16
chains, the layout report (hold buffers, SRAM-input delay cells, SLVT share,
utilization, skew and insertion), the slices and the floorplan, scan, fetch
and spare targets. The routed utilization of both ECO layouts lies over the
2 points that the project allows above the floorplan's (2.16 and 2.25
points), because release 3.0's layouts had used 1.96 and 1.95 of them; it
stands in `signoff/pending` as `utilization-growth`, which the own checks
print as pending. Both final DEFs equal those of the working build from
which the committed views were made.

A first release run, in a clean checkout of commit 57ea1a6, also gave
SIGNOFF PASS at both levels, but the derivative's own checks failed 2 of 5:
its SLVT share was 10.5% (7,212 of 68,626) against 10%, and the spare ties
check of that commit still expected the four spares that the patch uses on
tie nets. The route stage of the ECO now takes cells that it made SLVT back
to LVT while the share lies above 9.5% (700 cells at two lanes, none at
one), and the check leaves the listed spares out (run record "Release 3.1
as a functional ECO").

Closed in release 3.1: the gain bound near the field's limit (design review
row DR33, by the 17-bit floor; the estimate gives 0.9975 at setting 8), the
reset `SCALE` that saturated an unconfigured block at two to four DMRS
symbols (now 7: unsaturated up to 836 rms at one to four), the reset
`LOADING` that covered four run ends (now 224: five, a split run included),
and the 13-bit floor limit. The IR drop in the window with the refresh
beside full data traffic is now run at both levels.

Open:

- `utilization-growth`: the routed utilization of the ECO layouts, 2.16
  points over the floorplan's at one lane and 2.25 at two, against 2.0.
  Without the buffers beside tapped start nets the one-lane layout reached
  2.09 points but missed setup by 16.1 ps with 132 slew violations on start
  nets, and the cone synthesized for area came out the same size.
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
  does not (DR49, open). Ignoring the flag on a continued run is an RTL
  change of the accumulator beyond this release.
- The ECO swaps data cells of the paths that its taps slow down to their
  SLVT twins (same footprint and wires), each listed: 630 start cells at
  one lane, and 443 at two after the route stage took 700 ECO cells back to
  LVT to bring the derivative's SLVT share from 10.5% to 9.5%; the frozen
  check counts them as resized start cells.
- The LVT recovery of the ECO keeps setup and hold margins but does not
  look at slew: in the derivative's release run the worst slew at SS is
  0.3175 ns at `u_factorize.eco_gate_cone_389/A1` against the limit of
  0.32 ns (it was 0.2892 ns before the recovery), inside the limit but
  short of the 5% that the ECO's repair keeps.
- The derivative's patch is placed without timing weights, because the
  timing-driven incremental placement stops with an internal error on its
  layout (tool notes).
- Kept from 3.0: the read elision rests on the SRAM holding its read data
  while its clock is gated; synthesis infers clock gates outside the RTL's
  wrapper (89 at one lane, 90 at two); the SRAM model is typical-only and
  its GDS cell empty, so power and IR drop are estimates; the output buffer
  of 11 rows loses a few cycles under random ready pauses on 20% of cycles
  on two of eight seeds; the locked bench's rate figure counts one interval
  short (100.02); mutant survivors argued in the specification; the rtl
  check leaves some compare points to random simulation, which the
  project's unit-by-unit proof covers.

## Continuous integration

CI (`.ci/run`) installs its packages, fetches the history of a shallow
clone, and calls `make test THREADS=4`, which runs its chains side by side
(`scripts/run_tests.sh`): the model, unit benches and bench of the one-lane
block; the derivative's bench; each level's placement followed by its
checks and proofs; and each level's ECO on release 3.0's rebuilt layout
followed by the proof of the patched netlist. The hand-off and the whole
sign-off runs are left to `make signoff`. The ECO steps rebuild release
3.0's layout of their level at 8 threads first, so CI takes longer than the
20 minutes it aims at. Step times from a run of `.ci/run` with an empty
HOME in a clean checkout of commit 2f5e20e, 26 min 40 s in all, beside the
release run on the same machine:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests | 48 s |
| units | unit benches of the front end (reset values and the wider floor among them), back end (at one, two and three lanes, and the pause bench at two) and factorization (its floor set too) | 626 s |
| bench | the bench, coverage and mutants through the sign-off command | 327 s |
| place | synthesis and the flow's own placement of `rtl/` | 141 s |
| check-design | constraints, macros and supplies of the placed design | 41 s |
| equiv | placed netlist against the synthesized one, that against the RTL unit by unit, and against release 1.2's and release 3.0's RTL unit by unit | 963 s |
| early | the sign-off command's early run on the placed design | 542 s |
| targets | floorplan, scan, fetch and spare targets of the placed design | 14 s |
| eco | release 3.0's layout rebuilt from 6196c31, the committed patch made again and compared, the patch applied and routed, the slice and final target checks | 1167 s |
| eco-equiv | the patched netlist against the synthesis of `rtl/` | 62 s |
| bench-2l | the derivative's top compared with `rtl/taveta_irc.sv` at two lanes, then its bench, coverage and mutants | 542 s |
| place-2l | the derivative's synthesis and the flow's own placement | 277 s |
| check-design-2l | the same checks on the derivative's placed design | 54 s |
| equiv-2l | the derivative's placed netlist against its synthesized one, that against its RTL unit by unit, and against release 3.0's | 794 s |
| early-2l | the sign-off command's early run on the derivative's placed design | 646 s |
| targets-2l | the derivative's floorplan, scan, fetch and spare targets | 14 s |
| eco-2l | the derivative's ECO, as `eco` | 1544 s |
| eco-equiv-2l | the derivative's patched netlist against its synthesis | 46 s |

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
| `make gds` | the released layout and its GDS: release 3.0's layout rebuilt from 6196c31 and the ECO applied, in the level's `eco/layout` folder |
| `make eco-patch`, `make eco-patch-check` | the ECO's patch made again from the start layout and the synthesis of `rtl/` into `eco/`, or compared with the committed one |
| `make eco-route`, `make eco-equiv`, `make eco-checks` | the patched layout; its netlist against the synthesis of `rtl/`; its slice and target checks |
| `make eco-frozen`, `make eco-image`, `make comparator-report` | the frozen table of the sign-off configuration; the picture of the patch; the worst setup path into `d_value` |
| `make equiv`, `make equiv-release`, `make equiv-rtl-3.0` | the placed netlist against the synthesized one and that against the RTL unit by unit; the synthesized netlist against release 1.2's and release 3.0's RTL unit by unit |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | each level to GDS through the ECO and its hand-off, its whole sign-off run and the project's checks, one level after the other (outside CI; 95 min 58 s on 15 cores from empty build folders in the release run of 3.1; run one at a time) |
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
go to `build/` and `build_2l/`. `make equiv-release`, `make equiv-rtl-3.0`
and every ECO target need the repository's history, since they take
release 1.2's sources from commit 6c0de11 and release 3.0's from 6196c31.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/`, `rtl_2l/` | SystemVerilog of the block, one module per file; the derivative's generated top |
| `designs/` | the derivative's design file (the one-lane block's is `design.json`) |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes, shared by both levels |
| `flow/` | floorplan, power grid, spares, scan, bit slices, placement, clock tree, routing, repair, Vt swap, hand-off, the ECO of release 3.1 (`flow/eco*`); `flow/taveta_irc_2l/` holds the derivative's settings |
| `eco/` | the committed gate-level patch of each level and its report |
| `views/`, `views_2l/` | the text views of each level's release, which sign-off compares with a fresh build |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table and derivative top generators and the test step runner |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script, proof scripts and tool notes |
