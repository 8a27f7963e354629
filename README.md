# Taveta-IRC

Taveta-IRC whitens received vectors and channel-estimate columns against an
estimate of the interference covariance, ahead of the sorted-QR detector of a
5G handset modem's downlink receiver. DMRS residuals are accumulated into a
covariance estimate for each of the 137 two-RB precoding groups of a 100 MHz
carrier, each estimate is factored (LDL form with diagonal loading,
reciprocal square roots from a 64-entry table and two Newton steps), and every
vector and column is forward-substituted in a whitening lane. The block is
built with one lane (`LANES` = 1), which whitens 250 M vectors/s, 50 M RE/s at
four layers. It is hardened as one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine `fakeram_256x64` SRAMs.

Release 1.2 resets the configuration registers `FLOOR` and `LOADING` to
values inside the specification's limits (setting 9 and 180). It is a
metal-only ECO on the routed database of release 1.1: five spare AO22 gates
that 1.1 placed are rewired, and only their 15 nets are routed again, up to
M4, so that no cell and no base layer changes and six masks (V1 to M4) are
made again ("Taveta-IRC specification", section Release 1.2). Release 1.1
added the register `FLOOR` and 720 spare cells as a functional ECO on
release 1.0.

![release 1.2: the rewired spares in red, their registers in yellow, the new nets in magenta, the other spares in cyan](runs/layout_release_1_2.png)

The routed layout of release 1.2 (`make eco-gds`), with the SRAMs along the
north edge and the 36 spare clusters in cyan. The five rewired spares (red)
stand in the west half beside `packet_decode`, whose configuration
registers (yellow) they drive. `runs/layout_release_1_2_zoom.png` shows that
part with its new nets, `runs/layout_final.png` the routed layout with its
wires, `runs/layout_release_1_1.png` the patch of 1.1, and
`runs/layout_units.png` the 1.0 layout by unit.

## Releases

