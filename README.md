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

Release 1.1 adds the configuration register `FLOOR`, which sets the pivot
floor of the factorization, and 720 spare cells for later metal-only
changes. It is a functional ECO on the routed database of release 1.0: the
gate-level patch is placed on free sites and only the touched nets are
routed again ("Taveta-IRC specification", section Release 1.1).

![release 1.1: the patch in red, its registers in yellow, the spare clusters in cyan](runs/layout_release_1_1.png)

The routed layout of release 1.1 (`make eco-gds`), with the SRAMs along the
north edge: the floor logic of the patch (red) beside the covariance SRAMs
whose read data it takes, the three `cfg_floor` registers (yellow) and the
36 spare clusters (cyan). The routed picture with its wires is
`runs/layout_final.png`, and the 1.0 layout by unit is
`runs/layout_units.png`.

## Releases

| release | commit | signed off by | changes |
|---|---|---|---|
| 1.0 | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03 (settings 8 to 12, reset 12 = the floor of 1.0, so that an unwritten `FLOOR` gives 1.0's outputs bit for bit); 720 spare cells; made as an ECO on the 1.0 database: a patch of 566 cells, 52 gates removed, no start cell moved (run record "Release 1.1 as an ECO") |

Release 1.0 stays buildable in two ways. The tree's `rtl/` and flow
scripts are still those of 1.0, so `make gds` builds its layout in
`build/layout`; and `make eco-start` rebuilds it from commit d1bee23's own
files in `build/release_1.0`, which is the start of the ECO. Its sign-off
is `make signoff` in a checkout of d1bee23.

## Targets and results

The figures below are from the release run of 1.1, `make signoff` in a
clean checkout of commit a3c6a53 with an empty build folder, unless the
row names another run.

| target | specification | result | from |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | setup slack +44.5 ps at SS | sign-off slack |
| hold, every mode and corner | 8 ps uncertainty, also at FF | worst hold slack +5.8 ps at FF (a scan link in `stream_out`) | sign-off slack |
| scan shift mode | 100 MHz, `scan_en` timed as an input | setup slack +3.80 ns at SS (`scan_en` to a scan enable pin) | sign-off slack |
| input stream (west) | input 450 ps, ready 400 ps from the mean clock arrival | met | sign-off sdc, slack |
| output stream (east) | outputs 650 ps, ready 650 ps | met | sign-off sdc, slack |
| whitening rate | at least 50 RE/us a lane | 50.000 RE/us | bench, workload run |
| latency | at most 24 cycles | 23 (22 in the workload run, 18 unloaded) | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | bench, refresh run |
| size | about 52,000 cells; one lane planned at 44,700 | 43,746 synthesized (43,405 in 1.0) | sign-off size |
| outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | 207.360 x 129.600 um, 52.08% at the floorplan, 55.08% routed | sign-off goals, own target check |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.41% (VDD) | sign-off ir |
| Vt mix | SLVT at most 35% of cells | 20.3% of the routed cells | own layout report |
| bit slices | every sliced register within 2 um of its slot | 2,698 registers, farthest 0.000 um | own slice check |
| scan | 16 chains balanced within one flop | nine chains of 477 and seven of 478, each shifted through; 72 spare flops left out | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 24.5 ps, 180.0 ps at SS | own layout report |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | sign-off drc, lvs |
| power | workload at TT | 31.5 mW, 14.7 mW of it in the SRAMs | sign-off power |
| ECO | no start cell moved, ports, pins and clock tree kept | 1,252 cells added, 52 removed, 0 moved, 931 nets routed again | sign-off frozen, goals |
| spare cells | about 1 to 2% of the cells, every point within about 20 um | 720 cells (1.44%), farthest point 19.43 um | ECO spare stage |
| hand-off views | equal to a fresh build | LEF, Liberty at SS and FF, SDC of both modes, pin table, chain file equal | sign-off rebuilt |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.

## Status

Release 1.1 is signed off. Its release run rebuilt release 1.0 from
commit d1bee23, made the ECO, its GDS and hand-off, and gave SIGNOFF PASS
with 32 checks passed (`frozen` against the 1.0 database and `rebuilt` on
the committed views among them; antenna and levels not applicable), and
the project's own checks passed on the ECO's layout: four-state reset,
scan shift through all 16 chains, the layout report, the slices and the
17 floorplan and scan targets. `signoff/pending` lists no open item.

Open:

- The specification's gain bound (1.27 times the exact whitening) is kept
  only at `FLOOR` settings 8 and 9, and only for stored estimates that are
  positive semidefinite, by a worst-case search of four seeds, not a proof.
  The search found semidefinite estimates at LOADING 1 with 6.49 times the
  exact gain at settings 11 and 12 (12 is the reset value and the floor of
  release 1.0) and 1.53 at setting 10. Estimates left indefinite by
  rounding, forgetting or saturation exceed the bound at every setting
  ("Taveta-IRC specification", section Pivot accuracy), and the advice of a
  LOADING of at least 46 at the reset values rests on a derivation that
  was not simulated. Release 1.0's claim of the bound was wrong, and its
  reset values of `FLOOR` and `LOADING` lie outside these limits.
- The floor is held to 13 bits, so at settings below 12 it stops growing
  at loaded diagonals of 2^(k+9) LSBs and more. A wider floor would need a
  wider pivot comparator, which has 41 ps of setup slack.
- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box.
- The smallest margins are hold at FF (+5.8 ps), the placed utilization,
  3.00 points over the floorplan's (the target check's limit), and the
  latency bound at two and three lanes, which rests on the admission unit
  bench and not on a derivation. One lane is derived at 23 cycles.
