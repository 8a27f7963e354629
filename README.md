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

![floorplan with the units in colour](runs/layout_units.png)

The routed layout by unit (`make unit-image`): covariance SRAMs blue, factor
SRAMs yellow, `cov_accum` cyan, `factorize` magenta, `factor_fetch` red, the
lane's logic dark green and its bit-sliced registers bright green, the stream
units (`stream_in`, `packet_decode`, `dispatch`, `merge`, `stream_out`) purple.
The routed picture with its wires is `runs/layout_final.png`.

## Targets and results

The release run is `make signoff` in a clean checkout of commit d1bee23
(run record "Closure at one lane"): SIGNOFF PASS with 30 checks passed, and the
project's own checks passed, in 25 minutes. The same command on commit 1e1a9c1,
with the thread counts given on its command line, gave the same figures.
Figures are from the release run unless the row names another.

| target | specification | result | from |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | setup slack +44.5 ps at SS | sign-off slack |
| hold, every mode and corner | 8 ps uncertainty, also at FF | worst hold slack +5.5 ps (FF, `scan_in[10]` into a lane register) | sign-off slack |
| scan shift mode | 100 MHz, `scan_en` timed as an input | setup slack +3.80 ns at SS (`scan_en` to a scan enable pin) | sign-off slack |
| input stream (west) | input 450 ps, ready 400 ps from the mean clock arrival | met | sign-off sdc, slack |
| output stream (east) | outputs 650 ps, ready 650 ps | met | sign-off sdc, slack |
| whitening rate | at least 50 RE/us a lane | 50.000 RE/us | bench, workload run |
| latency | at most 24 cycles | 23 (22 in the workload run, 18 unloaded) | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | bench, refresh run |
| size | about 52,000 cells; one lane planned at 44,700 | 43,405 synthesized | run record "First synthesis and the lane count", sign-off size |
| outline | 1.6:1, 52% starting utilization, fixed at RTL freeze | 207.360 x 129.600 um, 52.08% at the floorplan | flow settings, own target check |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.41% (VDD), 2.34% (VSS) | sign-off ir |
| Vt mix | SLVT at most 35% of cells | 20.3% of the routed cells (8.7% at synthesis) | own layout report |
| bit slices | every sliced register within 2 um of its slot | 2,698 registers, farthest 0.000 um | own slice check |
| scan | 16 chains balanced within one flop | 16 chains of 477 and 478 registers, each shifted through | own scan shift simulation |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 24.6 ps, 180.0 ps at SS | own layout report |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | sign-off drc, lvs |
| power | workload at TT | 31.5 mW, 14.7 mW of it in the SRAMs | sign-off power |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way, and the power and IR figures that include it are estimates.

## Status

The second RTL freeze is declared at commit 2c10d06, for the lane count and
the pivot floor ("Taveta-IRC specification", section Outline). Its outline,
derived from the frozen netlist, is fixed in `flow/settings.tcl`, and the
sign-off goal `die_area_um2` is bounded by it. `make signoff` on commit
d1bee23 rebuilds that design from a clean checkout and signs it off: setup
and hold in both modes at SS, TT and FF, clocks, electrical limits,
placement, routing, the power grid, static IR drop, DRC, LVS, equivalence,
the bench on RTL and netlists, coverage, mutants, faults, the goals and the
record. `signoff/pending` lists no open item.

Closed since the first freeze at two lanes: the lane count set by the size
rule, the pivot floor (the gain of every antenna within 1.27 times the exact
whitening), input admission and the dispatch fix from the review of the
one-lane specification ("Taveta-IRC design review"), SRAM input hold by one
delay cell at each SRAM input (run record "SRAM input hold"), `scan_en` timed in
shift mode (run record "Scan enable in shift mode"), and the equivalence of the synthesized
netlist with the RTL, now proved unit by unit in under two minutes.

Open:

- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box.
- The smallest margins are hold at FF (+5.5 ps) and the latency bound at two
  and three lanes, which rests on the admission unit bench and not on a
  derivation. One lane is derived at 23 cycles.
- Three mutants survive. "Taveta-IRC specification", section Test, argues
  that no legal input can catch them. Two of the arguments rest on reading
  the RTL, not on a proof.
- The sign-off rtl check leaves 1,194 lane product registers to random
  simulation. The project's own unit-by-unit proof covers them.

## Continuous integration

CI (`.ci/run`) installs its packages and calls `make test THREADS=4`, which
runs three chains side by side (`scripts/run_tests.sh`). Step times from a
run of `.ci/run` in a clean checkout of commit 6229221, 4 min 54 s in all:

| step | what it runs | time |
|---|---|---|
| model | the reference model's unit tests | 6 s |
| units | unit benches of the front end, back end and factorization | 129 s |
| bench | the bench, coverage and mutants through the sign-off command | 150 s |
| place | synthesis and the flow through detailed placement | 29 s |
| check-design | constraints, macros and supplies of the placed design | 7 s |
| equiv | placed netlist against the synthesized one, and that against the RTL unit by unit | 88 s |
| early | the sign-off command's early run on the placed design | 173 s |
| targets | floorplan and scan targets of the placed design | 8 s |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`) |
| `make synth` | synthesis and the cell count by unit |
| `make place` | floorplan to detailed placement, with placed timing |
| `make gds` | clock tree, routing, fill and the GDS merge |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | everything to GDS, the whole sign-off run and the project's checks (outside CI, about 20 minutes on 15 cores; run one at a time) |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff` and its read-back |
| `make unit-image`, `make pin-table` | the picture above, and the pin table of the integration notes |

The flow repeats exactly at a fixed thread count. The recorded sign-off
figures were made with 8 threads, the default of every target but `make test`.

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools named in
the tool notes in `tools/` with their versions; OpenROAD and KLayout for pictures and
the GDS merge; Verilator; and Python 3.11 with pytest and NumPy. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`. Build results
go to `build/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, bit slices, placement, clock tree, routing, ECO, hand-off |
| `checks/` | the project's own checks |
| `scripts/` | the rsqrt table generator and the test step runner |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script and tool notes |
