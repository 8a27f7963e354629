First routed layout
===================

The flow ran from the synthesized netlist to GDS in build/layout (about 5 minutes on 4 threads, 8
for detailed routing) and the routed DEF was judged with the sign-off timing, electrical and clock
checks alone (``--only slack,electrical,clocks``). Power grid, DRC and LVS were not run.

Router markers
--------------

The first route, on the floorplan as it stood, ended with three markers that the router could not
clear, all on M4 between two SRAMs standing back to back::

  violation type: Metal Spacing
    srcs: inst:u_cov_store.g_bank\[1\].u_sram.u_macro inst:u_cov_store.g_bank\[2\].u_sram.u_macro
    bbox = (47.6080, 102.7200) - (47.6280, 144.7200) on Layer M4

The macros' M4 obstructions reach to 20 nm of their edges, so abutted backs leave a 20 nm gap. The
floorplan now keeps back-to-back SRAMs 0.216 um (four sites) apart. The route then closed with no
marker, and the floorplan and scan targets still pass (channels of 8 to 16 um, keep-outs of 1 um).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - SS
     - 0.042
     - 0.018
   * - func
     - TT
     - 0.129
     - 0.009
   * - func
     - FF
     - 0.165
     - 0.004
   * - shift
     - SS
     - 0.261
     - 0.018
   * - shift
     - TT
     - 0.314
     - 0.009
   * - shift
     - FF
     - 0.344
     - 0.004

Worst setup: ``u_factorize.t1_value[0]`` to ``u_factorize.f_value[10]`` at SS. Worst hold: the
reset stage ``rst_factor_fetch`` to the SI pin of ``u_cov_accum.sums[5][28]`` at FF. Clock skew
21 ps, port register skew 9 ps (limit 50), largest register clock slew 25 ps at TT (limit 60),
insertion 214 ps at SS. No slew or capacitance limit is broken. Global routing ended with no
overflow (16.6% of the M2 to M7 tracks used).

The flow's own extraction read 31.5 ps of setup slack at SS and 6.3 ps of hold at FF on the same
kind of layout, within 11 and 2 ps of sign-off.

Open after this run
-------------------

``electrical`` failed on one item: rst_n reached the two synchronizer flops with no buffer,
because the timing repair after the tree had taken out the buffer that buffer_ports put there.
The clock tree and global routing stages now put a buffer back on any input that lost its own.
Each of slack and clocks failed only on its pending row, which names no routed layout.
