# Taveta-IRC

Taveta-IRC whitens received vectors and channel-estimate columns against an
estimate of the interference covariance, ahead of the sorted-QR detector of a
5G handset modem's downlink receiver. One instance serves one 100 MHz carrier
at 30 kHz spacing: 273 RBs in 137 two-RB precoding groups, four receive
antennas and up to four layers. DMRS residuals are accumulated into a
covariance estimate for each group, each estimate is factored (LDL form with
diagonal loading, reciprocal square roots from a 64-entry table and two Newton
steps), and every vector and column is forward-substituted in one of two
lanes. The block is hardened as one flat ASAP7 partition at 1.0 GHz (SS,
0.63 V, 100 C) with nine `fakeram_256x64` SRAMs.

![routed layout](runs/layout_final.png)

## Targets and results

Figures are from the whole sign-off run at RTL freeze, commit 81132b0
(`runs/final_signoff.rst`, verdict SIGNOFF PASS), unless the row names another source.

| target | specification | result | from |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS with 5% OCV, 30 ps setup uncertainty | setup slack +42.8 ps at SS | sign-off slack |
| hold, every mode and corner | 8 ps uncertainty, also at FF | worst hold slack +3.0 ps (FF) | sign-off slack |
| scan shift mode | 100 MHz | setup slack +248.5 ps at SS | sign-off slack |
| input stream (west) | input 450 ps, ready 400 ps from the mean clock arrival | met | sign-off sdc, slack |
| output stream (east) | outputs 650 ps, ready 650 ps | met | sign-off sdc, slack |
| whitening rate | at least 100 RE/us | 100.02 RE/us | bench, workload run |
| latency | at most 24 cycles | 22 (18 unloaded) | bench |
| refresh of 137 groups | within 4,096 cycles | 82 cycles | bench, refresh run |
| size | about 52,000 cells (locked planned size 104,000) | 62,125 synthesized at LANES = 2 | `runs/first_synthesis.rst` |
| outline | 1.6:1, 52% starting utilization | 228.096 x 142.560 um, 52.5% at the floorplan | flow, sign-off placement |
| routing layers | signals M1 to M7, supply pins on M9 | signals M2 to M7, supply pins on M9 | sign-off routing, own target check |
| static IR drop | at most 3% a rail | 2.33% | sign-off ir |
| Vt mix | SLVT at most 35% of cells | 21.6% of the routed cells (10.0% at synthesis) | `make checks-final` |
| bit slices | every sliced register within 2 um of its slot | 5,396 registers, farthest 0.000 um | `make checks-final` |
| scan | 16 chains balanced within one flop | 16 chains of 690 and 691 flops, each shifted through | `make checks-final` |
| clock skew, insertion | 50 ps, 300 ps (the project's bounds) | 25.9 ps, 214.8 ps at SS | `make checks-final` |
| DRC, LVS | no violation beyond a stock block's | 0 DRC violations, LVS clean | sign-off drc, lvs |

The SRAM model has a typical corner only, so the SRAM's delays carry a 10%
derate each way and the power and IR figures that include it are estimates.

## Status

RTL freeze is declared at commit 81132b0, and the outline is fixed there
("Taveta-IRC specification", section Size). A whole sign-off run
on that commit, built from a clean work tree, gives SIGNOFF PASS: setup and
hold in both modes at SS, TT and FF, clocks, electrical limits, placement,
routing, the power grid, static IR drop, DRC, LVS, equivalence of the final
netlist with the synthesized one and with the RTL, the bench on RTL and
netlists, coverage, mutants and the goals (`runs/final_signoff.rst`).

Open:

- The equivalence checker finds no answer for the synthesized netlist
  against the RTL within its budget. The placed netlist is proved equal to
  the synthesized one, and sign-off's own RTL check passes on the final
  netlist. The item stands in `signoff/pending`, and CI lists it as a miss.
- The block is 62,125 cells against the specification's estimate of about
  52,000, at `LANES` = 2. One lane would be nearer the estimate but carries
  only 50 M RE/s (`runs/first_synthesis.rst`).
- The SRAM model has a typical corner only, and the platform ships no layout
  of it, so the GDS holds the SRAM as an empty cell that DRC and LVS treat as
  a black box.
- The smallest margin is hold at FF, 3.0 ps, at a factor SRAM's data input.
- `make signoff` on commit 181ddbd gave SIGNOFF PASS with the same figures,
  the record check included. Its own checks then passed except the target
  check's layout utilization, which counted fill cells (97.7%). The check was
  mended to leave fill out (commit 2c5e031) and passes on that layout at
  55.1%, with the other 16 targets. `make signoff` has not been run again
  since.

CI (`.ci/run`, which calls `make test`) runs the model's unit tests, the unit
benches, the bench with coverage and mutants through the sign-off command,
the flow through detailed placement with its design checks, the two
equivalence proofs, the early sign-off run on the placed design, and the
floorplan and scan target check.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`.ci/run`) |
| `make synth` | synthesis and the cell count by unit |
| `make place` | floorplan to detailed placement, with placed timing |
| `make gds` | clock tree, routing, fill and the GDS merge |
| `make views` | hand-off views: LEF, Liberty at SS and FF, SPEF, SDC, netlist |
| `make checks-final` | the project's own checks on the final layout |
| `make signoff` | everything to GDS, the whole sign-off run and the project's checks (outside CI, about 36 GB) |

The project needs the machine's `signoff` command, which is its sign-off;
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst` with their versions; OpenROAD and KLayout for pictures and
the GDS merge; Verilator; and Python 3.11 with pytest. The ASAP7 platform is
read in place from `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model, its tests and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, planted faults |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, scan, bit slices, placement, clock tree, routing, ECO |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, report excerpts and pictures |
| `tools/` | tool commands, synthesis script and tool notes |
