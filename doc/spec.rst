==========================
Taveta-IRC specification
==========================

Taveta-IRC whitens received vectors and channel-estimate columns against an
estimate of the interference covariance, ahead of a sorted-QR detector in a
5G handset modem. One instance serves one 100 MHz carrier at 30 kHz
subcarrier spacing: 273 resource blocks (RBs) in 137 precoding groups of two
RBs (group 136 holds RB 272 alone), four receive antennas and up to four
layers. The covariance method follows "Estimating the Interference
Covariance Rnn in MMSE Equalization", section 5 (the DMRS residual method,
averaged over slots but never across a group boundary) and section 6
(diagonal loading ahead of the inversion).

The block is one flat ASAP7 partition, ``taveta_irc``, clocked at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with nine ``fakeram_256x64`` macros.
Ports, beat layouts, registers and ordering rules are given in
"Taveta-IRC interface". The reference model in ``model/taveta_model.py``
implements the arithmetic of this document bit for bit, and the testbench
cases in ``tests/cases/`` are generated from it.


Operation
=========

The block receives one AXI4-Stream of 128-bit beats. Each beat carries four
12-bit complex samples and a 32-bit tag that gives its kind and RB. The
channel estimator sends the residuals of each DMRS symbol in RB order, so
the residuals of one group in one symbol form one contiguous run, and it
marks the last residual of the symbol with ``s_axis_tlast``.

* A residual is added into its group's run sums. At the end of the run the
  sums update the group's stored covariance estimate, and the group's factor
  is recomputed (a refresh).
* A received vector or a channel column is whitened with its group's factor
  and leaves on the output stream, in input order, with the group's
  exponent and the input tag on ``m_axis_tuser``.
* A configuration beat writes one register.
* A beat of a reserved kind, or with an RB outside the carrier, is
  discarded.

Every vector is whitened with the factor computed from every residual that
entered before it. A scoreboard of one pending bit per group holds a vector
back while its group's refresh is in progress, as described in
"Taveta-IRC interface".


Units
=====

.. code-block:: text

    west                                                                  east
    s_axis -> stream_in -> packet_decode -+-> cov_accum <-> cov_store (5 SRAM)
                                          |                  |
                                          |              factorize -> factor_store (4 SRAM)
                                          |                                 |
                                          +-> dispatch -> lane[LANES] <- factor_fetch
                                                             |
                                                           merge -> stream_out -> m_axis

=================  ==========================================================================
unit               function
=================  ==========================================================================
``stream_in``      registered two-entry skid buffer, ``s_axis_tready`` from a flop
``packet_decode``  kind and range decode, configuration registers, run detection,
                   scoreboard of pending bits, stalls
``cov_accum``      outer product of one residual every 4 cycles on shared multipliers,
                   16 run sums, read-modify-write of the group's estimate, refresh queue
``cov_store``      five SRAMs holding the estimates, one 320-bit word per group
``factorize``      diagonal loading, LDL factorization with four chained reciprocal
                   square roots, packing of the factor word, one group at a time
``factor_store``   four SRAMs holding the factor words, one 256-bit word per group
``factor_fetch``   reads the factor word of each vector after its pending check, and
                   keeps the factor valid bits
``dispatch``       sends vectors to the lanes in turn
``lane``           forward substitution and scaling of one vector every 4 cycles, with
                   a factor bank for each vector in flight
``merge``          restores input order over the lanes
``stream_out``     output register and skid buffer, credits for the lanes
``reset_sync``     reset synchronizer
``clock_gate``     wrapper of the kit's integrated clock-gating cell
``sram_256x64``    wrapper of ``fakeram_256x64`` with a clock gate on the chip enable
=================  ==========================================================================

The number of lanes is the parameter ``LANES`` (1 to 3, planned 2). Lanes
never stall. ``stream_out`` grants credits to ``dispatch``, so a vector is
dispatched only when the output buffer has room for its result.


Clocking and reset
==================

All flops are clocked on the rising edge of ``clk``. The functional mode
runs at 1.0 ns with ``scan_en`` low, and the scan shift mode at 10 ns with
``scan_en`` high. Clock uncertainty is 30 ps for setup and 8 ps for hold.

