SRAM input hold
===============

Both runs start from the one-lane netlist of commit acc5192 (41,946 cells by synthesis) and go
from the placed design through the clock tree, global routing and detailed routing with 6
threads. The run before is the flow of acc5192 (run 10 of the run table). The run after is the
flow of commit 2fe108e, which adds the delay cells (73a0cca) and the scan enable change of
"Scan enable in shift mode" (run 11). Timing figures are the flow's own (placement or global-route
parasitics, and the routed design's own extraction), unless the row names the sign-off run.

Cause
-----

The SRAM takes its inputs 50 ps after its clock edge, and its clock is balanced with the
registers. The flops that drive it stand in the channel beside its pins, with 30 to 45 ps of
clock-to-output at FF. Before repair, 461 of the 659 driven SRAM inputs missed hold at FF, the
worst by 30 ps::

  u_cov_accum.estimate[11][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)    122.4 ^
  u_cov_accum.estimate[11][3]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)    167.2 v
  u_cov_store.g_bank[2].u_sram.u_macro/wd_in[15] (fakeram_256x64) 168.2 v
  u_cov_store.g_bank[2].u_sram.u_macro/clk                        146.2 ^
  library hold time                                  50.00
  slack (VIOLATED)                                  -30.2

Hold repair mended these with about four buffers an input. Of the 3,878 hold buffers in the
routed design, 1,932 drive a path that ends at an SRAM input.

Fix
---

Each SRAM input other than the clock is driven through one ``HB4xp67_ASAP7_75t_L``, placed at its
pin before the tree is built and kept from repair by dont_touch. The cell choice is derived in
"Taveta-IRC specification", section Clocking and reset. With it no SRAM input misses hold at FF
before repair (worst +3.6 ps, median +28.9 ps), and the worst write path at SS keeps 246 ps of
setup slack.

An earlier SRAM clock was tried first on the same placed design, and neither trial was kept:

- A temporary delay cell between each SRAM wrapper gate and its macro while the tree was built,
  taken out afterwards, put the SRAM clocks only 17 to 23 ps ahead of the register mean at SS.
  The tree builder hung the gates no higher to make up for the temporary cell, and the worst SRAM
  input still missed hold by 14 ps at FF.
- Moving each wrapper gate one level up the built tree gave 12 to 48 ps at SS, uneven between the
  SRAMs, and a worst SRAM input hold of -20.7 ps at FF.

The repair still adds 456 buffers that reach only SRAM inputs. It pads every end that meets
hold by less than about 20 ps at FF, and 204 SRAM inputs lay between +3.6 and +20 ps before
repair. After the tree's repair every SRAM input has at least +19.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers at the clock tree
     - 2,878
     - 1,884
   * - hold buffers after global routing
     - 1,000
     - 939
   * - hold buffers in the routed design
     - 3,878
     - 2,823
   * - of these, reaching an SRAM input
     - 1,932
     - 484
   * - of these, reaching only scan inputs (SI)
     - 1,625
     - 1,985
   * - of these, reaching only register data inputs (D)
     - 321
     - 354
   * - SRAM input delay cells
     - 0
     - 659
   * - routed cells, without taps and fill
     - 49,158
     - 48,863
   * - power at TT, default activity
     - 229 mW
     - 227 mW
   * - worst SRAM input hold at FF before repair
     - -30.2 ps
     - +3.6 ps
   * - worst SRAM input setup at SS before repair
     - +315.9 ps
     - +246.0 ps
   * - worst routed setup at SS, flow
     - +30.9 ps
     - +30.0 ps
   * - worst routed hold at FF, flow
     - +6.3 ps
     - +6.4 ps
   * - worst hold at FF, sign-off
     - not run
     - +6.0 ps (both modes)

Power is that of ``report_power`` at TT on the routed design and its SPEF, with the timer's
default activity and not the workload. It covers the SRAMs by their typical-only view and is an
estimate.

The scan input buffers rose by 360. The delay cells take sites in the SRAM channels, so placement
and the tree differ between the two runs (423 and 427 clock buffers), and the shift paths between
chain neighbours on different gated branches need more hold padding. This was not examined
further. The same flow without the scan enable change gave 2,791 hold buffers (1,878 and 913).

On the RTL of commit 32054dc (43,411 cells by synthesis, run 12) the same flow put in 2,123 hold
buffers (1,160 at the tree and 963 after global routing). Of the 2,122 left in the routed design,
535 reach an SRAM input. The routed design had +29.7 ps of setup at SS and +1.5 ps of hold at FF by the flow's extraction.
That hold margin is small and was not judged by the sign-off command.

Not checked: the sign-off checks other than sdc, constrained, exceptions, slack, clocks and
electrical, and no sign-off check on the run before. Equivalence, DRC, LVS, IR drop, the workload
power, the GDS merge and the scan shift simulation were not run on either layout.
