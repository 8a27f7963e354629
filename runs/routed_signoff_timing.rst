Routed layout: sign-off timing, clocks and electrical
=====================================================

The layout of the current RTL (62,134 cells and 11,050 registers by synthesis) was built from the
netlist to GDS by ``make gds views`` in build/layout, 6.5 minutes on 4 threads (8 for detailed
routing), and judged with ``signoff run signoff/taveta_irc.toml --only slack,electrical,clocks``
(25 minutes on a loaded machine). The power grid, DRC, LVS and the other checks were not run.

Cause and fix
-------------

The previous layout failed one electrical item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Timing repair after the tree had removed the buffer that buffer_ports put on rst_n. The clock tree
and global routing stages now put a buffer back on every input whose net reaches anything but
buffers, after each repair. The routed repair stage (extraction, timing at SS and FF, repair only
of what misses) ran and found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first route)
     - After
   * - Setup slack, func SS / TT / FF (ns)
     - 0.042 / 0.129 / 0.165
     - 0.043 / 0.126 / 0.163
   * - Setup slack, shift SS / TT / FF (ns)
     - 0.261 / 0.314 / 0.344
     - 0.249 / 0.307 / 0.340
   * - Hold slack, both modes, SS / TT / FF (ns)
     - 0.018 / 0.009 / 0.004
     - 0.022 / 0.012 / 0.003
   * - Clock skew, port register skew (ps)
     - 21, 9
     - 22, 10 (limit 50)
   * - Largest register clock slew at TT (ps)
     - 25
     - 25 (limit 60)
   * - Insertion at SS (ps)
     - 214
     - 206
   * - Electrical items failing
     - port_buffers (rst_n)
     - none
   * - Router markers, global overflow
     - 0, 0
     - 0, 0

Worst setup at SS: ``u_cov_accum.ring_re[0][2]`` to ``u_cov_accum.term[0][18]``. Worst hold at FF:
``u_factorize.e_m[2]`` to ``wd_in[50]`` of factor SRAM 3, 3 ps. The flow's own extraction read
33.7 ps of setup at SS and 5.5 ps of hold at FF, within 9 and 3 ps of sign-off. Each of slack,
clocks and electrical now fails only on its pending row, which still says that no routed layout
is built.

Not checked: the sign-off run as a whole, DRC and LVS of the merged GDS (the platform has no layout
of fakeram_256x64, so the GDS holds it as an empty cell), and the hand-off views against a top
level.