Integrated clock gates, each with its test enable tied to ``scan_en``, stop
the lanes, ``factorize`` and ``cov_accum`` when they are idle. Each
``sram_256x64`` gates its macro clock with the macro's chip enable. The SRAM
clock pins are driven from the register clock tree, not from a separate
macro tree.

``rst_n`` is asserted asynchronously and released synchronously by
``reset_sync``, whose two flops are the only flops with an asynchronous
reset. Its output passes through one plain flop (``rst_early``) and then one
plain flop for each unit, so every unit enters and leaves reset on the same
cycle and sees a synchronous, active-high reset. The port flops
``s_axis_tready`` and ``m_axis_tvalid`` are forced low from ``rst_early``,
which closes both ports one cycle before the units enter reset. Datapath
registers have no reset. The behaviour seen at the ports is given in
"Taveta-IRC interface".


Arithmetic
==========

All values are integers. Every narrowing rounds to nearest with ties to even
and then saturates symmetrically, so the RTL and the reference model agree
bit for bit.

Helpers
-------

``rne_shift(x, s)``
    ``x`` for ``s = 0``. For ``s > 0``, ``x / 2^s`` rounded to nearest with ties
    to even. Negative values are rounded the same way: the floor of the
    quotient is taken, and one is added when the remainder exceeds half, or
    equals half and the floor is odd. A negative ``s`` is never used.
``cshift(x, s)``
    ``rne_shift(x, s)`` for ``s >= 0``, ``x * 2^-s`` for ``s < 0``.
``sat(x, n)``
    ``x`` limited to the range from ``-(2^(n-1) - 1)`` to ``2^(n-1) - 1``. The
    most negative code of an ``n``-bit field is never produced.
``bitlen(x)``
    Number of bits of a non-negative integer, ``bitlen(0) = 0``.

Formats
-------

=================================  ==========  =======================================
quantity                           bits        unit
=================================  ==========  =======================================
input sample, real and imaginary   12 signed   sample LSB
run sum ``sum_f``                  36 signed   sample LSB squared
estimate field ``R_f``             20 signed   estimate LSB (``2^m`` sample LSB squared)
factorization ``a``, ``W``, ``d``  28 signed   Q.4, 1/16 estimate LSB
factorization ``M``                30 signed   Q.16
normalized input ``xq``            16          Q.14, value in [1, 4)
reciprocal root ``Y``              16          Q.15 after normalization
M mantissa                         15 signed   ``2^(e_M - 14)``
reciprocal mantissa ``u_mant``     15          ``2^(-e_u)``
lane value ``z``                   24 signed   sample LSB
output sample                      16 signed   ``2^(-t_exp)``
=================================  ==========  =======================================

Covariance estimate
-------------------

Antennas 0 to 3 are indices 1 to 4 below. An estimate holds sixteen fields
``f0`` to ``f15``: the real diagonal ``A11``, ``A22``, ``A33``, ``A44``, then the
real and imaginary parts of ``A21``, ``A31``, ``A32``, ``A41``, ``A42``, ``A43``,
with ``Aij`` the sum of ``r_i * conj(r_j)`` for ``i > j``.

For each residual ``r``, with parts ``re_i`` and ``im_i``, the terms are::

    P_ii    = re_i^2 + im_i^2
    Re P_ij = re_i*re_j + im_i*im_j
    Im P_ij = im_i*re_j - re_i*im_j

and every run sum is updated as ``sum_f = sat(sum_f + P_f, 36)``.

A run is a sequence of consecutive residuals of one group. It ends at a
residual of another group, at any beat of another kind that is not
discarded, or at ``s_axis_tlast`` on its own last residual. Its flag is the
first-DMRS flag of its first residual. At the end of a run the sums are
scaled to ``S_f = sat(rne_shift(sum_f, shift), 20)`` with ``shift = m``, or
``max(m - 1, 0)`` for group 136, which receives half the residuals of the
others. ``2^m`` is about the number of residuals a group receives in a slot
(24 for one DMRS symbol, so ``m = 5`` at reset).

Each group has a valid bit (an estimate has been written since reset) and a
fresh bit (the first slot since reset is still open), both cleared by
reset. The stored estimate ``R`` is updated once per run with the forgetting
factor ``2^-k``:

