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

Release 2.0 is the block's next tape-out: synthesized, placed and routed
again from `rtl/`, with the function of release 1.2 bit for bit, the same
outline, ports, pins and abstract, and less power. The four factor SRAMs are
read only for a group's first vector, synthesis gates the clocks of
registers that hold their value, the scan chains are stitched again by
clock leaf after the tree, hold repair pads only what misses its margin, and
SLVT cells go back to LVT after routing ("Taveta-IRC specification",
section Release 2.0).

![release 2.0 by unit: SRAMs blue, spare cells yellow, factor fetch red, lane logic dark green, sliced registers green, covariance accumulator cyan, factorization magenta, stream units purple](runs/layout_release_2_0.png)

The routed layout of release 2.0 by unit (`make unit-image`), with the
SRAMs along the north edge. `u_factor_fetch` (red) lies in a band under the
factor SRAMs, between them and the lane that takes its factor word, and the
36 spare clusters (yellow) stand on a grid of 9 by 4. `runs/layout_final.png`
shows the routed layout with its wires.

## Releases

| release | commit | signed off by | changes |
|---|---|---|---|
| 1.0 | d1bee23 | `make signoff` in a clean checkout of d1bee23: SIGNOFF PASS, own checks pass (run record "Closure at one lane") | one lane, second RTL freeze at commit 2c10d06 |
| 1.1 | a3c6a53 | `make signoff` in a clean checkout of a3c6a53 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` and `rebuilt` judged), own checks pass, 23 min 26 s (run record "Release 1.1 as an ECO") | `FLOOR` at address 0x03, reset 12; 720 spare cells; a functional ECO on the 1.0 database |
| 1.2 | 6c0de11 | `make signoff` in a clean checkout of 6c0de11 with an empty build folder: SIGNOFF PASS (32 checks, `frozen` with `base_layers` and `rebuilt` judged), own checks pass, 32 min 34 s (run record "Release 1.2 as a metal-only ECO") | `FLOOR` resets to 9 and `LOADING` to 180; a metal-only ECO on the 1.1 database, six masks (V1 to M4) |
| 2.0 | 367a3a3 | `make signoff` in a clean checkout of 367a3a3 with an empty build folder: SIGNOFF PASS (31 checks, `rebuilt`, `record` and the goals judged), own checks pass, 30 min 5 s (run record "Release 2.0") | the function of 1.2 on a new base: factor reads elided, clock gates inferred, chains by clock leaf, hold repair to its margin only, Vt swap after routing, spares and `u_factor_fetch` placed by the base flow; pins and abstract of 1.2 |

Each release stays buildable from its own commit: `make signoff` in a
checkout of that commit builds it and runs its sign-off. The checkout of
a3c6a53 builds 1.0 from commit d1bee23 and 1.1 on top, and that of
6c0de11 builds 1.0 and 1.1 the same way and 1.2 on top, in worktrees that
need the repository's history. Each of those sign-offs compared the limits
and bench that were locked at its time. The lock has since taken release
1.2's bench and cases, which release 2.0 uses unchanged.

## Targets and results

The 2.0 figures below are from the release run, `make signoff` in a clean
checkout of commit 367a3a3 with an empty build folder, and the 1.2 figures
from the release run of 1.2 at commit 6c0de11.

| target | specification | 2.0 | 1.2 | from |
|---|---|---|---|---|
| workload power at TT | at most 28.3 mW (10% under 1.2) | 28.15 mW | 31.48 mW | sign-off power and goals |
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty; 2.0 keeps +20 ps | setup +23.4 ps at SS | +44.5 ps | sign-off slack and goals |
| hold, every mode and corner | 8 ps uncertainty; 2.0 keeps +5 ps at FF | +5.4 ps at FF | +5.5 ps | sign-off slack and goals |
| scan shift mode | 100 MHz, `scan_en` timed as an input | setup +3.81 ns at SS | +3.80 ns | sign-off slack |
| input and output streams | budgets of the specification (450/400 ps west, 650/650 ps east) | met | met | sign-off sdc, slack |
| whitening rate | at least 50 RE/us a lane | 50.000 RE/us | 50.000 | bench, workload run |
| latency | at most 24 cycles | 22 in the workload run, 18 unloaded | 22, 18 | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | 82 | bench, refresh run |
| hold buffers | at most 500, the 659 SRAM-input delay cells aside | 120 (63 on scan paths) | 2,391 | own layout report |
| SLVT share | at most 10% of the routed cells | 7.3% (3,444 of 47,282) | 20.3% | own layout report |
| utilization | 2.0: at most 2 points over the floorplan's | 54.18%, 1.96 points over the floorplan's 52.22% | 3.00 points | own layout report, target check |
| size | about 52,000 cells; one lane planned at 44,700 | 42,654 synthesized | 43,755 | sign-off size |
| outline, pins | 207.360 x 129.600 um, pins and abstract of 1.2 | the same; LEF and pin table byte for byte those of 1.2 | -- | sign-off goals, rebuilt |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | the same | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.30% (each rail) | 2.41% | sign-off ir |
| bit slices | every sliced register within 2 um of its slot | 2,698 registers, farthest 0.000 um | the same | own slice check |
| scan | 16 chains balanced within one flop | 16 chains of 478, each shifted through; 72 spare flops left out | 477 and 478 | own scan shift simulation, target check |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 23.0 ps, 213.8 ps at SS | 24.5 ps, 180.0 ps | own layout report |
| `u_factor_fetch` | between the factor SRAMs and the lane | band under the factor SRAMs, centroid at (154.55, 63.04) um, between the lane registers (top at 38.61 um) and the SRAMs (85.44 um) | west of the SRAMs | own target check |
| spare cells | 720 of 1.1's mix and grid, each in the netlist, flops on the tree, out of the chains | 720 in 36 clusters, farthest point 19.36 um from a cluster | 720, clocks tied low | own target check |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | the same | sign-off drc, lvs |
| hand-off views | equal to a fresh build | LEF, Liberty at SS and FF, SDC of both modes, pin table, chain file equal | the same | sign-off rebuilt |
| timing models | within 5 ps of the routed block (read-back) | inputs within 0.1 ps, outputs 3.3 to 5.7 ps pessimistic (14.4 ps at `scan_out`, FF) | -13.4 to +2.4 ps | own read-back (`make handoff-check`, 7 of 7) on the whole run at 4d66ef6 with the views stage of 0a8af06 |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.
Power includes the 1.2 mW that sign-off adds to each SRAM, 10.8 mW in all.

## Status

Release 2.0 is signed off. Its release run synthesized the block from
`rtl/`, ran the flow to GDS, made the hand-off and gave SIGNOFF PASS with 31
checks passed, among them the goals (rate, latency, refresh, die area, power,
setup and hold margins), `rebuilt` on the committed views and `record` against
`runs/signoff.csv`; frozen, antenna and levels were not applicable. The
project's own checks passed: four-state reset, scan shift through all 16
chains, the layout report (hold buffers, SRAM-input delay cells, SLVT share,
utilization, skew and insertion), the slices and 24 floorplan, scan, fetch
and spare targets. Its final DEF equals that of the whole run at commit
4d66ef6, from which the views were committed. `signoff/pending` lists no
open item.

Against release 1.2 the workload power fell by 3.33 mW, 10.6%: the four
factor SRAMs from 3.25 to 0.80 mW, the registers from 6.35 to 5.69 mW and
the hold repair from 0.14 mW to nearly nothing, while the clock tree rose
from 2.41 to 2.76 mW for the new gates and the clocked spare flops (run
record "Release 2.0", with the tables by unit, class, threshold voltage and
purpose).

Open:

- The specification's gain bound (1.27 times the exact whitening) is kept
  only at `FLOOR` settings 8 and 9, only for stored estimates that are
  positive semidefinite, and only where every loaded diagonal lies below
  the 13-bit floor's onset (262,112 LSBs at setting 9), by worst-case
  searches, not a proof. Near the field's limit one semidefinite estimate
  gives an antenna 1.968 times its exact gain at every setting from 8 to 12,
  the reset values of 1.0 to 2.0 included (`R - 179 I` at `LOADING` 180).
  Whether the block's rounding can produce it is not shown. Removing the
  miss needs a wider floor register, which release 2.0, holding 1.2's
  function bit for bit, does not add ("Taveta-IRC specification", section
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
- The synthesis infers 89 clock gates outside the RTL's `clock_gate`
  wrapper. The wrapper holds every gate that the RTL writes; the inferred
  ones are cells of the netlist, with their test enable tied to `scan_en`
  by the flow.
- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box.
- The smallest margins are the routed utilization, 0.04 points under its limit, the power, 0.15 mW under its target, hold at FF (+5.4 ps), and the latency bound at two and three lanes, which rests on the admission unit bench and not on a derivation. One lane is derived at 23 cycles.
- Three mutants survive, the same as in 1.0. "Taveta-IRC specification",
  section Test, argues that no legal input can catch them. Two of the
  arguments rest on reading the RTL, not on a proof.
- The sign-off rtl check leaves some compare points to random simulation
  (1,127 of 23,806, mostly lane product registers); the project's own unit-by-unit proof covers them.

## Continuous integration

CI (`.ci/run`) installs its packages and calls `make test THREADS=4`, which
runs three chains side by side (`scripts/run_tests.sh`). The routing, the
hand-off and the whole sign-off run are left to `make signoff`. Step times
from a run of `.ci/run` with an empty HOME in a clean checkout of commit
09bbe44, 5 min 55 s in all:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests | 18 s |
| units | unit benches of the front end, back end and factorization | 155 s |
| bench | the bench, coverage and mutants through the sign-off command | 174 s |
| place | synthesis and the flow through detailed placement | 59 s |
| check-design | constraints, macros and supplies of the placed design | 12 s |
| equiv | placed netlist against the synthesized one, that against the RTL unit by unit, and against release 1.2's RTL unit by unit | 253 s |
| early | the sign-off command's early run on the placed design | 215 s |
| targets | floorplan, scan, fetch placement targets of the placed design | 8 s |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`) |
| `make synth`, `make place`, `make gds` | synthesis, placement, routing and GDS in `build/layout` |
| `make equiv`, `make equiv-release` | the placed netlist against the synthesized one and that against the RTL unit by unit; the synthesized netlist against release 1.2's RTL unit by unit |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | everything to GDS and its hand-off, the whole sign-off run and the project's checks (outside CI, 30 minutes on 15 cores from an empty build folder in the release run; run one at a time) |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff` and its read-back |
| `make commit-views` | the release's text views copied into `views/` after a release run |
| `make power-table` | workload power by unit and class, leakage by Vt and cells by purpose, from the whole sign-off run |
| `make unit-image`, `make pin-table` | the picture by unit, and the pin table of the integration notes |

The flow repeats exactly at a fixed thread count. The recorded sign-off
figures were made with 8 threads, the default of every target but `make test`.

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools named in
the tool notes in `tools/` with their versions; OpenROAD and KLayout for pictures, the spare
placement and the GDS merge; Verilator; and Python 3.11 with pytest and NumPy. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results
go to `build/`. `make equiv-release` needs the repository's history, since
it takes release 1.2's sources from commit 6c0de11.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, spares, scan, bit slices, placement, clock tree, routing, repair, Vt swap, hand-off |
| `views/` | the text views of the release, which sign-off compares with a fresh build |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table generator and the test step runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script, proof scripts and tool notes |
