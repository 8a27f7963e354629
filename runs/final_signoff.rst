Whole sign-off run at RTL freeze
================================

Commit 81132b0 was built in a clean work tree by ``make gds`` (synthesis, floorplan to
detailed routing, fill, GDS merge; 4 minutes 19 seconds on 8 threads) and judged by a whole
``signoff run signoff/taveta_irc.toml --record`` beside a copy of the locked folder, 36 minutes.
The verdict::

  SIGNOFF PASS taveta_irc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``antenna`` is not applicable because the kit has no antenna rules. ``record`` wrote the 21 main
figures to ``runs/signoff.csv`` in this run; later runs are compared with it. The run differs from
the first whole run ("First whole sign-off run") only in the dispatcher's register names, so
every timing and layout figure is the same.

Excerpt of report.json:

==========================  =============================================================
check                       figures
==========================  =============================================================
size                        62,125 synthesized cells, 61,831 logic cells, 11,050 registers
bench                       re_per_us 100.02, latency 22 (18 unloaded), refresh 82 cycles
coverage                    lines 99.3%, branches 98.7%
mutants                     93.3% of all, 90% of control
placement                   die 228.096 x 142.560 um, core 30,935 um2, 70,646 cells,
                            utilization 55.1%
slack, func                 setup +42.8 / +125.9 / +163.0 ps, hold +21.9 / +11.8 / +3.0 ps
                            (SS / TT / FF)
slack, shift                setup +248.5 / +306.7 / +339.8 ps, hold as func
clocks                      latency 206 ps at SS, skew 21.9 ps, port skew 9.9 ps,
                            register clock slew 25.4 ps at TT
routing                     563,767 um of wire, 752,216 vias, 0 router violations,
                            no signal wire on M1, M8 or M9
drc                         0 violations, 30,177 stock markers
power (TT, workload)        47.4 mW, 17.4 mW of it in the SRAMs (estimate: typical-only
                            SRAM model plus the specification's 1.2 mW for each SRAM)
ir                          2.33% (16.3 mV) worst drop, limit 3%
==========================  =============================================================

The closest margin is hold at FF, 3.0 ps, at ``wd_in[50]`` of factor SRAM 3 (from the routed
timing record). The flow's routed repair stage can add margin there (``eco_hold_margin`` in
``flow/settings.tcl``); it was not needed for this run.

Not covered by this run: the project's own checks, which ``make signoff`` runs after the sign-off
command (``make checks-final``), and the proof of the synthesized netlist against the RTL by the
equivalence checker, which ends with no answer and stands open in ``signoff/pending``.

make signoff
------------

``make signoff`` was then run in the clean work tree at commit 181ddbd, which fixes the outline
in the flow settings. It rebuilt every stage (4 minutes), and the sign-off command gave::

  SIGNOFF PASS taveta_irc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the same figures, so the frozen outline reproduces the layout, and ``record`` (23 of 23
items) holds them to ``runs/signoff.csv``. ``goals`` now has four items, the fourth the die
area against the frozen outline. The project's checks that follow gave:

======================  ================================================================
check                   result
======================  ================================================================
four-state reset        6 of 6 items pass (ports known from the third reset edge on)
scan shift              16 of 16 chains pass on the final netlist, 690 and 691 flops,
                        755 or 756 random bits each
layout report           utilization 52.47% at the floorplan and 55.11% routed, SLVT 21.6%
                        of 70,646 cells, clock skew 25.9 ps over the flops, insertion
                        214.8 ps at SS (SRAM clock pins at 195 to 201 ps)
slices                  5,396 registers, farthest 0.000 um from the slot
floorplan and scan      16 of 17 pass; layout utilization FAIL at 97.72%
targets
======================  ================================================================

The failing item counted fill cells in the layout's utilization. After the check was mended to
leave them out (commit 2c5e031), it passes on the same layout at 55.11%, with the other 16 items.