=========================  ====================================  =====  =====
group state, run flag      new estimate ``R'``                   valid  fresh
=========================  ====================================  =====  =====
not valid                  ``S``                                 1      1
valid, fresh, flag 0       ``sat(R + S, 20)``                    1      1
valid, flag 1              ``sat(R + rne_shift(S - R, k), 20)``  1      0
valid, not fresh, flag 0   ``sat(R + rne_shift(S, k), 20)``      1      0
=========================  ====================================  =====  =====

The forgetting step is taken once per slot, on the run flagged as the
slot's first DMRS symbol. Later DMRS symbols of the slot add ``S 2^-k``, so
the weight of the old estimate does not depend on the number of DMRS symbols
in a slot. The stored word holds field ``f`` in bits ``[20f+19 : 20f]``, and
``cov_store`` SRAM ``s`` (0 to 4) holds bits ``[64s+63 : 64s]`` at address
``group``.

Reciprocal square root
----------------------

The input is a positive integer ``d`` in Q.4. It is normalized to ``xq`` in
Q.14 with an even exponent::

    p   = (bitlen(d) - 1) >> 1                       # d in [4^p, 4^(p+1))
    xq  = d << (14 - 2p)          if 2p <= 14
          rne_shift(d, 2p - 14)   otherwise
    xq  = min(xq, 65535)
    idx = (xq >> 9) - 32          if xq < 32768      # 0 to 31, steps of 1/32
          xq >> 10                otherwise          # 32 to 63, steps of 1/16

The 64-entry table holds ``T[idx] = floor(32768 / sqrt(xc) + 0.5)``, with the
interval centre ``xc = (idx + 32.5) / 32`` for ``idx < 32`` and
``xc = (idx + 0.5) / 16`` otherwise. It is generated by
``scripts/gen_rsqrt_table.py``. Starting from ``Y = T[idx]``, two Newton steps
follow::

    t1 = rne_shift(Y*Y, 15)
    t2 = rne_shift(xq*t1, 14)
    t3 = max(3*32768 - t2, 0)
    Y  = min(rne_shift(Y*t3, 16), 65535)

The result ``(Y, p)`` gives ``1/sqrt(d/16) = Y * 2^(-13-p)``, and
``yy = rne_shift(Y*Y, 15)`` gives ``1/(d/16) = yy * 2^(-11-2p)``. Over the
whole input range the table alone is within 0.78% of the exact value, one
step within 0.02% and two steps within 0.01%. The model's unit tests check
every normalized input.

Factorization
-------------

The loaded estimate ``A = R + L*I`` is factored as ``A = M D M^H``, with ``M``
unit lower triangular and ``D`` diagonal. ``L`` is the LOADING register, at
least one estimate LSB. The working values use ``satW = sat(., 28)`` and
``satM = sat(., 30)``::

    a_jj = (R_jj + L) << 4
    a_ij = R_ij << 4                                         # complex, i > j
    cterm(M, W)      = ( rne_shift(Mr*Wr + Mi*Wi, 16),
                         rne_shift(Mi*Wr - Mr*Wi, 16) )      # M * conj(W), Q.4
    mscale(W, yy, p) = ( satM(cshift(Wr*yy, 2p - 1)),
                         satM(cshift(Wi*yy, 2p - 1)) )        # W / d, Q.16

    column 1:  d1 = max(a11, 1);  (Y1, p1) = rsqrt(d1)
               W_i1 = a_i1,  M_i1 = mscale(W_i1, yy1, p1)            i = 2, 3, 4
    column 2:  W_i2 = satW(a_i2 - cterm(M_i1, W_21))                 i = 3, 4
               d2 = max(satW(a22 - Re cterm(M_21, W_21)), 1);  (Y2, p2) = rsqrt(d2)
               M_i2 = mscale(W_i2, yy2, p2)                          i = 3, 4
    column 3:  W_43 = satW(satW(a43 - cterm(M_41, W_31)) - cterm(M_42, W_32))
               d3 = max(satW(satW(a33 - Re cterm(M_31, W_31))
                                     - Re cterm(M_32, W_32)), 1);  (Y3, p3) = rsqrt(d3)
               M_43 = mscale(W_43, yy3, p3)
    column 4:  d4 = max(satW(satW(satW(a44 - Re cterm(M_41, W_41))
                                          - Re cterm(M_42, W_42))
                                          - Re cterm(M_43, W_43)), 1);  (Y4, p4) = rsqrt(d4)