- Three mutants survive, the same as in 1.0. "Taveta-IRC specification",
  section Test, argues that no legal input can catch them. Two of the
  arguments rest on reading the RTL, not on a proof.
- The sign-off rtl check leaves 1,168 lane product registers to random
  simulation. The project's own unit-by-unit proof of the 1.1 RTL covers
  them.

## Continuous integration

CI (`.ci/run`) installs its packages and calls `make test THREADS=4`, which
runs three chains side by side (`scripts/run_tests.sh`). The unit benches,
the bench, coverage and mutants run on release 1.1 (the tree with
`eco/floor.patch` applied, in `build/eco/src`). The placement steps run the
tree's 1.0 flow, whose database is the ECO's start. The ECO itself, its
routing and the whole sign-off run are left to `make signoff`. Step times
from a run of `.ci/run` with an empty HOME in a clean checkout of commit
87483c9, 5 min 56 s in all:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests, with FLOOR and the gain cases | 16 s |
| units | unit benches of the front end, back end and factorization, on 1.1 | 153 s |
| bench | the bench, coverage and mutants of 1.1 through the sign-off command | 179 s |
| place | synthesis and the 1.0 flow through detailed placement | 39 s |
| check-design | constraints, macros and supplies of the placed design | 10 s |
| equiv | placed netlist against the synthesized one and that against the RTL unit by unit, then the synthesis of the 1.1 RTL against it unit by unit | 240 s |
| early | the sign-off command's early run on the placed design | 234 s |
| targets | floorplan and scan targets of the placed design | 15 s |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`) |
| `make synth`, `make place`, `make gds` | the 1.0 flow of the tree: synthesis, placement, routing and GDS in `build/layout` |
| `make eco-start` | release 1.0 rebuilt from commit d1bee23's own files in `build/release_1.0`, the ECO's start |
| `make eco-src`, `make eco-synth` | the copy of the tree with `eco/floor.patch` applied, and its synthesis |
| `make eco-gds`, `make eco-figures` | the ECO to GDS in `build/eco/layout`, its pictures, and its timing and power beside the start's |
| `make eco-equiv`, `make eco-checks` | the ECO's netlist against the new synthesis and the new RTL unit by unit; the project's own checks on its layout |
| `make eco-gates` | the gate-level patch `eco/floor_gates.v` written again from `eco/floor_gates.sv` |
| `make signoff` | release 1.1 from the 1.0 start to GDS and its hand-off, the whole sign-off run and the project's checks (outside CI, about 30 minutes on 15 cores; run one at a time) |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff` of release 1.1 and its read-back |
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
repository's history, since it reads commit d1bee23 with `git archive`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/` | SystemVerilog of release 1.0, one module per file (release 1.1 is this with `eco/floor.patch` applied) |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, bit slices, placement, clock tree, routing, repair, the ECO's stages, hand-off |
| `eco/` | release 1.1: the RTL and test patch, the gate-level patch and its source, the design file of the patched copy |
| `views/` | the text views of release 1.1, which sign-off compares with a fresh build |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table generator and the test step runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script and tool notes |
