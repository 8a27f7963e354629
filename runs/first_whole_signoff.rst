First whole sign-off run
========================

The routed layout of commit 7dbf139 (``make gds``: synthesis, floorplan to detailed routing,
fill and the GDS merge) was judged by a whole ``signoff run signoff/taveta_irc.toml`` in a
clean work tree, 37 minutes on the machine. Every check that has something to judge passed
its items. The verdict was FAIL only because the open-items list still named checks that no
longer failed, and one check was open:

::

  PASS  design, size, bench, coverage, mutants, goals, faults
  OPEN  rtl   3 of 11071 registers' next states differ from the RTL:
              u_dispatch.history_q[0][1], u_dispatch.history_q[1][1], u_dispatch.vec_ready_q
  OPEN  record  runs/signoff.csv has no row for taveta_irc
  FAIL  (22 checks) fail pending/*: nothing fails under the pending row ...: remove the row

The check's own list of points also gave ``only in the final netlist:
u_dispatch.history_q[0][8]`` and ``[1][8]``. The dispatcher's lane history was declared
``[8:1]``; the RTL reader named its bits from 0 and the netlist from 1, so the registers were
paired one place apart, and only the two ends of each shift register (bit 1 and the ready flop
that reads bit 9) showed a difference. The gate-level runs of the bench and the equivalence of
the final netlist with the synthesized one both passed on the same netlist. The history is now
declared ``[7:0]``, with the same function (commit 81132b0), and the open items were cleared.

Figures of this run:

==================================  ================================
figure                              value
==================================  ================================
synthesized cells (logic cells)     62,125 (61,831)
placed cells, cell area             70,646, 10,594 um2
die, core                           228.096 x 142.560 um, 30,935 um2 core
utilization (cells, taps, macros)   55.1%
setup slack func SS / TT / FF       42.8 / 125.9 / 163.0 ps
hold slack func SS / TT / FF        21.9 / 11.8 / 3.0 ps
setup slack shift SS / TT / FF      248.5 / 306.7 / 339.8 ps
clock latency, skew, port skew      206 ps, 21.9 ps, 9.9 ps at SS
largest register clock slew (TT)    25.4 ps (limit 60)
wire length, vias                   563,767 um, 752,216
router and DRC violations           0 and 0 (30,177 stock markers)
power (workload, TT)                47.4 mW, 17.4 mW of it in the SRAMs
static IR drop                      2.33% (16.3 mV), limit 3%
coverage lines / branches           99.3% / 98.7%
mutants caught all / control        90% / 90%
==================================  ================================

Not judged in this run: the locked limits (the clean work tree had no copy of the locked
folder beside it, so ``lock`` printed N/A; ``signoff lock`` passes in the project). The SRAM
has a typical view only, so its delays carry 10% derate each way and the power figure is an
estimate.