Real and imaginary parts are saturated separately. The floor of 1 (1/16
estimate LSB) on every ``d_j`` keeps the reciprocal square root defined for an
estimate that is not positive definite, which symmetric saturation of the
fields and the minimum loading make rare but do not exclude. Note that the
floor is also reached by a nearly singular estimate whose exact pivot lies
below the reciprocal's error of 0.01% of the diagonal, for example two
full-scale antennas with opposite samples and a loading of one LSB.

The factor word has 256 bits. ``M`` and the reciprocals have separate
exponents, because a group can combine a large ``M`` with pivots that differ
by several powers of four, and one shared exponent would round the smallest
reciprocal to zero::

    mx       = max |part| over the 12 parts of M              # Q.16
    e_M      = min(max(bitlen(mx) - 16, 0), 14)
    mant     = sat(rne_shift(part, 2 + e_M), 15)              # M = mant * 2^(e_M - 14)
    p_min    = min(p1, p2, p3, p4)
    u_mant_j = min(rne_shift(Y_j, p_j - p_min), 32767)        # 1/sqrt(d_j/16) = u_mant_j * 2^-e_u
    e_u      = 13 + p_min

==================  ===========================================================
bits                field
==================  ===========================================================
``[15k+14 : 15k]``  M mantissa ``k`` = 0 to 11 (Re M21, Im M21, Re M31, Im M31,
                    Re M32, Im M32, Re M41, Im M41, Re M42, Im M42, Re M43,
                    Im M43)
``[194 : 180]``     ``u_mant_1``
``[209 : 195]``     ``u_mant_2``
``[224 : 210]``     ``u_mant_3``
``[239 : 225]``     ``u_mant_4``
``[247 : 240]``     ``e_M``, unsigned
``[255 : 248]``     ``e_u``, unsigned
==================  ===========================================================

``factor_store`` SRAM ``s`` (0 to 3) holds bits ``[64s+63 : 64s]`` at address
``group``. Because ``Y_j`` is at least 16384 and ``p_j - p_min`` is at most 13,
every ``u_mant_j`` is at least 2. A group that has not been refreshed since
reset uses the identity factor: all M mantissas 0, ``e_M = 0``, every
``u_mant_j = 16384`` and ``e_u = 14``.

Whitening
---------

A lane computes ``x = D^(-1/2) M^(-1) y``, which is ``L^(-1) y`` for the
Cholesky factor ``L = M D^(1/2)``. Written this way the dependent chain is
three complex multiply-subtract steps and one scaling step. With
``sh = 14 - e_M`` and ``satZ = sat(., 24)`` per part::

    t(M, z) = ( rne_shift(Mr*zr - Mi*zi, sh), rne_shift(Mr*zi + Mi*zr, sh) )   # M * z
    step 1:  z1 = y1
             z2 = satZ(y2 - t(M21, z1));  z3a = satZ(y3 - t(M31, z1));  z4a = satZ(y4 - t(M41, z1))
    step 2:  z3 = satZ(z3a - t(M32, z2)); z4b = satZ(z4a - t(M42, z2))
    step 3:  z4 = satZ(z4b - t(M43, z3))
    step 4:  x_i = sat(rne_shift(z_i * u_mant_i, 14), 16)                   per part

The outputs ``x_1`` to ``x_4`` go to antennas 0 to 3 with the exponent
``t_exp = e_u - 14``, which lies between -1 and 11. The whitened value is
``x * 2^(-t_exp)``. For the identity factor the output equals the input and
``t_exp = 0``.


Rates and budgets
=================

Whitening rate
--------------

A carrier carries 273 x 12 = 3,276 resource elements (REs) a symbol and
28,000 symbols a second (14 symbols in a 0.5 ms slot), which is 91.7 M RE/s.
The target is 100 M RE/s at four layers. Each RE brings one received vector
and four channel columns, so the target is 500 M vectors/s. A lane takes one
vector every 4 cycles, so two lanes give 2 x 250 M vectors/s = 500 M
vectors/s at 1.0 GHz. The lanes meet the target with no margin, and the
target is 9% above the carrier load. A bubble at a group change would
therefore miss the target, and the factor fetch must not cost a lane slot.

At carrier load the vectors take 0.46 of the input stream's beats
(458.6 M vectors/s against one beat a cycle).

Residual time
-------------

