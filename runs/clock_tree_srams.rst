Clock tree: SRAM clocks and hold
================================

Run on the placed design of the current RTL (66,880 cells by synthesis, 11,449 registers), clock
tree stage alone, repair at SS (setup) and FF (hold) in one session. Figures are the flow's own,
on placement parasitics.

Cause
-----

The first tree took the SRAM clock pins off their wrapper gates while it was built and put them
back afterwards. With this tree builder each wrapper gate is then balanced as a plain leaf, and
the SRAM behind it is clocked by the gate's own delay after the registers. The gate was an ICGx2
driving the 25 fF SRAM clock pin::

  clkbuf_leaf_78_clk/Y (BUFx12f)            228.29 ^
  u_icg/GCLK (ICGx2_ASAP7_75t_L)  slew 157.71  92.92  321.21 ^
  u_macro/clk (fakeram_256x64)                323.46 ^
  library hold time                  50.00

The SRAMs take their inputs 50 ps after the clock edge, so 569 SRAM data pins missed hold by up to
78 ps at FF, and hold repair put in 7,250 buffers. Moving each gate up the tree by script did not
help: the nets above the leaves are long trunks, the gate's wire to them cost as much as the
buffers it passed, and gates that shared a trunk slowed the whole tree.

Fix
---

The SRAM wrapper gates are sized to ICGx5 before the tree, and the SRAM pins stay connected while
it is built. The builder then counts the gate and the SRAM pin in the branch and clocks every SRAM
within 5 ps of the register mean, from the register tree (no separate macro tree). The hold margin
of the repair went from 10 to 5 ps, with a second hold repair after global routing.

.. list-table::
   :header-rows: 1

   * - Variant
     - SRAM clock at SS (register mean)
     - SRAM pins failing hold before repair
     - Hold buffers
   * - pins off during the tree, ICGx2, margin 10 ps
     - 284 to 305 ps (231 ps)
     - 569
     - 7,250
   * - pins off, gates moved up the tree
     - 230 to 417 ps (220 ps)
     - 57 to 563
     - 4,259 to 6,966
   * - pins connected, ICGx5, margin 10 ps
     - 226 to 231 ps (231 ps)
     - 325
     - 4,481
   * - pins connected, ICGx5, margin 5 ps
     - 226 to 231 ps (231 ps)
     - not counted
     - 3,914 at the tree, 1,140 after global routing

Port registers (446) lie 3 ps before to 10 ps after the mean at SS and FF. The tree has 583
buffers, 8 levels, 212 to 228 ps of insertion at SS and a largest register slew of 33 ps.

Not checked here: the sign-off clock check, which was run on the routed layout.
