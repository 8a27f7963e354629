Scan enable in shift mode
=========================

Run on the routed layout of "SRAM input hold" (after), with the sign-off command's sdc,
constrained, exceptions, slack, clocks and electrical checks.

Cause
-----

Both modes held ``scan_en`` by case analysis, at 0 in func and at 1 in shift. Its buffer tree,
its fall ahead of the capture edge and the test enables of the 47 clock gates were never timed.
With the test enable held at 1 the timer passes no rising edge through a clock gate, which leaves
the registers and SRAMs behind the gates without a clock in a plain timing run of shift mode. The
flow left ``scan_en`` free after the tree but gave it no input delay, so hold repair never saw
its paths.

Fix
---

Func mode keeps the case analysis. Shift mode times ``scan_en`` as an input, counted from the mean
clock arrival like the other ports, with -max 5,000 ps and -min 0. A tester at 100 MHz changes it
on the same timing as ``scan_in``, no earlier than the clock edge and by the middle of the cycle,
and the other half of the cycle is left to the tree and the capture. The sign-off configuration
bounds it at ``input_ns = [0.0, 5.0]`` in shift mode. After the tree the flow gives ``scan_en``
the same minimum input delay, so that hold repair covers its tree too.

Results
-------

The sign-off command passed every check that was run::

  PASS  electrical   13 of 13 items passed, 412 s
  PASS  slack        42 of 42 items passed, 413 s
  PASS  exceptions   3 of 3 items passed, 946 s
  PASS  clocks       10 of 10 items passed, 947 s
  PASS  constrained  19 of 19 items passed, 947 s
  PASS  sdc          20 of 20 items passed, 948 s
  setup/shift/SS 3.4986 ns (at least 0), scan_en to u_cov_store.g_bank[3].u_sram.u_clock_gate.u_icg/SE

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - slack
     - from
   * - ``scan_en`` to the test enable of SRAM gate ``u_cov_store.g_bank[3]``, setup
     - SS
     - +3,499 ps
     - sign-off
   * - shift mode, worst hold (a shift path into SI)
     - FF
     - +6.0 ps
     - sign-off
   * - shift mode, worst recovery (``rst_n``)
     - SS
     - +272.5 ps
     - sign-off
   * - ``scan_en`` to ``rst_factorize`` (SE), hold
     - FF
     - +45.3 ps
     - timer
   * - ``scan_en`` to the test enable of ``u_factorize.m_entry[0].u_gate``, hold
     - FF
     - +120.4 ps
     - timer
   * - any clock gate enable (ENA), hold
     - FF
     - +91.9 ps
     - timer

The rows marked timer come from the timer on the flow's routed extraction with the shift SDC.
All 47 test enables have a timed setup and hold check. Hold repair added no buffer for
``scan_en``, whose tree already gives 45 ps at FF. In shift mode every register now counts as a
port register of ``scan_en`` for port skew, and all 7,593 lie within 9.7 ps of the mean (limit
500 ps).

The tree of ``scan_en`` has 192 buffers for 7,640 loads but is 19 buffers deep on its longest
branch, 1.35 ns at SS. It meets the shift mode with 3.5 ns to spare. It is deep because nothing
in the flow times its setup, so the flow builds it for fanout and slew alone. An at-speed capture
would need a setup budget for it in the flow.

Not checked: a bad budget (a -max under 5 ns in the shift SDC) was not run against the new port
limit, and the scan shift simulation was not run on this layout.