``cov_accum`` takes one residual every 4 cycles on eight shared multipliers,
so the 3,276 residuals of a DMRS symbol take 3,276 x 4 = 13,104 cycles. A
data symbol takes 3,276 x 5 vectors x 2 cycles = 32,760 cycles. A slot with
one DMRS symbol and 13 data symbols needs 13,104 + 13 x 32,760 = 438,984 of
its 500,000 cycles, which leaves 12% for stalls.

Refresh
-------

Every group's factor must be refreshed within 4,096 cycles of the symbol's
last residual. A refresh takes the update write in ``cov_accum`` (``t_acc``
cycles), a wait of at most 2 cycles for the covariance SRAMs, the
factorization of at most 48 cycles, a wait of at most ``LANES`` = 2 cycles
for the factor SRAMs and one cycle to clear the pending bit, so
``t_acc + 53`` cycles in all. ``factorize`` handles one group at a time.

In a conforming symbol a group's run holds 24 residuals and ends every
24 x 4 = 96 cycles. Each refresh is therefore complete before the next run
ends whenever ``t_acc + 53 <= 96``, and no refresh waits for another. Only
the last two runs are closer: group 136 has 12 residuals, so its run ends
48 cycles after that of group 135. In the worst case the refresh of group
136 waits for the whole refresh of group 135, and the last factor is
written at most ``t_acc + 53 + 53 - 48 + 2 = t_acc + 60`` cycles after the
last residual, counting 2 cycles through ``stream_in`` and ``packet_decode``.
The bound of 4,096 cycles therefore holds with a margin of more than 3,900
cycles for any ``t_acc`` up to 43 cycles, which is the same condition as no
queueing. Rule 2 of the scoreboard never stalls a conforming stream, because
a group's next run comes one DMRS symbol later.

Runs that end faster than one refresh time apart queue in ``cov_accum``'s
refresh queue. This happens with very short runs and with framing faults
(a split run, a missing ``s_axis_tlast``), and it is outside the derivation
above. Queued refreshes still complete in order, one every ``t_acc + 53``
cycles at most. All 137 groups queued at once would take up to
137 x 53 = 7,261 cycles plus ``t_acc``.

Latency
-------

The latency from a vector's input handshake to its output handshake is at
most 24 cycles under the conditions given in "Taveta-IRC interface". The
plan is 17 cycles: ``stream_in`` 1, ``packet_decode`` 1, ``dispatch`` 1,
lane 12, ``merge`` 1 and ``stream_out`` 1, which leaves 7 cycles. The lane's
12 cycles are the three substitution steps and the scaling step, each a
two-stage multiply followed by a subtract or rounding stage.

Port timing
-----------

The port budgets are set against the clock period of 1,000 ps less 30 ps of
setup uncertainty.

=====================================  =============  ======  ===================================
ports                                  budget         left    design
=====================================  =============  ======  ===================================
``s_axis_tdata``, ``s_axis_tlast``,    450 ps input   520 ps  straight into the input register
``s_axis_tvalid``                                             of ``stream_in``
``s_axis_tready``                      400 ps output  570 ps  from a flop
``m_axis_tready``                      650 ps input   320 ps  drives only the flops of the output
                                                              skid buffer
``m_axis_tdata``, ``m_axis_tuser``,    650 ps output  320 ps  from flops beside the east edge
``m_axis_tlast``, ``m_axis_tvalid``
=====================================  =============  ======  ===================================


Measured figures
================

The testbench prints three figures, which sign-off compares with the
specification's limits.

====================  ==========================================================  =========
figure                definition                                                  limit
====================  ==========================================================  =========
``re_per_us``         resource elements a microsecond at 1.0 ns, over the         >= 100
                      interval from the first to the last output handshake of
                      the sustained workload's data symbols
``latency_cycles``    largest distance from input handshake to output handshake   <= 24
                      of a vector that entered under the latency conditions of
                      "Taveta-IRC interface"
``refresh_cycles``    from the last residual's handshake to the output handshake  <= 4,096
                      of a vector of the last group sent right behind it, less
                      the unloaded latency of a group's first vector measured in
                      the same run with no refresh pending
====================  ==========================================================  =========


Size
====

==================================  =====================================
item                                value
==================================  =====================================
standard cells                      set at first synthesis
flops                               set at first synthesis
SRAM macros                         9 ``fakeram_256x64``, 6,320 um2
core outline                        set at first synthesis
starting utilization                52%
==================================  =====================================