| release | commit | signed off by | changes |
|---|---|---|---|
| 1.0 | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03 (settings 8 to 12, reset 12 = the floor of 1.0, so that an unwritten `FLOOR` gives 1.0's outputs bit for bit); 720 spare cells; made as an ECO on the 1.0 database: a patch of 566 cells, 52 gates removed, no start cell moved (run record "Release 1.1 as an ECO") |
| 1.2 | 6c0de11 | `make signoff` in a clean checkout of 6c0de11 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` with `base_layers` and `rebuilt` judged), own checks pass, 32 min 34 s (run record "Release 1.2 as a metal-only ECO") | `FLOOR` resets to 9 and `LOADING` to 180; made as a metal-only ECO on the 1.1 database: five spare AO22 gates rewired, 15 nets routed again up to M4, no cell added, removed, moved or resized, six masks (V1 to M4) made again (run record "Release 1.2 as a metal-only ECO") |

Each release stays buildable from its own commit. `make eco-start` checks
out commit a3c6a53 in a worktree (`build/release_1.1/src`) and builds
release 1.1 there with that commit's own files; that build in turn
rebuilds release 1.0 from commit d1bee23 (`git archive`), which is the
start of 1.1's ECO. The 1.1 database is the start of release 1.2, so it
never comes from a cache or a committed database. The tree's `rtl/` and
layout flow are still those of 1.0, so `make gds` also builds the 1.0
layout in `build/layout`. The sign-off of each release is `make signoff`
in a checkout of its commit.

## Targets and results

The figures below are from the release run of 1.2, `make signoff` in a
clean checkout of commit 6c0de11 with an empty build folder, unless the row
names another run.

| target | specification | result | from |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | setup slack +44.5 ps at SS | sign-off slack |
| hold, every mode and corner | 8 ps uncertainty, also at FF | worst hold slack +5.5 ps at FF (`scan_in[10]` to a lane register) | sign-off slack |
| scan shift mode | 100 MHz, `scan_en` timed as an input | setup slack +3.80 ns at SS (`scan_en` to a scan enable pin) | sign-off slack |
| input stream (west) | input 450 ps, ready 400 ps from the mean clock arrival | met | sign-off sdc, slack |
| output stream (east) | outputs 650 ps, ready 650 ps | met | sign-off sdc, slack |
| whitening rate | at least 50 RE/us a lane | 50.000 RE/us | bench, workload run |
| latency | at most 24 cycles | 23 (22 in the workload run, 18 unloaded) | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | bench, refresh run |
| size | about 52,000 cells; one lane planned at 44,700 | 43,755 synthesized from the 1.2 RTL (43,405 in 1.0); the layout's cells are those of 1.1 | sign-off size |
| outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | 207.360 x 129.600 um, 52.08% at the floorplan, 55.08% routed | sign-off goals, own target check |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.41% (VDD) | sign-off ir |
| Vt mix | SLVT at most 35% of cells | 20.3% of the routed cells | own layout report |
| bit slices | every sliced register within 2 um of its slot | 2,698 registers, farthest 0.000 um | own slice check |
| scan | 16 chains balanced within one flop | nine chains of 477 and seven of 478, each shifted through; 72 spare flops left out | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 24.5 ps, 180.0 ps at SS | own layout report |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | sign-off drc, lvs |
| power | workload at TT | 31.5 mW, 14.7 mW of it in the SRAMs | sign-off power |
| metal-only ECO | no cell added, removed, moved or resized; ports, pins, placement, base layers, clock tree and the M8, M9, V7, V8 supply layers kept | 0 added, 0 removed, 0 moved, 0 resized, 15 nets routed again | sign-off frozen, goals |
| masks made again | as few as the change needs, listed | six: V1, M2, V2, M3, V3, M4 | own GDS comparison (`make eco-layers`) |
| spare cells | about 1 to 2% of the cells, every point within about 20 um | 720 cells placed in 1.1 (1.44%), farthest point 19.43 um; 5 AO22 used, 715 left | 1.1's spare stage, rewire report |
| hand-off views | equal to a fresh build | LEF, Liberty at SS and FF, SDC of both modes, pin table, chain file equal | sign-off rebuilt |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.

## Status

Release 1.2 is signed off. Its release run rebuilt releases 1.0 and 1.1
from their own commits, rewired the spares, routed their nets, made the GDS
and hand-off, and gave SIGNOFF PASS with 32 checks passed (`frozen`
against the 1.1 database with `base_layers` and the M8, M9, V7 and V8
layers held, and `rebuilt` on the committed views, among them; antenna and
levels not applicable). The project's own checks passed on the ECO's
layout: four-state reset with the new values, scan shift through all 16
chains, the layout report, the slices and the 17 floorplan and scan
targets. The own GDS comparison lists the six masks made again.
`signoff/pending` lists no open item.

Open:

- The specification's gain bound (1.27 times the exact whitening) is kept
  only at `FLOOR` settings 8 and 9, only for stored estimates that are
  positive semidefinite, and only where every loaded diagonal lies below
  the 13-bit floor's onset (262,112 LSBs at setting 9), by worst-case
  searches, not a proof. Near the field's limit one semidefinite estimate
  gives an antenna 1.968 times its exact gain at every setting from 8 to 12,
  the reset values of 1.0, 1.1 and 1.2 included (`R - 179 I` at `LOADING`
  180). Whether the block's rounding can produce it is not shown, and
  removing the miss needs a wider floor register, an RTL change outside a
  metal-only release ("Taveta-IRC specification", section Diagonals near
  the field's limit; design review row DR33, open).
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
  `LOADING` 16 as the first beats after every reset. A run that ends
  before the writes keeps a factor made at 9 and 180 until its next
  refresh (DR29).
- The floor is held to 13 bits, so at settings below 12 it stops growing
  at loaded diagonals of `2^(F+9) - 2^(F-4)` LSBs. A wider floor would
  need a wider pivot comparator, which has 41 ps of setup slack.
- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box.
- The smallest margins are hold at FF (+5.5 ps), the placed utilization,
  3.00 points over the floorplan's (the target check's limit), and the
  latency bound at two and three lanes, which rests on the admission unit
  bench and not on a derivation. One lane is derived at 23 cycles.
- Three mutants survive, the same as in 1.0. "Taveta-IRC specification",
  section Test, argues that no legal input can catch them. Two of the
  arguments rest on reading the RTL, not on a proof.
- The sign-off rtl check leaves 1,194 compare points, mostly lane product
  registers, to random simulation. The project's own unit-by-unit proof of
  the 1.2 RTL covers them.
- The ECO's routing holds every other net as special wires, to which the
  router applies some end-of-line rules differently. The check of the
  spliced layout and sign-off's DRC found nothing in the final layout, but
  the router itself did not see those rules. The GDS comparison is by area,
  so a shape moved within the same area of a mask would not be listed.

## Continuous integration

CI (`.ci/run`) installs its packages and calls `make test THREADS=4`, which
runs three chains side by side (`scripts/run_tests.sh`). The model step runs
the model tests of the tree and of release 1.2 (the tree with
`eco/floor.patch` and `eco/defaults.patch` applied, in `build/eco/src`), and
the unit benches, the bench, coverage and mutants run on release 1.2. The
placement steps run the tree's 1.0 flow. The ECO, its routing and the whole
sign-off run are left to `make signoff`. Step times from a run of `.ci/run`
with an empty HOME in a clean checkout of commit 6c0de11, 6 min 1 s in all:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests, of the tree and of release 1.2 | 35 s |
| units | unit benches of the front end, back end and factorization, on 1.2 | 147 s |
| bench | the bench, coverage and mutants of 1.2 through the sign-off command | 170 s |
| place | synthesis and the 1.0 flow through detailed placement | 38 s |
| check-design | constraints, macros and supplies of the placed design | 12 s |
| equiv | placed netlist against the synthesized one and that against the RTL unit by unit, then the synthesis of the 1.2 RTL against it unit by unit | 222 s |
| early | the sign-off command's early run on the placed design | 216 s |
| targets | floorplan and scan targets of the placed design | 20 s |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`) |
| `make synth`, `make place`, `make gds` | the 1.0 flow of the tree: synthesis, placement, routing and GDS in `build/layout` |
| `make eco-start` | release 1.1 built by commit a3c6a53's own files in a worktree, `build/release_1.1/src`, the start of the ECO (and there release 1.0 from commit d1bee23) |
| `make eco-src`, `make eco-synth` | the copy of the tree with `eco/floor.patch` and `eco/defaults.patch` applied, and its synthesis |
| `make eco-route`, `make eco-gds` | the spares rewired and their nets routed, to GDS in `build/eco/layout`, with the pictures |
| `make eco-layers`, `make eco-figures` | the masks that differ from 1.1's GDS; timing and power beside the start's |
| `make eco-equiv`, `make eco-checks` | the ECO's netlist against the new synthesis and the new RTL unit by unit; the project's own checks on its layout |
| `make signoff` | release 1.2 from the 1.1 start to GDS and its hand-off, the whole sign-off run and the project's checks (outside CI, 33 minutes on 15 cores from an empty build folder in the release run; run one at a time) |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff` of release 1.2 and its read-back |
| `make commit-views` | the release's text views copied into `views/` after a release run |
| `make unit-image`, `make pin-table` | the 1.0 picture by unit, and the pin table of the integration notes |

The flow repeats exactly at a fixed thread count. The recorded sign-off
figures were made with 8 threads, the default of every target but `make test`.

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools named in
the tool notes in `tools/` with their versions; OpenROAD and KLayout for pictures and
the GDS merge; Verilator; and Python 3.11 with pytest and NumPy. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results
go to `build/`. `make eco-start`, and so `make signoff`, needs the
repository's history, since it checks out commit a3c6a53 in a worktree,
which reads commit d1bee23 with `git archive`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/` | SystemVerilog of release 1.0, one module per file (release 1.2 is this with `eco/floor.patch` and `eco/defaults.patch` applied) |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, bit slices, placement, clock tree, routing, repair, the metal-only ECO's stages, hand-off |
| `eco/` | the patches of release 1.1 (`floor.patch`) and 1.2 (`defaults.patch`), the registers that 1.2 rewires, the design file of the patched copy |
| `views/` | the text views of the release (1.2, equal to 1.1's), which sign-off compares with a fresh build |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table generator and the test step runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script and tool notes |