The first estimate is about 52,000 cells: 16,000 for each lane, 7,000 for
``factorize``, 4,000 for ``cov_accum``, 4,000 for the factor banks and 5,000
for decoding, sequencing and output. The cell count at the first synthesis
fixes ``LANES``.

The utilization counts cells, tap cells and macros over the core area. With
a first estimate of 8,000 um2 of cells including scan, the core area is
(8,000 + 6,320) / 0.52 = 27,540 um2, which at 1.6:1 is about 210 um by
131 um. The outline is fixed at RTL freeze from the synthesized area.


Floorplan
=========

The outline is a 1.6:1 rectangle, longer from west to east. The data flow
runs west to east, with storage in the north, control in the middle and the
lanes in the south.

North band
    The nine SRAMs stand flush with the north core edge, covariance SRAMs to
    the west and factor SRAMs to the east. A ``fakeram_256x64`` is 16.72 um
    wide and 42.0 um tall, with its signal pins on M4 along its left edge.
    The macros are placed in pairs whose pin edges face a shared channel of
    about 10 um, the west macro of each pair mirrored about the y axis. The
    channel holds the wrapper's interface flops and hold buffers. The four
    factor SRAMs form two pairs, and the five covariance SRAMs form two pairs
    and one single macro at the west end with a channel of its own. The
    row is 9 x 16.72 + 5 x 10 = 200.5 um wide, which fits the 210 um core
    with about 9.5 um left for the gaps between pairs. Macros are not
    rotated.
Middle band
    ``cov_accum`` under the covariance SRAMs, ``factorize`` in the middle and
    ``factor_fetch`` under the factor SRAMs.
South band
    The lanes, one horizontal strip each, running west to east from
    ``dispatch`` to ``merge``.

=====  ============================================================  =====
edge   pins                                                          count
=====  ============================================================  =====
west   ``s_axis_*``, at the height of the lanes' entrance, with        131
       ``stream_in`` and ``packet_decode`` beside them
east   ``m_axis_*``, with ``merge`` and ``stream_out`` beside them       171
south  ``clk`` at the midpoint, ``rst_n``, ``scan_en``,                 35
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ============================================================  =====

Pins on the west and east edges are on M4 and pins on the south edge on M5.
At a spacing of 0.5 um (about ten M4 tracks) the 171 east pins take 86 um
of the 131 um edge.

Bit slices
----------

The lanes' pipeline and accumulator registers and the factor banks are
placed by the project's placement script in bit-ordered slices and fixed
before global placement. A slice is one bit position of a unit: a band a
few rows high that holds that bit of every word and pipeline stage, stages
in order from west to east. The bands are stacked in bit order, and the
registers fill about a third of each band, which leaves the rest to the
logic. One row for each bit would not fit, because a lane's factor banks
alone hold 4 x 256 = 1,024 bits, which at 0.27 um a row would take 276 um
of a 131 um core. At sign-off every sliced register lies within 2 um of its
slot.

Power grid
----------

The standard-cell rows have M1 rails. Straps run on the layers up to M7,
and the straps on M8 and M9 follow the pitch of the modem's grid. The
block's supply pins are on M9. The SRAM supply stripes are on M4 and are
reached by vias from the straps above them. The static IR drop is at most 3%
of 0.63 V (18.9 mV) on each rail. Sign-off loads each SRAM with its Liberty
power plus 1.2 mW, about 4 mW without clock gating, and the straps over the
north band are sized for that load.

Signals are routed on M1 to M7. M8 and M9 carry power only.


Test
====

Flops are synthesized as ``DFFHQN`` cells and replaced by ``SDFH`` scan cells
after the floorplan. Sixteen scan chains (``scan_in[15:0]`` to
``scan_out[15:0]``) are stitched by location after the first global
placement and balanced to within one flop. The two flops of ``reset_sync``
are left out of the chains. ``scan_en`` selects the shift path and enables
every clock gate through its test enable, and it is buffered as a tree.
``scan_out`` is tied low in the RTL until the chains are stitched. Shift
runs at 100 MHz. With the first estimate of about 11,000 flops a chain holds
about 700 flops and loads in 7 us.


Cell mix
========

LVT cells may be used without restriction. SLVT cells are limited to 35% of
the cell count.
