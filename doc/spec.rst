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
``stream_in``      registered two-entry skid buffer, ``s_axis_tready`` from a flop, at
                   most ``LANES`` + 1 vectors admitted ahead of ``dispatch``, a beat
                   admitted only with room in the covariance command queue
``packet_decode``  kind and range decode, configuration registers, run detection,
                   scoreboard of pending bits, stalls, covariance command queue with
                   the data of one residual (two at two and three lanes)
``cov_accum``      outer product of one residual every 4 cycles on eight shared
                   multipliers, 16 run sums in four rotating rings, update of the group's
                   estimate one field a cycle, refresh queue of four places
``cov_store``      five SRAMs holding the estimates, one 320-bit word per group
``factorize``      diagonal loading, LDL factorization with four chained reciprocal
                   square roots, packing of the factor word, one group at a time
``factor_store``   four SRAMs holding the factor words, one 256-bit word per group,
                   with the write held off in every cycle that hands a vector over
``factor_fetch``   reads the factor word of each vector after its pending check, unless
                   the SRAMs still hold that group's word, and keeps the factor valid bits
``dispatch``       sends each vector to the first lane open to it, counted from the
                   one in turn, spaced as the lanes' shared multipliers require
``lane``           forward substitution and scaling of one vector every 4 cycles on 16
                   shared multipliers, with a factor bank for each vector in flight
``merge``          combines the lane outputs, which leave in dispatch order
``stream_out``     output register and buffer rows (four at one lane), credits for ``dispatch``
``reset_sync``     reset synchronizer
``clock_gate``     wrapper of the kit's integrated clock-gating cell
``sram_256x64``    wrapper of ``fakeram_256x64`` with a clock gate on the chip enable
=================  ==========================================================================

The number of lanes is the parameter ``LANES``, which accepts 1 to 3. The
block is built with one lane, the count that the size rule selects (section
Lane count). Lanes never stall. ``stream_out`` grants credits to
``dispatch``, so a vector is dispatched only when the output buffer has room
for its result (section Output buffer).

Factor fetch
------------

A vector is handed over to ``dispatch`` together with its group's factor
word, which ``factor_fetch`` reads from the four factor SRAMs in that cycle.
The SRAM clocks are gated by the chip enable, so the read ports keep the
last word read until the SRAMs are clocked again. The fetch records the
group of its last read (``held_q`` and ``held_group_q``). A vector of that
same group takes the word from the read ports and the SRAMs are not
clocked, so a run of vectors of one group costs a single read. The record
is cleared by reset and by every factor write, because a write clocks the
SRAMs and replaces the word on their read ports.

A write therefore must not fall in a cycle in which a vector takes the held
word. ``factor_store`` accepts a write only in a cycle that hands over no
vector (``r_busy`` low), whether that vector reads or takes the held word,
and the write of ``factorize`` waits for the next such cycle. The word on
the read ports always equals the SRAMs' contents for the recorded group,
because any write, to that group or another, ends the record. A vector thus
receives the same word as a read would give, and the ordering rules of
"Taveta-IRC interface" hold unchanged.


Clocking and reset
==================

All flops are clocked on the rising edge of ``clk``. The functional mode
runs at 1.0 ns with ``scan_en`` held low. The scan shift mode runs at 10 ns
and times ``scan_en`` as an input, so the shift, the capture that follows
it, the buffer tree of ``scan_en`` and the test enables of the clock gates
are all checked at 100 MHz. The budget of ``scan_en`` is that of the scan
data, 0 to 5 ns after the mean clock arrival at the registers, because a
tester changes it on the same timing as ``scan_in``: no earlier than the
clock edge and by the middle of the cycle. Clock uncertainty is 30 ps for
setup and 8 ps for hold.

Integrated clock gates stop registers that have no work. Two kinds stand
in the netlist, and every gate of either kind has its test enable on
``scan_en``, so that shift clocks every flop. The gates of the RTL are
instances of the ``clock_gate`` wrapper. At one lane there are 47 of them,
and each further lane adds 18, its own 14 and four buffer rows of
``stream_out``:

==================  =====================================================  =====
unit                gates of the RTL, gated registers                      gates
==================  =====================================================  =====
each lane           the whole lane while it holds no vector, and below     14
                    that each of its four factor banks and, in each of
                    its three sample slots, the ``z1`` register, the
                    ``z2`` register and the ``z3`` and ``z4`` registers
``stream_out``      each buffer row                                        4
``cov_accum``       the datapath stages, the sum rings and the estimate    3
                    register
``factorize``       the engine while idle, and each of its working         17
                    registers (first column, three diagonals, three
                    real and three imaginary W values, six M entries)
``sram_256x64``     the macro clock, enabled by the chip enable            9
==================  =====================================================  =====

Synthesis adds gates of its own (``ICGx2_ASAP7_75t_L``) for registers
with a load enable, in place of their multiplexers, and ties their test
enables low. The scan swap after the floorplan moves each of these test
enables to ``scan_en``, as for the gates of the RTL, and removes the tie
cell once nothing else reads it. These gates stand in ``packet_decode``,
``stream_in``, ``factorize``, ``cov_accum``, the held group of
``factor_fetch`` and four bits of the lane, 89 of them in the synthesis of
commit 1f39861. The registers of ``stream_out`` are left on multiplexers,
because every enable that synthesis would take there depends on
``m_axis_tready``, the input with the least setup slack (section Port
timing). At a gate the enable must be set up
ahead of a clock that comes earlier than the registers' clock, with a
longer setup time than a flop's, which the ready cannot spare. The ready is
also high through the workload run, so such gates would stay open.

The SRAM clock pins are driven through their wrapper gates from the
register clock tree, not from a separate macro tree. The layout flow
replaces each wrapper gate by a stronger cell of the same function before
the tree is built, because the gate of the RTL is too weak for the macro's
clock pin.

Every SRAM input other than the clock is driven through one
``HB4xp67_ASAP7_75t_L`` delay cell, which the layout flow places at the pin
before the clock tree is built. The kit's list of cells barred from repair
still holds this cell, so it appears only at the SRAM inputs and at the
input ports below. The cell is chosen from the
SRAM's hold time. The SRAM takes its inputs 50 ps after its clock edge, and
the hold uncertainty adds 8 ps. The flops that drive the inputs stand in the
channel beside the pins, their clock-to-output at FF is 30 to 45 ps, and the
balanced tree can clock the SRAM up to 25 ps after them. Without the cells
the worst input of the placed design (``wd_in[15]`` of covariance SRAM 2)
misses hold by 30 ps at FF, so a cell must add at least 35 ps there, with
the 5 ps margin of the layout flow's repair. ``HB3xp67`` adds about 33 ps at
FF and ``HB4xp67`` about 47 ps. At SS the ``HB4xp67`` adds about 100 ps,
which the write paths can spare: their smallest setup slack at SS is 316 ps
without the cells (``addr_in`` from ``packet_decode``) and 246 ps with them.
The SRAM clock stays balanced with the registers, so the read paths are not
changed. The SRAM output is valid 218 ps after its clock edge, or 240 ps
with the macro's derate of 10%. The layout report holds the layout to
exactly one delay cell at each SRAM input that a logic cell drives, 659 on
the netlist of release 2.0. SRAM inputs held by a tie cell get none.

Input ports have the same hazard. An input is timed from the mean clock
arrival at the registers, and with nothing but its port buffer on the way
nearly every input path would take a hold buffer at FF. Once the tree is built,
every input port buffer whose paths miss the 5 ps hold margin and keep at
least 150 ps of setup slack becomes an ``HB4xp67_ASAP7_75t_L`` delay cell,
kept from repair as the SRAM-input cells are. On the last build before
commit bb715e1, 282 of the 862 hold buffers stood behind input port
buffers, and these cells take their place.

``rst_n`` is asserted asynchronously and released synchronously by
``reset_sync``, whose two flops are the only flops with an asynchronous
reset. Its output passes through two plain flop stages (``rst_early``, then
``rst_late``) and then one plain flop for each unit, so every unit enters and
leaves reset on the same cycle and sees a synchronous, active-high reset.
The port flops ``s_axis_tready`` and ``m_axis_tvalid`` are forced low from
``rst_early``, which closes both ports one cycle before any unit enters
reset. They reopen at the earliest one cycle after the units leave reset,
which puts ``s_axis_tready`` high after the sixth rising edge with ``rst_n``
high. Datapath registers have no reset. The behaviour seen at the ports is
given in "Taveta-IRC interface", section Reset.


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
(24 a DMRS symbol, 96 at four). ``m`` resets to 7, the value for four DMRS
symbols.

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

A slot carries one to four DMRS symbols, and never more: a front-loaded
symbol and up to three additional positions, or two double symbols. The
block does not count them, but the loading derived in section Estimates
outside the domain holds only for a stated number of runs of a group in a
slot, five at the reset values. In steady state
``R`` approaches the sum of the scaled sums of the slot's ``n`` symbols,
``n`` times the level of one symbol.

A diagonal field stays below the field's limit while the sum of ``|r_i|^2``
over the residuals that a group receives in a slot stays within
``(2^19 - 1) 2^m`` on every antenna ``i``. Since ``|A_ij|^2`` is at most
``A_ii A_jj``, the other fields then stay within the limit as well, up to
rounding. With 24 residuals a symbol the largest rms residual amplitude on
an antenna, in sample LSBs, is (``largest_level`` in
``model/loading_search.py``):

=====  ===========  ===========  =============  ============
``m``  one DMRS     two DMRS     three DMRS     four DMRS
       symbol       symbols      symbols        symbols
=====  ===========  ===========  =============  ============
5      836          591          482            418
6      1,182        836          682            591
7      1,672        1,182        965            836
=====  ===========  ===========  =============  ============

At the reset ``m`` of 7 every slot of one to four DMRS symbols stays
unsaturated up to 836, the level that ``m`` = 5 allows at one DMRS symbol.
The model test ``test_largest_level_at_the_reset_scale`` repeats a residual
of each amplitude of that row over 30 slots without saturation and sees a
field saturate one LSB higher. Firmware that sends fewer DMRS symbols in a
slot can write 5 for one symbol or 6 for two, which keeps 836 and gains two
bits or one of resolution in ``S`` and ``R`` (section Release 3.1). A
saturated estimate lies outside the domain of the gain bound (section
Estimates outside the domain).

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
follow, with ``b = 0`` in the first and ``b = 16`` in the second::

    t1 = rne_shift(Y*Y, 15)
    t2 = rne_shift(xq*t1, 14) + b
    t3 = max(3*32768 - t2, 0)
    Y  = min(rne_shift(Y*t3, 16), 65535)

The result ``(Y, p)`` gives ``1/sqrt(d/16) = Y * 2^(-13-p)``, and
``yy = rne_shift(Y*Y, 15)`` gives ``1/(d/16) = yy * 2^(-11-2p)``. Over the
whole input range the table alone is within 0.78% of the exact value and one
step within 0.02%. Without the offset ``b`` the second step would be within
0.01% on either side. The offset moves it down, so that ``Y`` lies 0.017% to
0.032% below the exact value and ``yy`` 0.034% to 0.069% below, and ``Y`` lies
between 16,380 and 32,760. The factorization relies on ``yy`` never
exceeding ``1/(d/16)``. The model's unit tests check every normalized input.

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

    f_j = max(16, a_jj >> F)                                 # pivot floor, Q.4

    column 1:  d1 = max(a11, f1);  (Y1, p1) = rsqrt(d1)
               W_i1 = a_i1,  M_i1 = mscale(W_i1, yy1, p1)            i = 2, 3, 4
    column 2:  W_i2 = satW(a_i2 - cterm(M_i1, W_21))                 i = 3, 4
               d2 = max(satW(a22 - Re cterm(M_21, W_21)), f2);  (Y2, p2) = rsqrt(d2)
               M_i2 = mscale(W_i2, yy2, p2)                          i = 3, 4
    column 3:  W_43 = satW(satW(a43 - cterm(M_41, W_31)) - cterm(M_42, W_32))
               d3 = max(satW(satW(a33 - Re cterm(M_31, W_31))
                                     - Re cterm(M_32, W_32)), f3);  (Y3, p3) = rsqrt(d3)
               M_43 = mscale(W_43, yy3, p3)
    column 4:  d4 = max(satW(satW(satW(a44 - Re cterm(M_41, W_41))
                                          - Re cterm(M_42, W_42))
                                          - Re cterm(M_43, W_43)), f4);  (Y4, p4) = rsqrt(d4)

Real and imaginary parts are saturated separately. ``F`` is the setting of
the FLOOR register. It stores 8 to 12, resets to 8, and its legal range is
setting 8 alone (section Domain and legal range). The floor ``f_j`` is one
estimate LSB, or 2^-F of the loaded diagonal where that is larger. The RTL
holds it in a 17-bit register. The largest loaded diagonal is ``2^19 - 1 +
2^20 - 1`` = 1,572,862 LSBs, whose floor at setting 8 is 98,303 in Q.4
(6,143.94 estimate LSBs), so every floor of every setting is 2^-F of its
loaded diagonal. At setting 12 every floor is that of release 1.0. The floor
keeps the reciprocal square root defined for an estimate that is not
positive definite, and it bounds the gain of every antenna as derived below.
``d1`` equals ``a11``, because ``a11`` is at least 16.

Pivot accuracy
~~~~~~~~~~~~~~

The gain of antenna ``j`` is taken with a probe of 2047 on the real part of
antenna ``j`` alone, for which the substitution leaves ``z_j = y_j``. Against
the exact whitening of ``A`` it is::

    g_j = (|x_j| - 1/2) 2^-t_exp sqrt(delta_j) / 2047

with ``x_j`` output ``j`` and ``delta_j`` pivot ``j`` of the exact ``M D M^H``
factorization of ``A`` in estimate LSBs. Half an output LSB is taken off,
because a small output is mostly its own rounding. The specification's bound
is ``g_j`` at most 1.27 for every antenna, and every ratio below is ``g_j``
as the model's gain test computes it (``gain_ratios``).

A pivot is what remains of ``a_jj`` after the terms of the earlier columns
are taken off. The exact pivot can be as small as the smallest eigenvalue
of ``A``, one LSB at the edge of the domain defined below, while the terms
are as large as ``a_jj``, so the error of the terms sets the accuracy of
``d_j``. The term of column ``k`` is computed as::

    Re cterm(M_jk, W_jk) = x (1 + e_k) + Re(r * conj(W_jk)) + t,    x = |W_jk|^2 / d_k

with the relative error ``e_k`` of ``yy_k``, the rounding ``r`` of ``M_jk`` to
Q.16 (at most 2^-17 in each part, so ``|r|`` is at most 1.08e-5) and the
rounding ``t`` of the cterm (at most 1/2). Pivots and terms are in Q.4.

=======================================  ==========================================
quantity                                 bound
=======================================  ==========================================
``e_k``, reciprocal offset ``b`` = 0     -1.9e-4 to +1.9e-4
``e_k``, reciprocal offset ``b`` = 16    -6.9e-4 to -3.4e-4
``d_k`` and ``a_jj``                     16 x (2^19 - 1 + 2^20 - 1) = 25,165,792 at most
``x``                                    ``a_jj`` at most
floor ``f_j``                            16 to 98,303 (``a_jj >> 8`` at the largest
                                         ``a_jj``), 17 bits
=======================================  ==========================================

Without the offset, ``d_j`` can come out ``1.9e-4 a_jj`` below the value
that the earlier columns imply. For ``A11 = A22`` = 524,287, ``A21`` =
-524,287, the other entries 0 and a loading of one LSB, that is up to 1,600
against an exact ``d2`` of 32. With a floor of 1 the computed ``d2`` was 1,
and antenna 1 had 5.66 times its exact gain.

With the offset, the reciprocal only raises ``d_j``. What can lower it is, for
each term::

    -3.4e-4 x + 1.08e-5 sqrt(x d_k) + 1/2  <=  (1.08e-5)^2 d_k / (4 x 3.4e-4) + 1/2  <=  2.7

so over at most three terms ``d_j`` lies at most 8 (half an estimate LSB)
below the value that the earlier columns imply. The floor is at least 16,
twice that error, so a computed pivot is at least 1/1.5 of that value, and
its gain ``1/sqrt(d_j)`` at most sqrt(1.5) = 1.22 times the gain of the
value. The floor also keeps every ``p_j`` at 2 or more. A computed pivot is
at most ``a_jj``, because every term is at least 0, and so is its floor, so
``d_j`` stays below 4^13 and ``p_j`` at 12 or less. ``u_mant_j`` is
therefore at least 16 and its rounding adds at most 1/32. The gain of an
antenna is therefore at most 1.22 x 1.03 = 1.27 times the gain of the exact
whitening of ``A``.

An error left in an earlier pivot ``d_k`` reaches ``d_j`` through the term
``|W_jk|^2 / d_k`` in proportion to the relative error of ``d_k``, which is
largest when ``d_k`` is a small remainder of ``a_kk``. The relative floor
``a_kk >> F`` limits that case. The offset raises a pivot by at most about
6.9e-4 of ``a_kk``, so a pivot that the floor does not set is at most 1.21
times its exact value at setting 8, whose floor is 3.9e-3 of ``a_kk``, and
1.55 times at setting 9 (2.0e-3). How far such an error carries into the
later pivots is not derived in closed form. It is measured by worst-case
searches, and they set the legal range of ``F``.

Domain and legal range
^^^^^^^^^^^^^^^^^^^^^^

The factorization depends on the loaded estimate ``A`` alone. The bound is
stated for an ``A`` whose smallest eigenvalue is at least one estimate LSB.
A positive semidefinite stored estimate ``R`` always gives such an ``A``,
because ``L`` is at least 1, and a covariance of residuals is positive
semidefinite before it is rounded.

The legal range of ``F`` is setting 8. Within the domain the bound is
claimed at setting 8 for every loaded diagonal ``R_jj + L`` up to the
field's limit, where each floor is 2^-F of its loaded diagonal. Setting 8
kept the bound on every estimate that the searches below tried, the
diagonals near the field's limit included. Setting 9 kept it in the
searches with any diagonals as well, but near the field's limit the search
found a positive semidefinite estimate that gives 1.675 there (section
Diagonals near the field's limit). Up to release 3.0 the range was 8 and 9,
and the bound was claimed only for loaded diagonals below the onset of the
13-bit floor limit. Release 3.1 removes that limit and narrows the range to
setting 8 (section Release 3.1).

The search ``model/gain_search.py`` looks for the ``R`` that gives one
antenna the largest ratio, for each setting from 12 down to 8 and each
``LOADING`` of 1, 2, 4 and 16. Each climb starts from case A or B below,
from one of the three worst estimates of the setting before, or from the
worst of 50 random estimates with chained cancellations or near-singular
residual sets. A move changes one field part, scales or turns one
off-diagonal entry, scales one diagonal or takes a rank-one step along an
eigenvector of ``R``, and a move that leaves ``R`` indefinite is refused. A
worse estimate is accepted with a probability that falls over the climb.
The search exits with an error when a setting of the legal range exceeds
the bound. It did so for setting 10 before the range was first narrowed
(commit c42b3d2), and for setting 9 near the field's limit at commit
ba77661. From commit b995e84 on, only setting 8 makes it exit. It was run
for seeds 1 to 4 at commit 53f62f6, with 24 climbs of 5,000 moves for every
setting and loading (2.4 million moves a seed), each seed taking 370 to 490
s on three processes::

    python3 model/gain_search.py --seed 1 --starts 24 --steps 5000

Worst ratio over the four seeds:

=======  =========  =========  =========  ==========
setting  LOADING 1  LOADING 2  LOADING 4  LOADING 16
=======  =========  =========  =========  ==========
8        1.0628     1.0570     1.0224     1.0031
9        1.0613     1.0324     1.0259     1.0156
10       1.5293     1.5063     1.1588     1.0848
11       6.4826     1.4860     1.1920     1.0841
12       2.6819     1.4595     1.5432     1.0840
=======  =========  =========  =========  ==========

Settings 8 and 9 stay at or below 1.063 on every estimate that the search
tried. The search takes setting 12 before 11, so its figure at 12 lies below
that of case D, which it found at setting 11. The same four seeds at commit
ba77661, with the 17-bit floor and the reset values of release 3.1, gave
this table unchanged and exited without an error (456 to 465 s a seed on
three processes).

A larger ``LOADING`` adds nothing new to the search at ``LOADING`` 1,
because ``R + L*I`` equals ``(R + (L-1)*I) + 1*I`` and the first part is
positive semidefinite as well. Only a diagonal within ``L - 1`` of the
field's limit falls outside what the search at ``LOADING`` 1 covers. The
next section searches the diagonals near that limit alone, at ``LOADING``
1 and at the larger values that firmware writes.

Diagonals near the field's limit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``--diagonals top`` the gain search keeps every stored diagonal
between 2^18 LSBs and the field's limit. There the floors of settings 8
and 9 lie above 8,191 in Q.4 in every column, the value at which releases
1.0 to 3.0 held the floor. With that 13-bit floor, the search ran at
commit e835a90 for seed 1 on four processes in 302 s, with 16 climbs of
3,000 moves for every setting and loading::

    python3 model/gain_search.py --seed 1 --settings 8-11 \
        --loadings 1,180,348,5380,42960,343594,1048575 --starts 16 --steps 3000 --diagonals top

=======  =========  ===========  ===========  =====================
setting  LOADING 1  LOADING 180  LOADING 348  LOADING 5,380 to
                                              1,048,575
=======  =========  ===========  ===========  =====================
8        1.9679     1.0033       1.0020       0.9999 at most
9        1.9679     1.0033       1.0014       0.9999 at most
10       1.0000     1.0032       1.0011       0.9999 at most
11       1.5286     1.0022       1.0011       0.9999 at most
=======  =========  ===========  ===========  =====================

The same command with any diagonals, at settings 8 to 10 and the loadings
from 180 up, took 164 s and found at most 1.0006 (``LOADING`` 348). At
settings 8 and 9 and ``LOADING`` 1 the search found one estimate over the
bound. The gain test keeps it as ``NEAR_THE_LIMIT``::

    R = [524150, 524260, 524242, 521901, 210328, -479794, -358795, 380216,
         -492680, -176019, -1324, -469, -59, -2485, -23691, -20163]

Its smallest eigenvalue is 2.63 LSBs, 3.63 at ``LOADING`` 1, so ``A`` lies
in the domain. Every diagonal is within 2,386 LSBs of the field's limit, so
the 13-bit floor of every column was 8,191 in Q.4 at settings 8 and 9. The
offset raises ``d2`` to 14,905 against an exact 10,738, above that floor,
and the error carried through columns 2 and 3 leaves ``d4`` at 8,194
against an exact 31,756, just above the floor as well. Antenna 3 got 1.968
times its exact gain at every setting from 8 to 12 (design review row
DR33).

Release 3.1 holds every floor at 2^-F of its loaded diagonal. Setting 9
then floors ``d2`` of this estimate at 16,383 and gives 0.9892, and setting
8 floors it at 32,766 and gives 0.9975. Settings 10 to 12 keep 1.968,
because their floors (8,191 and less) lie below the offset's ``d2``. The
factorization sees only ``A``, so ``R - 179 I`` at ``LOADING`` 180 and
``R - 223 I`` at ``LOADING`` 224 give the same ratios. Their smallest
eigenvalues of -176.37 and -220.37 lie within the rounding bounds of
-178.25 at four runs and -222.81 at five that these loadings are sized for
(section Estimates outside the domain). The model tests
``test_near_the_limit_is_in_the_domain``,
``test_near_the_limit_keeps_the_bound_at_settings_8_and_9`` and
``test_near_the_limit_exceeds_the_bound_past_the_range`` hold the three
forms, their loaded diagonals above the old onset and these ratios. The
first two fail on the model with the 13-bit floor put back.

With the 17-bit floor the search ran at commit ba77661 for seed 1 on four
processes in 446 s, with ``LOADING`` 224 added::

    python3 model/gain_search.py --seed 1 --settings 8-11 \
        --loadings 1,180,224,348,5380,42960,343594,1048575 --starts 16 --steps 3000 --diagonals top

=======  =========  ===========  ===========  ===========  =====================
setting  LOADING 1  LOADING 180  LOADING 224  LOADING 348  LOADING 5,380 to
                                                           1,048,575
=======  =========  ===========  ===========  ===========  =====================
8        1.0001     1.0000       1.0001       1.0000       0.9999 at most
9        1.6752     1.0032       1.0003       1.0014       0.9999 at most
10       1.0000     1.0032       1.0013       1.0011       0.9999 at most
11       1.5286     1.0022       1.0002       1.0011       0.9999 at most
=======  =========  ===========  ===========  ===========  =====================

It exited with an error, because setting 9, then in the legal range,
exceeded the bound at ``LOADING`` 1. The gain test keeps the estimate as
``ABOVE_THE_FLOOR_OF_SETTING_9``::

    R = [524263, 524250, 524236, 489259, 210298, -479740, -358735, 380199,
         -492732, -176008, -492, -549, 321, -1606, -22917, -19535]

Its smallest eigenvalue is 3.87 LSBs, and every diagonal is within 35,028
LSBs of the field's limit. At setting 9 the offset raises ``d2`` to 17,727
in Q.4 against an exact 14,350, 1.24 times, just above its floor of 16,382.
The error carried through columns 2 and 3 leaves ``d4`` at 15,299 against
an exact 42,967, just above its floor of 15,289, and antenna 3 gets 1.6752
times its exact gain at settings 9 to 12. Setting 8 floors ``d2`` at 32,765
and gives 0.9976. ``R - 179 I`` at ``LOADING`` 180 and ``R - 223 I`` at 224,
with smallest eigenvalues of -175.13 and -219.13, lie within the same
rounding bounds and give the same ratios. This estimate is the reason why
the legal range is setting 8 alone and FLOOR resets to 8 (section Release
3.1). Setting 9 stays accepted, and this estimate is its listed miss
(section Settings 9 to 12). The model test
``test_estimate_above_the_floor_of_setting_9_exceeds_the_bound`` holds the
ratios of all three forms at settings 8 to 12, and that the reset setting
keeps the bound on them.

At the reset FLOOR of setting 8, commit b995e84, the search ran at settings
8 and 9 with the loadings of releases 3.0 and 3.1, for seeds 1 and 2 on
four processes (74 s and 63 s)::

    python3 model/gain_search.py --seed 1 --settings 8-9 --loadings 1,180,224 \
        --starts 16 --steps 3000 --diagonals top

=======  ====  =========  ===========  ===========
setting  seed  LOADING 1  LOADING 180  LOADING 224
=======  ====  =========  ===========  ===========
8        1     1.0000     1.0000       1.0001
8        2     1.0000     1.0000       0.9999
9        1     1.6752     1.0000       1.0001
9        2     1.0000     0.9999       0.9999
=======  ====  =========  ===========  ===========

Both runs exited without an error, since setting 9 no longer belongs to the
legal range. Seed 1 found ``ABOVE_THE_FLOOR_OF_SETTING_9`` again at
``LOADING`` 1. Each setting starts some climbs from the best estimates of
the setting searched before it, so the figures of setting 8 differ slightly
from those of the run at ba77661. With the 17-bit floor, setting 8 stays
at or below 1.0001 in every search near the field's limit. Whether the block's rounding and
forgetting can produce either estimate is not shown. The rounding search of
section Reset values reaches -117.52 at five runs.

Settings 9 to 12
^^^^^^^^^^^^^^^^

Settings 9 to 12 are accepted and stored but lie outside the legal range.
Setting 9 was the reset value of releases 1.2 to 3.0, and its listed miss
is ``ABOVE_THE_FLOOR_OF_SETTING_9`` (section Diagonals near the field's
limit). Setting 12 was the reset value in release 1.1, kept then so that a
block whose FLOOR is never written gives output bit-identical to release
1.0. Release 1.2 reset FLOOR to 9 and ``LOADING`` to 180, and release 3.1
resets FLOOR to 8, ``SCALE`` to 7 and ``LOADING`` to 224 (section Reset
values). Output identical to release 1.0 therefore needs FLOOR 12 to 15, a
``LOADING`` of 16 and a ``SCALE`` of 5, all written ahead of the first run
after reset. The model's gain test keeps four semidefinite estimates
(``CASE_A`` to ``CASE_D``) and checks their ratios at ``LOADING`` 1:

====  =========================  =====  =====  =====  =====  =====
case  smallest eigenvalue of R   8      9      10     11     12
====  =========================  =====  =====  =====  =====  =====
A     0.0196                     0.990  0.990  0.982  1.715  2.426
B     0.994                      0.998  0.998  0.994  0.994  1.357
C     1.199                      0.990  0.982  1.329  1.329  1.329
D     0.409                      0.996  0.996  0.992  6.483  6.486
====  =========================  =====  =====  =====  =====  =====

Case A has chained cancellations. At setting 12 its fourth pivot ends at its
floor of 26 against an exact 153.1 (Q.4), so antenna 3 gets 2.43 times its
exact gain. Case B is at full scale. Case C, near case A, was the worst
estimate at setting 10 when the range was narrowed (commit 53f62f6). The
runs of the table above reach 1.529 there. In case C ``d3`` comes out 536
against an exact 523.3, just above its floor of 518. The error is carried
into the term of ``d4``, which falls to its floor of 104 against an exact
183.8. Case D is the search's worst at setting 11. There the offset raises
``d2`` to 1,811 against an exact 803.4, and the error carried through
columns 2 and 3 leaves ``d4`` at 3,445 against an exact 144,975. All four
stay at or below 1.0 at settings 8 and 9 for ``LOADING`` 1, 2, 4 and 16,
and the gain test checks the bound on them at setting 8 for these loadings.
Release 1.0 always used setting 12, so its floor breaks the bound too, by
6.49 on case D at a loading of one LSB. The model test
``test_settings_past_the_range_exceed_the_bound`` checks that every setting
from 9 to 12 has a listed estimate above the bound.

Random residual sets
^^^^^^^^^^^^^^^^^^^^

The model test ``test_near_singular_residual_sets`` whitens 2,000 rank-one,
chained and paired residual sets of seed 61 at full and small scale, with
loadings from 1 to 2^20 - 1, at every setting from 8 to 12
(``python3 -m pytest -q model/tests``). The sweep ``model/gain_sweep.py``
takes the same generator over more seeds. These sets find none of the cases
above, so they do not bound the legal range, but they set the upper edge of
the stored settings. ``python3 model/gain_sweep.py --seeds 61,1-100
--settings 8-18`` at commit 41b699c lists seed 61 twice, so it covers 100
distinct seeds and 200,000 distinct sets. The seed 61 column comes from
``--seeds 61`` at commit 4ed3f72. With the 17-bit floor, ``python3
model/gain_sweep.py --seeds 1-100 --settings 8-18`` at commit ba77661 gave
the same largest ratios and counts in 1,132 s on two processes. It exits
with an error because settings 13 to 18 exceed the bound.

=======  ==========  ============  =================  ============
setting  floor, of   largest       largest ratio,     sets above
         ``a_jj``    ratio,        200,000 sets       1.27
                     seed 61       (seed, set)
=======  ==========  ============  =================  ============
8        3.9e-3      1.026         1.095 (41, 256)    0
9        2.0e-3      1.026         1.095 (41, 256)    0
10       9.8e-4      1.043         1.095 (41, 256)    0
11       4.9e-4      1.043         1.095 (41, 256)    0
12       2.4e-4      1.043         1.141 (92, 1558)   0
13       1.2e-4      1.043         1.376 (39, 947)    1
14       6.1e-5      1.169         1.685 (39, 947)    1
15       3.1e-5      1.169         1.685 (39, 947)    2
16       1.5e-5      1.169         1.739 (76, 672)    13
17       7.6e-6      1.169         1.739 (76, 672)    48
18       3.8e-6      1.438         1.739 (76, 672)    106
=======  ==========  ============  =================  ============

The sweep printed 107 sets above the bound at setting 18, because set 1643
of seed 61 was counted twice. Settings above 12 exceed the bound on these
sets, so FLOOR stores 12 for bits 3:0 of 13 to 15. Set 947 of seed 39 is
the only one above the bound at setting 13 (1.376), and it stays at 0.96 at
setting 12. The model test
``test_first_setting_past_the_range_exceeds_the_bound`` checks both. Bits
3:0 below 8 store 8, and the bits above them are ignored, so a write of 16
stores 8 ("Taveta-IRC interface", section Pivot floor). Release 1.0 ignored
writes to address 0x03 and always used setting 12.

At setting 12 the sets of seed 61 with the model's constants changed give
1.44 with a floor of 16 alone, and without the offset 22.6 at
``a_jj >> 12``, 1.87 at ``a_jj >> 8`` and 1.08 at ``a_jj >> 6``, a floor 64
times higher.

Regularization
^^^^^^^^^^^^^^

The offset and the floor act as extra loading and only lower gains. The
reciprocal of column ``k`` adds at most ``6.9e-4 d_k`` to antenna ``k`` for
the later columns, and this offset alone resolves a pivot only to about 7e-4
of its loaded diagonal (3.4e-4 to 6.9e-4 of the terms). Where the floor sets
``d_j``, it adds at most ``f_j`` to antenna ``j``, which is 2^-F of ``a_jj``
but at least one estimate LSB. That is 2.4e-4 of the diagonal at setting
12, below the offset's level, and 3.9e-3 at setting 8, about six times
above it, at every diagonal up to the largest (6,143.94 estimate LSBs at
setting 8). A smaller setting regularizes more and resolves small pivots
less.

In the opposite-pair example above the offset makes ``d2`` 4,112 instead of
32 at a loading of one LSB, above the floors of 2,048 at setting 12 and
4,096 at setting 11, and antenna 1 gets 0.088 of its exact gain. At
settings 10, 9 and 8 the floor sets ``d2`` to 8,192, 16,384 and 32,768,
and antenna 1 gets 0.062, 0.044 and 0.031 of its exact gain.

Estimates outside the domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stored estimate is rounded and saturated after the run sums, so it can
be indefinite. When ``R`` is indefinite by almost the loading, ``A`` is
nearly singular and no setting keeps the bound. The gain test keeps four
such estimates (``OUTSIDE_THE_DOMAIN``) and checks their ratios:

====  =======  ========================  ========================  =====  ==========
case  LOADING  smallest eigenvalue of R  smallest eigenvalue of A  8      9 to 12
====  =======  ========================  ========================  =====  ==========
1     1        -0.949                    0.051                     1.511  1.511
2     1        -0.989                    0.011                     3.576  3.589
3     2        -1.969                    0.031                     7.107  8.116
4     16       -15.94                    0.059                     5.816  5.880
====  =======  ========================  ========================  =====  ==========

In each of them a small pivot comes out slightly low. Its loaded diagonal
is below 2^F LSBs, so its floor is the fixed 16 and FLOOR does not act on
it. A large term then carries the error into ``d4``, which falls to its
floor. Release 1.0 has the same weakness.

The run sums are exact and positive semidefinite. Rounding each field part
of ``S`` or of an update by at most 1/2 moves the smallest eigenvalue by at
most ``c`` = 1/2 + 3/sqrt(2) = 2.6213 LSBs (Gershgorin's theorem applied to
the rounding). Under the forgetting updates the rounding of older slots
decays with ``1 - 2^-k``, so an estimate without a saturated field stays at
or above ``-c n (2^k + 1)`` LSBs, where ``n`` counts the runs that the
group ends in every slot. A conforming stream ends one run for each DMRS
symbol, and a split run or a configuration beat inside a run adds one. The
bound is -44.6 at ``k`` = 4 and one run, -178.2 at four, -222.8 at five
and -267.4 at six. An extra run end in a single slot adds at most
``c (1 + 2^-k)`` = 2.79 LSBs at ``k`` = 4, which then decays with the older
rounding.

A ``LOADING`` of at least ``c n (2^k + 1) + 1`` keeps ``A`` in the domain.
It must be rounded up from the unrounded ``c``: with 2.62 in its place the
value falls one LSB short at four runs and ``k`` = 5 (347 against 348), and
173 short at ``k`` = 15. "Taveta-IRC interface", section Loading, lists the
value for one to five runs and every ``FORGET``, as ``required_loading``
in ``model/loading_search.py`` gives it (model test
``test_required_loading``). The reset ``LOADING`` of 224 is the value for
five runs at the reset ``FORGET``, 2.62132 x 5 x (2^4 + 1) + 1 = 223.81
rounded up. The five run ends are the four DMRS symbols of a slot and one
more, from a run split by a framing fault or from a configuration beat
inside a run. With four DMRS symbols alone it leaves 44.75 LSBs, room for
sixteen extra run ends in single slots. A sixth run end in every slot, a
second split or a configuration beat beside a split, needs 269 and is left
out. Each run end covered adds 44.6 LSBs of loading to every group of every
conforming stream, while split runs come only from a fault of the sender
and firmware writes its registers between slots ("Taveta-IRC interface",
section Pivot floor), so neither recurs in every slot. Section Reset values
gives the search that tests the bound.

A saturated field has no such bound. Real and imaginary parts saturate
separately, so 24 residuals of (2047, 1447+1447j, 0, 0) at ``SCALE`` 5 or 7
give ``R21`` = 524,287 + 524,287j beside diagonals of 524,287, and a smallest
eigenvalue of -217,167 LSBs (``test_saturated_fields_leave_the_estimate_indefinite``).
Only a ``LOADING`` of 217,168 or more, 41% of the saturated diagonal, brings
it into the domain, so no ``LOADING`` that keeps the estimate of use covers
it. The modem can only avoid it with residual levels and a ``SCALE`` at
which no field of ``S`` or of ``R`` saturates. ``R`` grows with the number
of DMRS symbols in a slot, and so must ``SCALE`` (section Covariance
estimate).

Firmware should therefore keep FLOOR at 8, ``SCALE`` as given in section
Covariance estimate, and ``LOADING`` at least at the value above. The reset
values of release 3.1 meet these limits for one to four DMRS symbols and up
to five runs a slot at the reset ``FORGET`` (section Reset values). Those
of releases 1.0 and 1.1 lay outside them: FLOOR 12 and a ``LOADING`` of 16,
which does not cover even one DMRS symbol at ``k`` = 4.

Reset values
^^^^^^^^^^^^

From release 3.1 FLOOR resets to setting 8, ``SCALE`` to 7 and ``LOADING``
to 224, beside ``FORGET`` at 4. A block that is never configured then keeps
every field of ``S`` and ``R`` unsaturated for conforming streams of one to
four DMRS symbols a slot up to an rms residual level of 836 sample LSBs on
every antenna, every estimate without a saturated field in the domain for
up to five runs of a group in a slot, and FLOOR at its legal setting.
Releases 1.0 and 1.1 reset FLOOR to 12, ``SCALE`` to 5 and ``LOADING`` to
16, and releases 1.2 to 3.0 reset them to 9, 5 and 180 (section Release
1.2).

``SCALE`` 7 is the value for four DMRS symbols, the most that a slot
carries. It allows rms levels of 1,672, 1,182, 965 and 836 at one to four
DMRS symbols (section Covariance estimate), so no stream that ``SCALE`` 5
kept unsaturated at one DMRS symbol saturates at any number of them. At
``SCALE`` 5 a block that was never configured saturated at two to four
DMRS symbols. For example 24 residuals a run of (420, 297+297j, 0, 0), one
interferer on two antennas at about a fifth of full scale, gave after 100
slots of four DMRS symbols ``R11 = R22`` = 524,287 beside ``R21`` =
374,218 + 374,218j, and a smallest eigenvalue of ``A`` of -4,757 at
``LOADING`` 180. At the reset values of release 3.1 the same residuals
saturate nothing, and the smallest eigenvalue of ``A`` is 213.92 (model
test ``test_reset_scale_keeps_four_symbols``). The cost at one DMRS symbol,
two bits of resolution and a larger share of ``LOADING`` in the estimate,
is given in section Release 3.1.

FLOOR 8 is the legal range. Setting 9, the reset value of releases 1.2 to
3.0, regularizes less (a floor of 2.0e-3 of the loaded diagonal against
3.9e-3), but it gives 1.675 on ``ABOVE_THE_FLOOR_OF_SETTING_9``, also as
``R - 223 I`` at the reset ``LOADING`` (section Diagonals near the field's
limit).

``LOADING`` follows from the rounding bound at ``n`` = 5 runs and ``k`` = 4:
2.62132 x 5 x (2^4 + 1) + 1 = 223.81, rounded up to 224. The five runs are
four DMRS symbols and one more run end in a slot, from a run split by a
framing fault or from a configuration beat inside a run. A sixth would need
269 and is left out (section Estimates outside the domain). Firmware that
writes a larger ``FORGET`` needs a larger ``LOADING`` by the same rule, 434
at ``k`` = 5 for five runs ("Taveta-IRC interface", section Loading).

The rounding bound rests on a derivation, so it is tested by a search
through the model's own accumulation, rounding, saturation and forgetting.
``model/loading_search.py`` builds one group's stored estimate over 100
slots of ``n`` runs, the first of each slot flagged and each a run of 24
residuals, at the reset FORGET, SCALE, FLOOR and ``LOADING``. ``n`` counts
DMRS symbols (``--symbols``), and 5 stands for four of them and one extra
run end. Each residual is a Gaussian-integer combination of a basis of the
null space of a chosen direction ``v``, with coefficients of up to a level
of 60 or 200, plus at most one sample LSB in each part. The exact estimate
then keeps ``v`` nearly null, and its smallest eigenvalue comes from
rounding alone. The offset keeps fields that the basis ties together from
rounding alike. Before each run a hill climb of 600 moves picks the
residuals that leave ``v^H R v`` lowest after the update, which pushes every
rounding of ``S`` and of the forgetting step the worst way. The directions
are equal phases, phases a quarter and an eighth turn apart, one antenna
pair and four random Gaussian-integer directions, each at both levels. From
slot 60 on, the script takes the smallest eigenvalue of ``R`` and of ``A =
R + LOADING I`` after every slot, and the gain test's ratio
(``gain_ratios``) every ten slots and at the lowest estimate. It also runs
the saturated residual of the gain test. An estimate counts as saturated if
any field of its run sums, of ``S`` or of an update was ever saturated. The
script exits with an error when an estimate without saturation leaves the
domain or exceeds 1.27. At the reset values of release 3.1 it was run at
commit b995e84 on two processes in 738 s::

    python3 model/loading_search.py --seed 1 --symbols 1-5

=====  ==========  =========  =============  ===========  ===========  =============
runs   estimates   saturated  derived bound  smallest     smallest     largest ratio
                                             eigenvalue   eigenvalue
                                             of ``R``     of ``A``
=====  ==========  =========  =============  ===========  ===========  =============
1      17          1          -44.6          -23.67       200.33       0.9998
2      17          1          -89.1          -46.24       177.76       0.9998
3      17          1          -133.7         -69.35       154.65       0.9998
4      17          1          -178.2         -91.58       132.42       0.9998
5      17          1          -222.8         -117.52      106.48       0.9998
=====  ==========  =========  =============  ===========  ===========  =============

Seed 2 at commit e0e35b0, whose model is that of b995e84 (four processes,
355 s), gives smallest eigenvalues of ``R`` of -23.35, -46.12, -69.11,
-90.70 and -117.96 and ratios of at most 0.9999. At commit ba77661, with
FLOOR at 9, both seeds gave the same eigenvalues, since FLOOR acts only on
the ratios. The search reaches about half the derived bound, and no estimate
without saturation comes near the edge of the domain or the gain bound.
The only saturated estimate is the gain test's saturated residual, with a
smallest eigenvalue of ``A`` of -216,943 at every number of runs. The
climbs at level 200 that saturated at ``SCALE`` 5 (one with two DMRS
symbols and five with three and four, at the reset values of release 1.2
and commit 696a8a0) stay clear at ``SCALE`` 7. At those reset values the
same search with seed 1 gave smallest eigenvalues of ``R`` of -23.60 to
-91.00 at one to four DMRS symbols. With ``--loading 16 --symbols 1,4
--directions 0 --levels 60 --moves 300``, which keeps the four named
directions at level 60, it exits with an error: with one DMRS symbol three
of these four estimates leave the domain (smallest eigenvalue of ``A`` down
to -4.68), and with four DMRS symbols all four do (down to -65.39). The
model tests in ``test_loading_search.py`` run a short climb with four DMRS
symbols and check that it stays above the derived bound, inside the domain
at the reset ``LOADING`` and outside it at 16, and that the search's
estimates equal those of the model's stream.

The cases of the testbench were made for release 1.1 and made again at the
reset values of releases 1.2 and 3.1. Each was either made again by
``model/gen_cases.py`` from the same inputs, where its purpose does not
depend on the reset values, or writes the old values ahead of its own
beats. Every segment starts from a reset except ``config_2``,
``refresh_2``, ``groupchange_2`` (sent twice), ``race_2`` and ``race_3``,
which go on from the state that the segment before leaves. ``reset_1`` is
cut short by the reset ahead of ``reset_2``. Against the cases of release
3.0 (commit 6196c31) the outputs change as follows, in beats that differ
out of the segment's output beats:

=============================================  ==============================================
segments and changed output beats              at release 3.1
=============================================  ==============================================
``workload_1`` 2,730 of 2,730,                 outputs made again from unchanged inputs.
``groupchange_2`` 403 of 577, ``stalls_1``     ``SCALE`` 7 and ``LOADING`` 224 act on every
212 of 286, ``race_1`` 162 of 483,             group refreshed before the segment's own
``dmrs3_3`` 100 of 140, ``reset_2`` 76 of      writes, if it has any
102, ``config_3`` 30 of 30, ``race_2`` 23
of 23, ``framing_1`` 22 of 23,
``groupchange_1`` 15 of 15, ``race_3`` 7 of
7, ``dmrs3_2`` 6 of 14, ``refresh_2`` 4 of 4
``config_1`` 26 of 26, ``faults_1`` 3 of 7,    outputs made again. The runs ahead of the
``reset_3`` 12 of 12                           segment's own ``SCALE`` and ``LOADING``
                                               writes take the reset values, and
                                               ``reset_3`` writes ``LOADING`` 16 and FLOOR
                                               12 but no ``SCALE``
``extremes_2`` 29 of 185                       outputs made again. Pivots on floors above
                                               8,191 in Q.4 at the settings 8 to 11 that it
                                               writes, which release 3.0 held at 8,191
``reset_1`` 2 of 210                           outputs made again. Group 136 has ``d3`` and
                                               ``d4`` on the floor of the reset setting 8,
                                               32,830 in Q.4, which release 3.0 held at
                                               8,191
``config_2``, none                             writes FLOOR 9 first, so that its first write
                                               (7, stored as 8) still changes the setting,
                                               and keeps the outputs of release 3.0
``dmrs3_1``, none                              writes ``SCALE`` 5, ``LOADING`` 16 and FLOOR
                                               12 first and keeps the outputs of release 1.1
``extremes_1``, ``refresh_1``, none            unchanged. ``extremes_1`` writes FLOOR 12
                                               first and its own ``LOADING`` and ``SCALE``
                                               before any run, and the one vector of
                                               ``refresh_1`` meets no factor
=============================================  ==============================================

``config_3`` runs from reset with no write and shows every bit of the reset
``SCALE`` and ``LOADING``: group 21 has residuals of value zero, so its
factor holds the loading alone. Its group 20 no longer reaches the floor at
``SCALE`` 7, and of all segments only ``reset_1`` differs between a reset
FLOOR of 8 and one of 9. The written
segments keep their own beats, sequence numbers included. Those of
``dmrs3_1`` and ``extremes_1`` are the output files of release 1.1:
``model/gen_cases.py`` makes them on the model in the reset state of
release 3.1, writes included, and stops when they differ from the files in
place. The model test ``test_kept_segments_are_the_outputs_of_release_1_1``
runs them the same way and compares the outputs with the files and with
those of a model in the reset state of release 1.1 that is given the
segment without the writes. The locked testbench passes on these cases at
both levels (section Release 3.1).

Writes give their values only to the runs that end after them. After a
reset, a run that ends ahead of the writes is refreshed at the reset values,
and its group keeps that factor until its next refresh, up to a slot later.
In ``reset_3``, 24 residuals of (100, 0, 0, 0) give group 62 the estimate
``R`` = diag(1875, 0, 0, 0) at the reset ``SCALE`` of 7. The probe (200,
200j, 100 - 100j, -50) comes out as (70, 214j, 107 - 107j, -53) with
``t_exp`` 4 at the reset values, against (37, 400j, 200 - 200j, -100) with
``t_exp`` 3 at the ``LOADING`` 16 and FLOOR 12 that ``reset_3`` writes, and
(18, 400j, 200 - 200j, -100) with ``t_exp`` 3 at all three values of
release 1.1. The model test ``test_runs_ahead_of_the_writes_in_reset_3``
checks that only the vectors of groups 62 and 63 ahead of the next slot
differ from the outputs with the writes in place, and
``test_old_values_need_every_write_ahead_of_the_first_run`` that a write of
FLOOR 12 alone leaves this probe at the reset values and that ``SCALE``
acts only on runs that end after its write.

Factor word
~~~~~~~~~~~

The factor word has 256 bits. ``M`` and the reciprocals have separate
exponents, because a group can combine a large ``M`` with pivots that differ
by several powers of four, and one shared exponent would round the smallest
reciprocal to zero::

    mx       = max |part| over the 12 parts of M              # Q.16
    e_M      = min(max(bitlen(mx) - 16, 0), 14)
    mant     = sat(rne_shift(part, 2 + e_M), 15)              # M = mant * 2^(e_M - 14)
    p_min    = min(p1, p2, p3, p4)
    u_mant_j = rne_shift(Y_j, p_j - p_min)                    # 1/sqrt(d_j/16) = u_mant_j * 2^-e_u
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
``group``. Because ``Y_j`` lies between 16,380 and 32,760 and ``p_j - p_min``
is at most 10, every ``u_mant_j`` lies between 16 and 32,760. A group that
has not been refreshed since reset uses the identity factor: all M mantissas
0, ``e_M = 0``, every ``u_mant_j = 16384`` and ``e_u = 14``.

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
``t_exp = e_u - 14``, which lies between 1 and 11. The whitened value is
``x * 2^(-t_exp)``. For the identity factor the output equals the input and
``t_exp = 0``.


Rates and budgets
=================

Whitening rate
--------------

A carrier carries 273 x 12 = 3,276 resource elements (REs) a symbol and
28,000 symbols a second (14 symbols in a 0.5 ms slot), which is 91.7 M RE/s.
Each RE brings one received vector and one channel column for each layer.
A lane takes one vector every 4 cycles, so the block's one lane whitens
250 M vectors/s at 1.0 GHz, which is 50 M RE/s at four layers. The carrier
load, and the share of it that one lane carries, depend on the layers:

======  =============  ==========================  ====================================
layers  vectors an RE  carrier load, M vectors/s   share carried by one lane
======  =============  ==========================  ====================================
1       2              183.5                       all of it, at 73% of the lane's rate
2       3              275.2                       91%
3       4              366.9                       68%
4       5              458.6                       55%, about half of the carrier
======  =============  ==========================  ====================================

At full rate the lane has no spare slot. A group change must therefore cost
no lane slot, which is why the factor fetch completes before dispatch. One
lane takes a vector in one input beat of four. A full carrier at four layers
would need 0.46 of the input stream's beats.

Residual time
-------------

``cov_accum`` takes one residual every 4 cycles on eight shared multipliers.
A run end holds the accumulator for 16 cycles while the run sums are read
out, scaled and merged into the estimate one field a cycle. A DMRS symbol of
3,276 residuals in 137 runs therefore takes about 3,276 x 4 + 137 x 16 =
15,296 cycles. The testbench run ``refresh`` measured 15,265 cycles in the
whole sign-off run of the second freeze (RTL of commit 2c10d06), the same as
with two lanes at commit 7dbf139.

A slot of 500,000 cycles holds one DMRS symbol and 13 data symbols. Beside
the measured residual time, 484,735 cycles are left for the data symbols,
or 37,287 for each. At one lane a data symbol of the full carrier takes
3,276 x (1 + layers) x 4 cycles:

======  ===================  =========================  ==================================
layers  data symbol, cycles  full carrier slot, cycles  REs of a data symbol that fit
======  ===================  =========================  ==================================
1       26,208               355,969                    all 3,276, leaving 29% of the slot
2       39,312               526,321                    3,107 (95%)
3       52,416               696,673                    2,330 (71%)
4       65,520               867,025                    1,864 (57%), about 155 RBs
======  ===================  =========================  ==================================

A full carrier fits in the slot only at one layer. The shares are a little
above those of the rate table, because the DMRS symbol brings no vectors.

Refresh
-------

Every group's factor must be refreshed within 4,096 cycles of the symbol's
last residual. Counted from the cycle in which ``cov_accum`` accepts the run
end, a refresh takes:

==========================================================  =========
step                                                        cycles
==========================================================  =========
estimate written and group queued (``t_acc``)               19
wait for the covariance SRAMs, which ``cov_accum`` has      at most 1
first, and whose accesses by ``cov_accum`` are never in
consecutive cycles
factorization, from leaving the queue to the factor write   44
wait for the factor SRAMs, which a vector hand-over has     at most 1
first, and which one lane takes at most once in 4 cycles
clear of the pending bit                                    1
total                                                       at most 66
==========================================================  =========

``factorize`` handles one group at a time and takes the next group 45
cycles after the previous one when they are queued back to back.

In a conforming symbol a group's run holds 24 residuals, so its run end
comes 24 x 4 + 16 = 112 cycles after that of the group before it. This is
more than one refresh, so no refresh waits for another. Group 136 has 12
residuals, and its run end comes 12 x 4 + 16 = 64 cycles after that of
group 135. By then ``factorize`` has finished group 135 (45 cycles plus at
most 2 cycles of SRAM waits), so group 136 does not wait either.

The input admits residuals only as ``cov_accum`` takes them from the
covariance command queue, so the last residual enters behind at most two
residuals still in the queue, 4 cycles each. Its run end is accepted about
7 to 11 cycles after its handshake, and the last pending bit clears within
about 75 cycles of it, far inside the bound of 4,096 cycles. The testbench
run ``refresh`` measured ``refresh_cycles`` = 82 in the whole sign-off run
of the second freeze, and 74 at both levels on the RTL of release 4.0
(run record "Release 4.0"). Rule 2 of the scoreboard never stalls a conforming stream, because
a group's next run comes one DMRS symbol later.

Runs that end faster than one refresh time apart queue in ``cov_accum``'s
refresh queue. This happens with very short runs and with framing faults
(a split run, a missing ``s_axis_tlast``), and it is outside the derivation
above. The queue has four places. A place is held from the acceptance of the
run end until ``factorize`` takes the group, and ``cov_accum`` accepts no
further residual or run end while all four are held. Residuals and run ends
then wait in the covariance command queue, and the input closes once its
residual data is claimed.
Queued refreshes complete in order, one every 45 cycles plus the SRAM
waits. A burst of runs of all 137 groups therefore needs about
137 x 47 = 6,439 cycles of refresh, during which the stream is held back.

Latency
-------

The latency from a vector's input handshake to its output handshake is at
most 24 cycles for every vector that waits on no ordering rule and sees
``m_axis_tready`` high ("Taveta-IRC interface", section Latency and
throughput). A vector that meets no wait takes 18 cycles:

=================  ======  ==============================================
unit               cycles  registers
=================  ======  ==============================================
``stream_in``      1       skid buffer entry
``packet_decode``  2       decode register, vector register
``dispatch``       1       lane load register, with the factor word
lane               13      three substitution steps and the scaling step,
                           issued 3 cycles apart and each a multiply, a
                           sum and a round stage, and the output register
``merge``          0       combinational
``stream_out``     1       output register
total              18
=================  ======  ==============================================

Residuals and run ends do not delay a vector. ``packet_decode`` moves each
of them into the covariance command queue in the cycle after it reaches the
decode register, and ``cov_accum`` takes them from the queue's head in
stream order. ``stream_in`` admits a beat only while the queue has room for
every residual between the input and the queue and for the run ends that
these can make, counting the beat just admitted as a residual ("Taveta-IRC
interface", section Input admission), so a residual or run end never waits
in the decode register. A residual taken in cycle ``a`` reaches the queue
in cycle ``a`` + 2 and ``cov_accum`` can take it in ``a`` + 3. With the data
of one residual the input opens again in the cycle after ``cov_accum`` takes
it, so the next residual reaches the accumulator exactly 4 cycles later and
the accumulator keeps its rate of one residual every 4 cycles. That is the
one-lane block's queue. Its cost is that every beat taken closes the input
for the next cycle, since the beat may be a residual, which one lane's
vector every 4 cycles allows. At two and three lanes the data of a second
residual keeps the input open for one beat a cycle while no residual
waits, and for one beat every other cycle while one waits. Every two run
ends in the queue have a residual of a run between them, so the queue holds
at most one run end more than residuals, 3 commands at one lane and 5 at
two and three. The queue of commands has 4 and 8 places and that of the
run ends' groups and flags 2 and 4, so room for the residuals' data is
room for every command, and the input counts nothing else.

Vectors that arrive faster than the lanes take them queue ahead of
``dispatch``, and each vector ahead of a vector delays it by up to one lane
slot. ``stream_in`` therefore bounds the queue. It accepts a beat only
while fewer than ``LANES`` + 1 vectors wait between the input and
``dispatch``, in its two entries, the decode register and the vector
register. The kind of a beat is decoded from its entry in the cycle after
its handshake, so ``s_axis_tready`` for the next cycle counts the beat taken
in this cycle as a vector. A vector taken in cycle ``a`` thus finds at most
``LANES`` vectors ahead of it, and without them it would be dispatched in
cycle ``a`` + 3.

A lane issues the four steps of a vector 1, 4, 7 and 10 cycles after it is
loaded, on one set of 16 multipliers, so two loads of one lane must never be
1, 2, 3, 6 or 9 cycles apart. ``dispatch`` also bars a spacing of 5 cycles,
which the multipliers would allow. A spacing of 4 could not follow it
(5 + 4 = 9), and a single gap in the input would then hold the lane at one
load every 5 cycles for as long as vectors keep coming. A lane is therefore
loaded 4, 7, 8 or 10 or more cycles after its previous load. No two of these
spacings add up to 6 or 9, so a spacing of 4 is always allowed and a lane
with a vector waiting for it is loaded every 4 cycles. A vector that could
first be dispatched 5 or 6 cycles after the last load of its lane is loaded
7 cycles after it, and one at 9 cycles is loaded at 10. A vector is thus
loaded at most 2 cycles after the cycle in which it could first be
dispatched, or 4 cycles after the previous load of its lane, whichever is
later.

At one lane a vector taken in cycle ``a`` has at most one vector ``U``
ahead of it, and the load before ``U`` took place by cycle ``a`` - 1. ``U``
was taken by cycle ``a`` - 1 and could be dispatched by cycle ``a`` + 2, so
it is loaded by cycle ``a`` + 4, and the vector by cycle ``a`` + 8. The
largest wait is 5 cycles and the latency bound at one lane is 18 + 5 = 23
cycles. Vectors offered back to back are taken one in the cycle after each
load and wait 4 cycles each (22 cycles in all). The vector ahead fills the
lane slot in between, so the lane is still loaded every 4 cycles.

Rule 1 holds a vector that ends a run one cycle in the decode register,
and rule 4 holds a run end while a vector waits in the vector register,
which the derivations here do not count. At one lane the hold delays ``U``
or the vector by one cycle and the bound becomes 24 cycles. At two lanes it
can add a cycle to the 22 of section Latency at two lanes: vectors taken in
cycles 0, 3, 5 and 6, a residual of another group in 7 and a vector ``W``
in 9 that ends its run give ``W`` 23 cycles.

At two and three lanes ``dispatch`` sends a vector to the first lane that
may take a load, counted from the lane after the one loaded last. The lanes
finish in the order in which they were loaded, whichever lane is taken. A
strict turn order is not used because a gap in the input can spread three
loads in a row over more than 4 cycles, after which three lanes in turn stay
at one load every 7 cycles each. The limit of ``LANES`` + 1 waiting vectors
still keeps every lane fed: a vector taken in the cycle after a load can be
dispatched 4 cycles after that load, and the ``LANES`` vectors still ahead
fill the slots until then. The wait at two lanes is derived in section
Latency at two lanes, 22 cycles at most, 23 with rule 1's hold. At three
lanes it is not derived,
and the bound of 24 cycles rests on the simulation below.

The rate after a gap in the input is checked with one to ``LANES`` + 1
vectors, an idle gap of 1 to 12 cycles and then 40 vectors back to back.
The outputs of the 40 vectors must come within 4 x 39 / ``LANES`` cycles,
rounded up, plus 3 cycles. The loads of one turn of the lanes lie within 3
cycles of each other, so a partial turn at the end, or a lane that starts
late after the gap, costs at most 3 cycles. A lane held at one load every 5
cycles costs about 39 / ``LANES`` cycles.

=====  =======  =======  =======  ============  ============  ==============  ===========
LANES  vectors  wait,    latency  largest       largest       first to last   40 outputs
       ahead    derived  bound    latency,      latency,      of 600 outputs  after a gap
                                  mixed         back to back                  (limit)
=====  =======  =======  =======  ============  ============  ==============  ===========
1      1        5        24       22            22            2,396 cycles    156 (159)
2      2                 24       22            21            1,197 cycles    79 (81)
3      3                 24       21            20            798 cycles      53 (55)
=====  =======  =======  =======  ============  ============  ==============  ===========

The measured figures are from the unit testbench ``back_admit_tb``
(``tests/unit/run_back.sh admit``) on the RTL of release 4.0, where they
are those of commit 196cfca but the largest latency mixed at one lane, 23
cycles there. It drives the path
from ``stream_in`` to ``stream_out`` with ``m_axis_tready`` high, first
with 600 vectors back to back and a group change on every one, whose
outputs come one every 4 / ``LANES`` cycles, then with 3,000 vectors mixed
with discarded and configuration beats, with and without gaps in the input,
and last with the input gaps above. At commit 4c9b33f, where ``dispatch``
still allowed a spacing of 5, the 40 outputs after a gap took 195 cycles at
one lane (one every 5 cycles, after a gap of 4 cycles), 96 at two lanes and
64 at three. The top-level testbench at one lane measured 18 cycles
unloaded (run ``refresh``) and 23 cycles at most (run ``groupchange``, whose
second burst has input gaps, and 22 in runs ``workload``, ``reset``,
``framing``, ``extremes`` and ``race``) at commit 196cfca, and the whole
sign-off run of the second freeze gave the same figures.

Output buffer
-------------

``stream_out`` holds the output register and ``OutDepth`` - 1 buffer rows,
and ``dispatch`` starts with ``OutDepth`` credits. A credit is taken when a
vector is dispatched and comes back 17 cycles later if the vector leaves at
once: 15 cycles from dispatch to the output handshake, one for the credit
return and one for the ready register of ``dispatch``. The lanes take
``LANES`` vectors every 4 cycles, so up to 17 x ``LANES`` / 4 vectors are in
flight. The RTL rounds this up and adds two rows for each lane beyond the
first, ``OutDepth = (17 x LANES + 3) / 4 + 2 x (LANES - 1)``, so that the
detector can hold ready low for a few cycles without costing the lanes a
dispatch slot (section Output buffer at two lanes):

=====  =================  ========  ===========
lanes  vectors in flight  OutDepth  buffer rows
=====  =================  ========  ===========
1      4.25               5         4
2      8.5                11        10
3      12.75              17        16
=====  =================  ========  ===========

With ``m_axis_tready`` held high the credits never hold back dispatch. While
it is low, ``dispatch`` stops once ``OutDepth`` vectors are in flight, and
every result finds a place in the buffer.

Port timing
-----------

The port budgets are set against the clock period of 1,000 ps less 30 ps of
setup uncertainty.

=====================================  =============  ======  ===================================
ports                                  budget         left    design
=====================================  =============  ======  ===================================
``s_axis_tdata``, ``s_axis_tlast``,    450 ps input   520 ps  straight into the two input
``s_axis_tvalid``                                             entries of ``stream_in``
``s_axis_tready``                      400 ps output  570 ps  from a flop
``m_axis_tready``                      650 ps input   320 ps  drives only the head register, the
                                                              valid flags and the pointers of
                                                              ``stream_out``
``m_axis_tdata``, ``m_axis_tuser``,    650 ps output  320 ps  from flops beside the east edge
``m_axis_tlast``, ``m_axis_tvalid``
=====================================  =============  ======  ===================================


Measured figures
================

The testbench prints the figures below. Sign-off compares the first three
with the specification's limits, and the runs ``refresh`` and
``groupchange`` fail when ``residual_cycles``, ``groupchange_cycles`` or
``stretch_excess_cycles`` exceeds its limit. The measured values are from
the whole sign-off run of release 4.0 at one lane with the testbench of
commit c4e198b (run record "Latency conditions and output pauses"); the
second freeze's, on the RTL of commit 2c10d06 and under the latency
conditions of release 3.1, are in parentheses where they differ.

=============================  ================================================  =========  ========  ===============
figure                         definition                                        limit      measured  run
=============================  ================================================  =========  ========  ===============
``re_per_us``                  resource elements a microsecond at 1.0 ns and     >= 50      50.000    ``workload``
                               four layers, over one contiguous run of data
                               symbols (below)
``latency_cycles``             largest distance from input handshake to output   <= 24      22 (23)   ``groupchange``
                               handshake of a vector that waits on no ordering
                               rule ("Taveta-IRC interface")
``refresh_cycles``             from the last residual's handshake to the output  <= 4,096   70 (82)   ``refresh``
                               handshake of a vector of the last group sent
                               right behind it, less
                               ``unloaded_latency_cycles``
``unloaded_latency_cycles``    latency of a group's first vector with no                    18        ``refresh``
                               refresh pending
``residual_cycles``            from the first to the last residual handshake     <= 65,520  15,277    ``refresh``
                                                                                            (15,265)
                               of one DMRS symbol
``groupchange_cycles``         from the first to the last output handshake of    <= 2,304   2,304     ``groupchange``
                               577 vectors and columns with a group change
                               between every two
``stretch_excess_cycles``      largest time by which the outputs of vectors      <= 0       0         ``groupchange``
                               sent back to back behind an input gap exceed
                               one vector every 4 / ``LANES`` cycles
=============================  ================================================  =========  ========  ===============

``latency_cycles`` is 22 in the runs ``workload``, ``groupchange``,
``reset``, ``config``, ``extremes`` and ``race``, 20 in ``dmrs3`` and
``faults`` and 18 in ``refresh``. In the run ``framing`` every vector waits
on an ordering rule, and in the two ``stalls`` runs every vector waits on
one or sees ``m_axis_tready`` low before it leaves, so these give no
figure. ``residual_cycles`` is 12 cycles longer than on the RTL of release
3.1 (8 at two lanes, run record "Release 4.0"), under the estimate of
15,296 cycles of section Residual time. Which run ends cost the
extra cycles was not traced.

``re_per_us`` is taken at four layers, one received vector and four
channel columns an RE. The interval runs from the first to the last output
handshake of one contiguous run of data symbols, offered continuously with
``m_axis_tready`` held high, so that no DMRS symbol, input gap or output
stall falls inside it. The REs are counted as the received vectors that
leave in the interval. The ``workload`` run sends one DMRS symbol of all
137 groups and then two data symbols with one RE in each of the 273 RBs,
2,730 vectors and columns back to back. The testbench counts the output
beats of the interval less one and divides by five. With whole REs this is
a fifth of an RE below the count of received vectors, so the printed figure
is slightly below the defined one (50.000 against 50.018 at full rate).

The limit of ``residual_cycles`` is what a slot leaves beside 13 data
symbols of a full carrier at four layers at the lanes' rate,
500,000 - 13 x T with T = 3,276 x 5 x 4 / ``LANES`` cycles, and never less
than T. At one lane 13 such data symbols do not fit in a slot (section
Residual time), so the limit is one data symbol's time, 65,520 cycles, and
the accumulator keeps pace with the lane. At two lanes the limit is 74,120
and at three 216,080. The limit of ``groupchange_cycles`` is one vector
every 4 / ``LANES`` cycles, 576 x 4 = 2,304 cycles at one lane, and the
``workload`` run holds its outputs to the same rate, so ``re_per_us`` is at
least 50 x ``LANES``. The limit of ``stretch_excess_cycles`` is
2 x (``LANES`` - 1) cycles, because behind a gap the first vector of each
lane may be loaded up to 2 cycles late (section Latency). At one lane it is 0.


Size
====

==================================  ==============================================================
item                                value
==================================  ==============================================================
standard cells                      43,405 (synthesis at commit 2c10d06, the second freeze),
                                    41,946 at commit 1b1c1ed
registers                           7,638 at commit 2c10d06, 7,595 at commit 1b1c1ed
SRAM macros                         9 ``fakeram_256x64``, 6,320 um2
die                                 207.360 um x 129.600 um (outline of the second freeze)
core                                203.040 um x 124.470 um, 25,272 um2
utilization at the floorplan        52.08%, tap cells included
utilization after routing           54.52%, 49,501 cells (whole sign-off run of the second freeze)
==================================  ==============================================================

The cell counts are from synthesis at the slow corner with LVT and SLVT
cells at 1.0 ns (``make synth``). With one lane the units compare with the
estimates as follows:

=========================================  =======  =======  =========  ========
unit                                       cells    cells    registers  estimate
                                           1b1c1ed  2c10d06  2c10d06
=========================================  =======  =======  =========  ========
``gen_lane[0]``, the lane with its banks   17,319   17,604   2,767      18,000
``u_factorize``                            11,082   11,687   1,410      7,000
``u_cov_accum``                            7,310    7,633    1,474      4,000
``u_packet_decode``                        1,831    2,208    565
``u_stream_out``                           1,767    1,899    857
``u_stream_in``                            540      967      267
``u_factor_fetch``                         514      840      138
``u_dispatch``                             178      314      146
``u_merge``                                         171      0
top level                                  1,176    43       12
``u_cov_store``                            25       17       0
``u_factor_store``                         200      16       0
``u_reset_sync``                           4        6        2
the ten rows above                         6,235    6,481    1,987      5,000
total                                      41,946   43,405   7,638      34,000
=========================================  =======  =======  =========  ========

Since commit 7afd6c8 synthesis keeps every unit inside the ports of its
text (hard borders), so that the equivalence proof can take the units one
at a time. The top level then holds only its reset stages and wiring, and
``merge`` is counted on its own, where at commit 1b1c1ed its cells fell in
the top level. The hard borders move the cell count by less than 3%
(1,121 cells more on the RTL of commit 1b1c1ed, 207 fewer on the frozen
RTL). Between the two commits the RTL also gained the pivot floor, input
admission and the dispatch fix.

The lane's estimate is 16,000 for the datapath and 2,000 for its factor
banks, half of the 4,000 planned for the caches of two lanes. In the frozen
netlist the factorization and the accumulator exceed their estimates by
4,687 and 3,633 cells, and the block is 28% above the one-lane estimate of
34,000.
Synthesis gives about one inverter for every flop, because the kit's flop
with a scan twin has only an inverted output.

Lane count
----------

``LANES`` is set by the size rule. The block is built with the lane count
whose synthesized size comes nearest the specification's planned size of
about 52,000 cells:

=====  ============  ============  ==============================================
lanes  rate, M RE/s  cells         from
=====  ============  ============  ==============================================
1      50            41,946        synthesis at commit 1b1c1ed
2      100           62,125        synthesis at commit 7dbf139
3      150           about 82,300  derived, 62,125 + (62,125 - 41,946)
=====  ============  ============  ==============================================

One lane is 10,054 cells below the planned size and two lanes are 10,125
above it, so the block has one lane. The locked cell limit of 89,400 is
twice the one-lane estimate that was made from the two-lane synthesis before
one lane was built, about 44,700 cells (62,125 less one lane of 17,400). The
first synthesized one-lane netlist had 41,946 cells. It is smaller than the
estimate mainly because the output buffer and ``dispatch`` shrink with the
lane count (``u_stream_out`` had 1,767 cells against 2,970 at two lanes).
The size rule uses these synthesized counts, and the outline uses the count
of the frozen netlist (section Outline). The step from one lane to two,
20,179 cells, includes that growth and gives the three-lane figure above.

A build at two or three lanes raises the rate to 100 or 150 M RE/s at four
layers, so two lanes carry a whole carrier. Such a build changes:

* ``OutDepth`` to 11 or 17, and the buffer rows of ``stream_out`` to 10 or
  16 (section Output buffer),
* the south band to two or three lane strips, each with its own bit slices
  (section Floorplan),
* the size as in the table above, and with it the outline, which the layout
  flow derives from the netlist.

Two lanes are built as the derivative of release 3.0, whose latency bound
is derived in section Latency at two lanes and whose top-level testbench
runs pass. At three lanes the latency bound of 24 cycles is not derived
(section Latency) and rests on the admission unit testbench alone.

Outline
-------

The utilization counts cells, tap cells and macros over the core area. The
layout flow sizes the core from the synthesized netlist, counting every flop
as its scan cell, at the starting utilization of 52% and an aspect ratio of
1.6:1 for the die. The frozen netlist (synthesis at commit 2c10d06, 43,405
cells) takes 6,724 um2 of cells with scan, so (6,724 + 6,320) / 0.52 =
25,085 um2, and with the tap cells the row search settles on 461 rows of
0.270 um over 3,760 sites of 0.054 um: a core of 203.040 um x 124.470 um
and a die of 207.360 um x 129.600 um (26,874 um2), at an estimated 51.99%
and 52.08% once the tap cells are placed.

RTL freeze was first declared at commit 81132b0 with two lanes, and the
outline was fixed from that netlist at 512 rows over 4,144 sites, a die of
228.096 um x 142.560 um. The freeze was reopened for the lane count. The
size rule was applied to the first syntheses, 62,125 cells at two lanes and
41,946 at one, and set one lane at commit 1b1c1ed. The two-lane outline
would leave the one-lane netlist at about 42% utilization, so the outline
was derived again from the one-lane netlist. The second RTL freeze is
declared at commit 2c10d06, for the lane count and for the pivot floor of
section Factorization, with the review's fixes of input admission and
dispatch. Its outline above is fixed in the flow settings (``frozen_rows``,
``frozen_core_sites``), and the sign-off goal ``die_area_um2`` is bounded by
that die, 26,874 um2. After a freeze, a change of the RTL needs a reason from a
report, a review or a failing test.


Floorplan
=========

The die is a 1.6:1 rectangle, longer from west to east. The core has a
margin of 2.16 um to the west, north and east. The south margin is 8 to 15
rows, so that it and the core together hold a multiple of 8 rows, and it is
11 rows (2.97 um) in the outline of the second freeze. The data flow runs
west to east, with storage in the north, control in the middle and the
lanes in the south. The layout flow fixes the SRAMs, the pins, the lanes'
sliced registers and the spare cells, holds ``factor_fetch`` to a region,
and global placement puts the other cells.

North band
    The nine SRAMs stand flush with the north core edge, covariance SRAMs to
    the west and factor SRAMs to the east. A ``fakeram_256x64`` is 16.72 um
    wide and 42.0 um tall, with its signal pins on M4 along its left edge.
    The macros are placed in pairs whose pin edges face a shared channel,
    the west macro of each pair mirrored about the y axis. The four factor
    SRAMs form two pairs, and the five covariance SRAMs form two pairs and
    one single macro at the east end of the group (bank 4), with a channel
    of its own to its east. Macros that stand back to back are kept 0.216 um
    apart, because their M4 obstructions reach to 20 nm of the macro edge.
    The channels are 10 um wide, and the flow widens them by up to 20% when
    the core leaves room. It sets aside for each macro one site (0.054 um),
    because the macro is moved east onto the site grid, and one gap of
    0.216 um, although only three pairs stand back to back. The row
    therefore needs a core of at least 9 x 16.72 + 5 x 10 + 9 x 0.270 =
    202.910 um. Macros are not rotated.

    In the final layout of the second freeze (build of commit 2c10d06) the
    core of 203.040 um leaves 0.130 um beside that, and the channels are
    10.026 um. The row takes 9 x 16.72 + 5 x 10.026 + 3 x 0.216 =
    201.258 um, the nine moves onto the site grid add 0.250 um, and 1.53 um
    of the core stays free at the east end (floorplan log:
    ``SRAM channels 10.03 um, 1.53 um free at the east end``). The row thus
    takes over 99% of the core width.

    The frozen outline is fixed in the flow settings, so a netlist with
    less cell area keeps it and starts below 52% utilization. Without it, a
    netlist below about 6,488 um2 of cells with scan at one lane (3.5% less
    than the frozen netlist) would make the row search choose the next
    smaller die, 456 rows over 3,696 sites, whose core of 199.584 um is
    3.33 um short of the row, and the floorplan would stop with an error
    that gives the shortfall.
Middle band
    ``cov_accum``, ``factorize``, ``factor_fetch`` and the rest of the
    control, between the SRAMs and the lanes. ``factor_fetch`` passes the
    factor word from the factor SRAMs to the lane's banks, so its cells are
    held to a region under those SRAMs. The region spans the factor SRAMs
    from west to east, is centred halfway between the top of the lane
    strips and the bottom of the SRAMs, and is as tall as the unit's cells
    with scan need at a density of 0.5. Left free, the unit's valid flags
    followed the decoder to the west end. The target check requires the
    centroid of the unit's cells to lie within the SRAMs' span, above the
    lane registers and below the SRAMs. The positions of the other units
    are left to global placement.
South band
    The lanes, one horizontal strip each from the south core edge up,
    running west to east from ``dispatch`` to ``merge``. Each strip is as
    tall as its lane's cells need at the average density of the rows
    outside the macros, and 10% of the core width at the west end and 8% at
    the east end are left to the stream units. The one lane takes 141 rows,
    from 2.97 um to 41.04 um (final layout of the second freeze), and a
    further lane would have its own strip above it.

=====  ============================================================  =====
edge   pins                                                          count
=====  ============================================================  =====
west   ``s_axis_*``, centred on the height of the lane strips, with    131
       ``stream_in`` and ``packet_decode`` beside them
east   ``m_axis_*``, centred on the height of the lane strips, with     171
       ``merge`` and ``stream_out`` beside them
south  ``clk`` at the midpoint, ``rst_n``, ``scan_en``,                 35
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ============================================================  =====

Pins on the west and east edges are on M4 and pins on the south edge on M5.
The west and east pins are each kept within a window of 0.144 um a pin, so
the 131 west pins take about 19 um and the 171 east pins about 25 um of the
129.60 um edge. With one lane both windows are centred at 22.0 um, the
middle of the lane strip. On the south edge ``rst_n`` and
``scan_en`` stand 2 um to either side of ``clk``, and each pair of
``scan_in`` and ``scan_out`` lies under its sixteenth of the core, in chain
order from west to east.

Bit slices
----------

The lanes' datapath registers (every word of 13 bits or more, the factor
banks included) are placed by the layout flow in bit-ordered slices and
fixed before global placement. A slice is one bit position of a lane's
fields: a band of whole rows that holds that bit of every field and
pipeline stage, stages in order from west to east. Packed words are split
into their fields (output samples into 16-bit parts, sample pairs into
24-bit parts, factor words into 15-bit mantissas), so the bit positions run
from 0 to 39. The bands are stacked in bit order from the bottom of the
strip, and the stack is centred in it.

The height of a band is the total cell width of its registers divided by a
third of the strip's length between the stream units' reserves (about
166 um at one lane), rounded to whole rows and at least one row. If the
bands together need more rows than the strip has, every band is filled
further by the same factor until they fit. Each stage takes a share of the
length in proportion to the row length that its registers need in their
most crowded band, and within a band a stage's registers stand in columns
across the band's rows. These positions are the slots of the slice check.
The low bit positions, which every field has, take several rows each, and
the high bits of the few wide fields one row each, so a single row for each
bit position would not hold the registers with room for the logic.
Every sliced register must lie within 2 um of its slot. In the final
layout of the second freeze (build of commit 2c10d06) the lane has 2,698
sliced registers in 40 bands, which take 71 of the strip's 141 rows (1.8
rows a band on average), in 12 stages. The slice check
(``make check-slices``) on its final DEF finds every one of them at its
slot (0.000 um).

Power grid
----------

The standard-cell rows have rails on M1 and M2, and straps run on M5 to M9.
The block's supply pins are on M9. The SRAM supply pins are on M4 and are
reached through a denser grid of M5 and M6 straps over each macro, with M7
straps of its own up to the core grid's M8. The static IR drop is at most
3% on each rail. Sign-off computes it at the power of the workload run at
the typical corner and states it as a share of that corner's supply,
0.70 V, so the limit is 21.0 mV. Sign-off loads each SRAM with its
Liberty power plus 1.2 mW, about 4 mW without clock gating (an estimate,
because the SRAM model has only a typical corner), and the straps over the
north band are sized for that load. The whole sign-off run of the second
freeze (build of commit 2c10d06, one lane) gave a worst static drop of
2.41% on VDD (16.9 mV) and 2.34% on VSS (16.4 mV), and 31.5 mW at TT in the
workload run, 14.7 mW of it in the SRAMs. Both figures are estimates for the
reason above.

The router uses M2 to M7 for signals and M4 to M7 for the clock. M8 and M9
carry power only.


Spare cells
-----------

Spare cells in the base layers allow a later change to be made in the
metal layers alone. The layout flow places them after the bit slices and
before global placement (``flow/spares.py``), so that placement works
around them and they count in the utilization of the floorplan. They stand
in clusters on a grid over the core, the grid with the fewest points that
keeps every point of the standard-cell rows within 20 um of a grid point.
The rows are sampled every 0.5 um, and rows under 1.0 um of free length
(the strip between the east SRAM and the core edge holds only end caps)
are left out. On the outline of the second freeze this is a grid of 9
columns by 4 rows, 36 clusters at a pitch of 22.56 um x 31.12 um. A grid
point that falls inside an SRAM or its halo moves to the nearest row, so
the clusters of the north grid row stand in the channels between the SRAMs.
Each cell takes the free sites nearest to its grid point, within 8 um, and
is fixed there. The target check holds every sampled point of the rows
within 20 um of a cluster's centre in the final layout.

==========  ========================  ==========  =====
kind        cell                      a cluster   total
==========  ========================  ==========  =====
flop        ``SDFHx1_ASAP7_75t_L``    2           72
xor         ``XOR2x1_ASAP7_75t_L``    1           36
xnor        ``XNOR2x1_ASAP7_75t_L``   1           36
aoi         ``AOI22x1_ASAP7_75t_L``   1           36
ao          ``AO22x1_ASAP7_75t_L``    2           72
nand        ``NAND2x1_ASAP7_75t_L``   3           108
nor         ``NOR2x1_ASAP7_75t_L``    3           108
buf         ``BUFx2_ASAP7_75t_L``     2           72
inv         ``INVx1_ASAP7_75t_L``     3           108
tiehi       ``TIEHIx1_ASAP7_75t_L``   1           36
tielo       ``TIELOx1_ASAP7_75t_L``   1           36
total                                 20          720
==========  ========================  ==========  =====

The kit has no 2:1 multiplexer, so an AO22 with an inverter on its select
stands in for one. Cells are named ``spare_<column>_<row>_<kind><n>``,
column 0 at the west and row 0 at the south.

Every input of a spare is tied to the cluster's own TIELO (net
``spare_<column>_<row>_tielo``), with two exceptions. The clock pins of the
two flops are on the clock net, so the tree reaches them and balances them
with the registers, and a metal change that uses a flop finds its clock
already in place. Input B of ``nand0`` is on the cluster's TIEHI (net
``spare_<column>_<row>_tiehi``), so that the TIEHI drives a pin and stays in
the routed netlist, where a later change can take a constant high from it.
Outputs are open. The spare flops load the clock tree and take its clock in
every cycle, but their D, SI and SE are tied low, so their outputs never
change.

Every spare cell other than the flops is ``dont_touch`` from global
placement on, and so is every net named ``spare_*``, the tie nets included.
Repair would otherwise give every
tied pin a tie cell of its own and remove cells that drive nothing, and on
a build before commit bb715e1 the clock tree stage gave 1,008 spare inputs
a tie cell of their own. The flops are left free so that the tree can be
built to them.

The spare flops are in no scan chain. The stitch leaves them out, and the
re-stitch after the clock tree stops on a spare that it finds on a chain.
The project's scan checks and the chain file leave out a register only if
its name starts with ``spare_`` and a TIELO drives its D, SI and SE, and
they report how many they left out. The clock check counts the spare flops
among the sinks of the tree. The target check judges the final layout: 720
cells in 36 clusters of the mix above, every input on its cluster's TIELO
or TIEHI and each of these driving a spare input, every spare flop clocked
by a buffer of the tree and on no chain, and the spread of the clusters.

Release 1.1 placed the same mix on the same grid in its ECO of the routed
1.0 layout, with the clocks of the spare flops tied low, and release 1.2
used five of those AO22 gates (section Release 1.2). The spares of release
2.0 are new cells of a new placement, and none is used.


Test
====

Flops are synthesized as ``DFFHQN`` cells and replaced by ``SDFH`` scan cells
after the floorplan. Sixteen scan chains (``scan_in[15:0]`` to
``scan_out[15:0]``) are stitched by location after global placement and
balanced to within one flop. The two flops of ``reset_sync`` and the spare
flops are left out of the chains. ``scan_en`` selects the shift path and
enables every clock gate through its test enable, and it is buffered as a
tree. ``scan_out`` is tied low in the RTL until the chains are stitched.
Shift runs at 100 MHz.

A chain stitched by location hops between clock leaves, and every hop is a
shift path that repair pads for hold at FF. The chains are therefore cut
and stitched again by clock leaf as soon as the tree is built
(``flow/scan_order.tcl``, part of the clock tree stage). The leaves are
taken from west to east, and each chain takes them in turn and splits a
leaf only where the chain is full, so the lengths stay within one. Each
chain runs up the western half of its leaves and down the eastern half,
so that both of its ends lie near its pins on the south edge, and within a
leaf it steps to the nearest flop not yet taken. The chains keep their port
buffers. Only the SI pins and the inputs of the output buffers are moved,
repeaters left on old links are removed, and the chain file is written
again from the chains as walked. The script stops on a chain that it
cannot walk, a spare or other register outside the chains, a count of
``scan_in`` ports other than the chain count, uneven lengths, or an
inversion that the chain file cannot state. In the runs of commit 5e35a44
the re-stitch took the leaf changes along the chains from 4,092 to 265 on
the placement of release 1.0 with spare cells, and the hold buffers from
1,443 to 469. On a placement of release 2.0 it took the hold buffers from
1,424 to 567, the rest being on functional and port paths.

At the second freeze the netlist had 7,638 registers (synthesis at commit
2c10d06). Less the two synchronizer flops, 7,636 were scanned, and
7,636 / 16 = 477.25, so the chains held 477 or 478 flops each and a chain
loaded in 4.78 us. The final layout of the second freeze (build of commit
2c10d06) gave the same, four chains of 478 and twelve of 477, and the scan
shift simulation (``make check-scan-shift``) on its final netlist passed on
all 16 chains. Release 1.1 added three registers (section Release 1.1),
and release 2.0 adds the nine of the held group in ``factor_fetch``
(``held_q`` and ``held_group_q``).

Mutant survivors
----------------

The mutants check of the sign-off command, run on the RTL frozen at commit
2c10d06, catches 28 of the 30 mutants drawn over all modules and 19 of the
20 drawn in control logic. Its own proof gave no answer on the three that
survive. None of them can change an output after reset, so they are
answered by the arguments below and not by a test.

======  ========================  ============================================
number  place                     change
======  ========================  ============================================
0       ``factorize``, line 843   bit 33 of ``46'(u_source) + half_of(s)``
                                  inverted, where ``s = {1'b0, u_shift}``
2       ``taveta_irc``, line 50   ``rst_cov_store`` stuck at 0
105     ``factorize``, line 796   condition of the ``e_m`` load inverted
======  ========================  ============================================

Survivor 0 is unobservable for any input, legal or not. ``shift_even``
passes bits ``s`` to ``s + 15`` of the sum to ``u_rounded`` and reads
the bits below ``s`` for its tie test. Because ``u_shift`` has four bits,
``s`` is at most 15, and no bit above 30 is read. The sum itself is at most
32,760 + 2^9 = 33,272, since ``Y_j`` is at most 32,760 and ``p_j - p_min``
at most 10 (section Factorization), so bit 33 is always 0 in the design.
A SAT proof of the expression with Yosys, over all 2^20 values of
``u_source`` and ``u_shift``, finds no difference at bit 33 and finds one
at bit 14. The proof is not kept in the project.

For survivor 2, ``rst_cov_store`` and ``rst_factorize`` are loaded from
``rst_late`` on the same edge, so they are equal from the first clock edge
on. ``cov_store`` reads its reset only in ``b_ready``. The SRAMs see
``b_ready`` only through ``b_valid && b_ready``, and ``b_valid`` is low
while ``rst_factorize`` is asserted. ``factorize`` reads ``b_ready`` only
to leave READ, and its state register takes IDLE in every cycle of reset.
The mutant therefore changes ``b_ready`` in reset cycles only, where
nothing acts on it.

Survivor 105 loads ``e_m`` from ``e_m_next`` in every cycle but column 2,
phase 10. ``e_m`` drives only bits [247:240] of the factor word, which is
written in WRITE. The last MUL_SCALE is issued in column 2, phase 7, and
``magnitude_high`` takes its result at the end of phase 9. Nothing else
changes it before the next LOAD. The mutant loads the same ``e_m_next`` at
the end of column 3, phase 0, six cycles before WRITE, with the engine
clock running throughout. Between writes the two differ only on the write
data of the factor SRAMs while their write enable is low.

The change at commit 1e672cd (pivot floor and biased reciprocal) touched
neither the reset stages, ``cov_store``, the schedule nor the ``e_m`` path,
so the arguments for survivors 2 and 105 do not depend on it. The
factorization unit testbench (``tests/unit/run_factorize.sh``, 3,029 cases,
each factor word compared) passes at commit 6229221 on the RTL and on
copies with survivor 0 or survivor 105 in place.

On the RTL of release 1.2 the check catches the same 28 of 30 and 19 of 20,
and the three that survive are those above (the release run of commit
6c0de11). None of its mutants falls on the reset values that release 1.2
changes. Each of the 20 bits of the ``LOADING`` reset value and the 3 bits
of the ``cfg_floor`` reset value was therefore inverted by hand in a scratch
copy of the 1.2 RTL, one at a time, and the register's reset was removed
for each register. The bench failed on every one of these copies: 11 of
the 12 runs for a ``LOADING`` bit (the ``extremes`` run writes its own
values) and the ``config`` run for a ``FLOOR`` bit. These copies are not
kept in the project.

On the RTL of release 4.0 at one lane (commit 3e3cb14) the check catches
28 of 30 and 19 of 20 again, with one more proved equivalent, and the three
that survive are those above: 1 (``factorize``, line 856), 3
(``rst_cov_store``, line 52 of the top) and 104 (``factorize``, line 809),
none in the units that release 4.0 changes. On the first queue of release
4.0 (commit 9e0dc7b) a fourth survived, bit 3 of the command count and
open run summed at the input stuck at 0. That sum never reached 8, because
the queue holds at most one run end more than residuals, and commit
3e3cb14 took the command count out of the admission (design review row
DR51).

On the two-lane derivative (``LANES`` = 2, the RTL of commit e360a7c) the
check catches 27 of 30 and 18 of 20. Mutants are drawn for each design, so
the draw differs from the one-lane block's. Three of the five survivors are
those above, with the lines of that commit: 0 (``factorize``, line 858), 1
(``rst_cov_store``, line 52 of the two-lane top, survivor 2 above) and 106
(``factorize``, line 811, survivor 105 above). The two others are in lane 1:

======  ========================  ============================================
number  place                     change
======  ========================  ============================================
20      ``lane``, line 112        bit 2 of the copy ``pair_step_q[2]`` of
                                  ``mul_step`` stuck at 0
109     ``lane``, line 29         ``|stage_valid_q`` stuck at 1, which holds
                                  ``lane_busy`` high
======  ========================  ============================================

Bit 2 marks step 3 in the sum stage. The copy ``pair_step_q[2]`` serves the
sum of products 0 to 3, and reads that bit only to pass ``prod_q[1]``.
Multipliers 0 to 7 are idle in step 3, so ``prod_q[1]`` is zero whenever
the bit is set, unless another vector of the lane issues step 1, 2 or 4 in
the same cycle. That takes two loads of one lane 3 or 6 cycles apart, which
``dispatch`` never issues (section Latency). Survivor 20 therefore changes
no port of the block, nor of a lane fed as ``dispatch`` feeds it. With loads
3 or 6 cycles apart, which break the lane's rule, the outputs of a lane do
differ, as a simulation of the lane beside a mutated copy showed.

Survivor 109 clocks lane 1 in every cycle. In a cycle in which the lane
gate is closed, the lane holds no vector, and every register of the lane
already holds what a clock edge would load, except ``sum_shift_q``,
``round_shift_q`` and ``round_mask_q``. These hold a shift computed from the
last vector's factor bank after its last issue, which the extra edges pass
on. A shift reaches an output only through the rounding of a sum, and the
sums are zero from the cycle after the last round stage until two cycles
after the next load. The extra edges thus change no port of the lane. The
only exception is a lane whose datapath registers, which have no reset,
still hold their power-up values, after a lane reset of fewer than five
edges and before its first vector. The mutant then sets ``out_data``,
``out_user`` and ``out_last`` to their idle values while ``out_valid`` is
low, where the lane keeps the power-up values. ``merge`` passes a lane's outputs only with its
``out_valid``, which the mutant leaves unchanged, so no port of the block
differs and the mutant costs only power.

Both are answered in the lane unit testbench (``tests/unit/run_back.sh
lane``). It checks every copy of the step select against the step of the
vector in the sum stage, and checks that the lane clock runs from each load
until the output has left and stops in every other cycle (the 324 idle
cycles of its 741 cases). With survivor 20 or 109 applied by hand in a copy
of the RTL, the testbench passed before these checks and fails with them
(``cycle 18: step select copy 2 is 0000, expected 0100`` and ``cycle 4:
lane clock ran with no vector in the lane``). On the RTL it passes. The
mutants check runs only the top-level testbench, so its figures stay as
above. Lane 0 holds the same logic. Neither change was drawn at one lane,
and with either change in every lane the top-level testbench passes all 12
of its runs at one lane and at two, so it would not catch lane 0's
equivalent either. These copies are not kept in the project.

On the derivative's RTL of release 4.0 (commit 3e3cb14) the check catches
27 of 30 and 18 of 20, with one more proved equivalent, and the five that
survive are those above: 1 (``factorize``, line 856), 2 (``rst_cov_store``,
line 54 of the two-lane top), 21 (lane 1's ``pair_step_q``, as 20 above),
105 (``factorize``, line 809) and 108 (lane 1's ``lane_busy``, as 109
above).


Release 1.1
===========

Releases 1.1 and 1.2 are built from their own commits, 1.1 from a3c6a53
and 1.2 from 6c0de11, by ``make signoff`` in a checkout of the commit. Their
ECO scripts, patches and sign-off configurations live there and are not in
the tree from release 2.0 on. This section and the next describe the two
releases as those commits build them.

Release 1.1 adds the ``FLOOR`` register (section Pivot accuracy) and the
spare cells (section Spare cells) to release 1.0, the one-lane block of
commit d1bee23. It is made as a functional ECO on the routed database of
1.0 and not by a new placement and routing. ``make`` rebuilds that
database from the commit's own files (``git archive`` into
``build/release_1.0``), so the start never comes from a cache or a
committed database. The tree's RTL and flow scripts stay those of 1.0. The
RTL, testbench, unit bench and case changes of 1.1 are the patch
``eco/floor.patch``, which ``make`` applies to a copy of the tree in
``build/eco/src``, and the synthesis of that copy is the reference that the
patched layout is proved equal to.

Gate-level patch
----------------

The patch ``eco/floor_gates.v`` is generated by ``flow/eco_floor_gates.py``
(``make eco-gates``) and is committed. Its ports name pins of the 1.0
layout, whose nets they take, and each new cell names the unit it is
placed with.

=====================  =====  ===============================================================
part                   cells  built from
=====================  =====  ===============================================================
``cfg_floor``          21     three scan registers, with the names that synthesis of the 1.1
                              RTL gives them, and 18 gates for the write enable at address
                              0x03 and the saturation to 8 to 12
``floor_value`` input  545    ``eco/floor_gates.sv``, synthesized alone with its own
                              constraints (``eco/floor_gates.sdc``): the loaded diagonals from
                              fields 1 to 3 of the covariance read word at the SRAM pins and
                              the ``cfg_loading`` registers, with an adder of their own, and
                              the floor of section Pivot accuracy for each
removed                52     the gates that computed the 1.0 floor for the 39 D pins of
                              ``floor_value``, which the patch now drives
=====================  =====  ===============================================================

The write enable uses ``beat_ready`` and ``cur_valid`` in place of
``consume``. The two agree whenever ``rst`` is low, because ``beat_ready``
is ``cur_load`` while out of reset and ``cur_load`` equals ``consume`` while
a beat is held, and in reset the registers load the reset value. The floor
logic was first cut from the full synthesis of the 1.1 RTL. That cone was
about 20 levels deep and missed setup by 150 ps once routed (6 ps after
repair), so it is synthesized alone, with an adder of its own, and routed
with 105 ps of slack.

Placement, clock and scan
-------------------------

The ECO's first stage (``flow/eco_apply.py``) takes the fill out of the 1.0
layout, places every new cell on free legal sites near the pins of its
drivers and loads, and moves no start cell: it compares every start
instance's place and orientation before writing, and fails otherwise. The
new cells lie at most 9.0 um from their goal, 4.6 um on average. The three
``cfg_floor`` registers are clocked from the nearest leaf buffer of the
free-running clock (11.6 to 13.5 um away), since the configuration
registers are behind no clock gate. Each goes into a different chain of
the shortest length, at the link whose two registers share its clock leaf,
and takes SE from that link's scan enable net, so the chains stay within
one register (nine of 477 and seven of 478). The spare cells follow in
their own stage.

Routing and repair
------------------

The 154 start nets whose pins changed lose their wires and are routed
again with the new nets in an incremental global route and a detailed
route (``flow/eco_route.tcl``). The result is extracted and timed at SS
and FF, and the repair that follows changed 2 cells and left no setup,
hold, slew or capacitance miss. Fill is placed again and the GDS merged as
for 1.0. From nothing to GDS the ECO takes about 7.5 minutes at 8 threads,
5 of them for the 1.0 start.

Frozen comparison
-----------------

Sign-off compares the final layout with the 1.0 database (``[frozen]`` in
the sign-off configuration). Ports, pin shapes, pin order and outline are
kept, no start cell moves or goes, and the clock tree keeps its cells,
places and sinks. The exceptions are listed by name: the three
``cfg_floor`` registers, new sinks on the free-running clock; the spare
cells, added with their clock tied low; and the 52 removed gates. The
ECO's own targets, as goals of the configuration, are no moved cell and no
more than the 52 removed gates.

Figures
-------

The second whole sign-off run of the ECO (inputs of commit 7d08dc0, run
record "Release 1.1 as an ECO") gave the figures below, beside those of the
1.0 release run. The release run of 1.1, ``make signoff`` in a clean
checkout of commit a3c6a53, rebuilt the same layout and gave the same
figures with SIGNOFF PASS.

==================================  ============  ============
figure                              1.0           1.1
==================================  ============  ============
setup slack, SS, func               +44.5 ps      +44.5 ps
hold slack, FF                      +5.5 ps       +5.8 ps
static IR drop, VDD (estimate)      2.41%         2.41%
workload power, TT (estimate)       31.5 mW       31.5 mW
synthesized cells                   43,405        43,746
registers                           7,638         7,641
placed cells                        49,501        50,737
utilization after routing           54.52%        55.08%
wire length                         390,333 um    398,711 um
cells added, removed, moved         --            1,252, 52, 0
nets routed again                   --            931
==================================  ============  ============

Sign-off counts the added cells without the 36 tie cells. The scan chains
hold 7,639 registers, nine chains of 477 and seven of 478, and the 72 spare
flops are in none. The three mutants that survive on the 1.1 RTL are those
of 1.0 (section Test), at lines 858 and 811 of the patched
``factorize.sv``.


Release 1.2
===========

Release 1.2 resets ``FLOOR`` to setting 9 and ``LOADING`` to 180 (section
Reset values lists the reset values of every release) and changes nothing
else. The base layers of release 1.1 are
taken as manufactured, so it is made as a metal-only ECO from the spare
cells that 1.1 placed. ``make`` rebuilds the routed database of 1.1 from
commit a3c6a53's own files in a worktree of that commit
(``build/release_1.1/src``), whose own start rebuilds release 1.0 from
commit d1bee23. The RTL, model, testbench, unit bench and case changes are
the patch ``eco/defaults.patch``, which ``make`` applies after
``eco/floor.patch`` to the copy in ``build/eco/src``. The synthesis of that
copy is the reference that the rewired layout is proved equal to.

Rewiring
--------

Each reset bit that changes takes one spare AO22 between its register's D
pin and the net that drove that pin (``flow/eco_rewire.py``, with the
registers listed in ``eco/defaults_rewire.json``). The old D net is already
at the old reset value while ``rst`` is high, so the gate changes the
register in reset alone. A bit that goes from 0 to 1 gets
``D = old | rst``, with both inputs of each AND pair on one net. A bit that
goes from 1 to 0 gets ``D = old & !rst``, with B1 and B2 left on the
cluster's TIELO. No tie-high cell is used (section Spare cells).

==================  =========  =================  ========  ===================  ============
register            reset      spare              distance  reset net (pins)     nearest pin
==================  =========  =================  ========  ===================  ============
``cfg_loading[2]``  0 to 1     ``spare_2_2_ao0``  9.92 um   ``floor_reset`` (2)  51.58 um
``cfg_loading[5]``  0 to 1     ``spare_2_0_ao0``  10.35 um  ``floor_reset``      28.42 um
``cfg_loading[7]``  0 to 1     ``spare_2_0_ao1``  9.21 um   ``floor_reset``      1.35 um
``cfg_floor[0]``    0 to 1     ``spare_1_2_ao0``  9.65 um   ``floor_reset``      22.19 um
``cfg_floor[2]``    1 to 0     ``spare_1_2_ao1``  5.41 um   reset QN (7)         44.40 um
==================  =========  =================  ========  ===================  ============

``LOADING`` goes from 16 to 180 (bits 2, 5 and 7 set, bit 4 kept) and the
stored ``FLOOR`` setting from 12 to 9 (``cfg_floor`` from 4 to 1). Each
register takes an AO22 of the nearest cluster that has one left. The reset
comes from the repeater tree of ``packet_decode``'s reset register, whose
polarity the script traces through buffers and inverters. A net that gains
a pin is routed again as a whole, so the script takes the net with the
fewest pins among those that lie at or below M4: ``floor_reset``, the
high-active reset of the 1.1 patch with two pins, for the four bits that go
to 1, and the reset register's own QN net for the bit that goes to 0. The
distances in the table are from the gate to its register and to the nearest
pin of the reset net as the gates are added, in this order.

Routing
-------

The 15 nets whose pins changed are routed again: the five new gate
outputs, the five old D nets, the two reset nets and the tie nets of the
three clusters. They are routed up to M4 only, and each of them already
lay at or below M4, so the masks above M4 are not made again. The router
rips up and reroutes the neighbours of the nets that it routes, which would
change other nets and other masks. Every other routed net is therefore held
as special wires of the same shapes in a copy of the layout that is only
routed (``flow/eco_hold.py``), the touched nets are routed there
(``flow/eco_metal_route.tcl``), and their routes are spliced into the
rewired layout (``flow/eco_splice.py``). Some end-of-line rules apply to
regular wires and not to special ones, so the spliced layout is checked as
a whole (``flow/eco_drc.tcl``), and the place of each violation is blocked
for the routed nets in the next round, up to three rounds. In the release
build the first round left one corner-spacing violation on M4 between the
reset register's QN net and a held wire, and the second round none. The timing stage (``flow/eco_metal_timing.tcl``) checks the design
rules of the spliced layout again, extracts it, times it at SS and FF and
checks antennas, and fails on any miss. No cell is placed, sized or
repaired, and the fill stays. The rewired paths have 136 to 212 ps of setup
slack at SS and 58 to 92 ps of hold slack at FF in the flow's own timing.

Masks
-----

``flow/gds_layers.py`` compares the GDS of 1.2 with that of 1.1 mask by
mask (``make eco-layers``). Cells whose shapes and placements are equal in
both are left out, the rest are compared by area, and a difference that an
unchanged cell covers is no difference. It fails when M8, M9, V7 or V8
changed, and a self-test (a shape added on M8, a cell moved on M9) fails it
before each comparison. The release build changed six masks:

=====  =================  ==============================
mask   changed area, um2  compared shapes, 1.1 and 1.2
=====  =================  ==============================
V1     0.026              175,056 and 175,065
M2     0.793              612,812 and 612,917
V2     0.065              218,699 and 218,757
M3     3.493              475,910 and 476,113
V3     0.041              73,345 and 73,422
M4     1.963              141,448 and 141,564
=====  =================  ==============================

The base layers, M1 and every mask from V4 up are unchanged.

Frozen comparison
-----------------

Sign-off compares the final layout with the 1.1 database. Ports, pin
shapes, pin order, outline, placement, base layers (the same cells in the
same places, fill included) and the clock tree are kept, and the layers M8,
M9, V7 and V8 hold the supply straps and must not change. Nothing is
excepted. The goals hold cells added, removed, moved and resized to 0.

Figures
-------

The release run of 1.2, ``make signoff`` in a clean checkout of commit
6c0de11 with an empty build folder, rebuilt 1.0 and 1.1, made the ECO and
gave SIGNOFF PASS with the figures below, beside those of the 1.1 release
run. The earlier whole run on the working tree at commit 19e57a0 gave the
same figures and the same final DEF.

==================================  ============  ============
figure                              1.1           1.2
==================================  ============  ============
setup slack, SS, func               +44.5 ps      +44.5 ps
hold slack, FF                      +5.8 ps       +5.5 ps
static IR drop, VDD (estimate)      2.41%         2.41%
workload power, TT (estimate)       31.47 mW      31.48 mW
synthesized cells                   43,746        43,755
registers                           7,641         7,641
placed cells                        50,737        50,737
utilization after routing           55.08%        55.08%
wire length                         398,711 um    398,962 um
cells added, removed                1,252, 52     0, 0
cells moved, resized                0, --         0, 0
nets routed again                   931           15
spare cells used, left              --            5, 715
masks made again                    all           6 (V1 to M4)
==================================  ============  ============

The hold slack at FF is that of 1.0 again (+5.5 ps). The synthesized cells
are those of the 1.2 RTL, the reference of the equivalence checks, and the
layout's own cells are those of 1.1.


Release 2.0
===========

Release 2.0 is the block synthesized, placed and routed again from
``rtl/``, with the function of release 1.2 bit for bit, the same outline,
ports, pins and integration views, and less power. The RTL of release 1.2
was held as two patches on the RTL of release 1.0, ``eco/floor.patch`` and
``eco/defaults.patch``. Commit f4632ff folds them into ``rtl/``, the
testbench, the cases and the model, so ``make`` builds the block from
``rtl/`` with no patch step, and the bench and cases equal the locked ones.
Because the base layers are made again, the release is not an ECO and has
no frozen comparison. Its sign-off configuration judges the tree's own
layout with the locked limits and a power goal.

The targets of the release are given against release 1.2:

====================================  =========================================  ===============================
figure                                target of 2.0                              release 1.2
====================================  =========================================  ===============================
workload power, TT (estimate)         28.3 mW at most                            31.48 mW, 10.8 mW of it the
                                                                                 1.2 mW that sign-off adds to
                                                                                 each SRAM
hold buffers inserted by repair       500 at most, the SRAM-input delay cells    2,391, and 659 SRAM-input
                                      (exactly 659) counted apart                delay cells
SLVT cells after routing              10% at most                                20.3%
setup slack, SS, func                 +20 ps at least                            +44.5 ps
hold slack, FF                        +5 ps at least                             +5.5 ps
utilization after routing             at most 2 points over the floorplan's      55.08%, 3.0 points over 52.08%
``factor_fetch`` placement            between the factor SRAMs and the lane      left to global placement
spare cells                           720 in the mix and grid of 1.1, placed     720, placed by the ECO of 1.1
                                      by the base flow, each in the netlist
                                      (the TIEHI included), flops clocked
                                      from the tree and balanced with it, out
                                      of the chains
====================================  =========================================  ===============================

Sign-off judges the power goal (``power_mw`` in the sign-off configuration).
The layout report judges the hold buffers, the SRAM-input delay cells, the
SLVT share and the growth of utilization on the final DEF, and the target
check judges the growth again, the placement of ``factor_fetch`` and the
spare cells. The flow keeps the two slack margins, with 1 ps of hold to
spare for the difference between its extraction and sign-off's: the routed
repair acts below 6 ps of hold, and the Vt recovery keeps 20 ps of setup at
SS and 6 ps of hold.

Changes
-------

Power. Sign-off adds a fixed 1.2 mW to each of the nine SRAMs, so the
3.18 mW to be saved must come from the other 20.68 mW of release 1.2. The
largest saving is expected from the read elision of ``factor_fetch``
(section Factor fetch), the one change of the RTL. In release 1.2 every
vector clocked all four factor SRAMs. Now they are clocked only for a
vector whose group differs from that of the last read, or that follows a
factor write, so the saving grows with the number of vectors in a row that
share a group. The clock gates that synthesis infers for registers with a
load enable stop further registers while they hold their value (section
Clocking and reset). ``u_stream_out`` is left out of this, because its
enables read ``m_axis_tready``. The other changes below save power as well,
as fewer hold buffers and fewer SLVT cells leak and switch less.

Hold. Most of the 2,391 hold buffers of release 1.2 padded shift paths
between flops of different clock leaves (1,721 of them end at a scan input
in its final layout), because the chains were stitched by location before
the tree existed. The chains are now stitched again by clock leaf right
after the tree is built (section Test). Input ports whose
paths have setup to spare take a delay cell in place of their port buffer,
which saves a hold buffer behind each (section Clocking and reset). Hold
repair pads only the ends that miss the margin of 5 ps. Left to itself, the
repair also padded ends that met the margin narrowly, against crosstalk and
variation that sign-off does not time, and that padding was most of what
remained, among it about 240 buffers before SRAM input delay cells whose
hold slack was 12 ps or more. The routed repair keeps 6 ps in the flow's own
timing, because sign-off's extraction read the worst hold path 0.6 ps lower
than the flow's. Clocking the SRAMs 25 ps ahead of the registers also took
the hold buffers off the SRAM inputs, but the tree then delayed every
register branch by about 25 ps, and the clock buffers drew 0.86 mW more, so
the SRAM clocks stay balanced with the registers.

Vt. Repair after the tree and after global routing still uses SLVT cells
where it needs them. After the routed repair a last stage swaps SLVT data
cells back to their LVT twins wherever the margins allow (section Cell
mix), to bring the share of SLVT cells below 10%.

Pins. The floorplan places every signal pin where the released abstract
(``views/taveta_irc.lef``) has it. The pin placer, given the constraints of
release 1.0, put the stream pins up to 6 um away on the new placement,
because it follows the cells that the pins connect to.

Placement. ``factor_fetch`` is held to a region under the factor SRAMs,
halfway down to the lane (section Floorplan). The spare cells are placed
by the base flow before global placement (section Spare cells), where
release 1.1 added them to the routed layout of 1.0. Placement now works
around them, they count in the utilization of the floorplan, and the
flops are built into the clock tree. Their ties and nets are kept from
repair, which had given each tied input a tie cell of its own.

Proof against release 1.2
-------------------------

The function of release 2.0 equals that of release 1.2 except in the
factor fetch, where the read that a held word makes unnecessary is left
out. ``make equiv-release`` proves the synthesized netlist of 2.0 against
the RTL of 1.2, unit by unit. On every call the sources of 1.2 are made
again from commit 6c0de11, with the ``rtl/`` parts of its two patches
applied, and each unit's job runs as in the proof against the tree's own
RTL, with the RTL of 1.2 as the reference and ``scan_en`` held low.

``tools/release_proof.txt`` lists the pins that the proof leaves out or
ties, each with its reason:

=======================  ====================================================================
job                      pins left out or tied
=======================  ====================================================================
every job                the four new connections of the top, ``r_busy`` and ``w_fire`` of
                         ``u_factor_fetch`` and ``u_factor_store``, are taken off where the
                         instance is a black box, since release 1.2 lacks them
``factor_fetch``         the fetch's ``r_en`` output is left out, because in 2.0 it stays low
                         for a vector of the held group. The store's ``r_en`` pin is compared
                         with ``r_busy`` instead, which is high for every vector handed over,
                         as the ``r_en`` of 1.2 was. ``w_fire`` is tied low, because it only
                         ends the hold, which reaches nothing but the ``r_en`` left out
``factor_store``         ``r_busy`` is tied to ``r_en``, which makes the store that of 1.2, so
                         only the cycles that hand over a vector without a read are left out
=======================  ====================================================================

The proof thus covers every unit and the flat netlist but not the elision
itself, the cycles in which a vector takes the held word. That part rests
on the argument of section Factor fetch, on the testbench, whose twelve
runs pass unchanged on the RTL of 2.0 (commit 6fd87c7), and on two unit
benches. The back-end path bench models SRAM read ports that hold their
word while unclocked and leave a marker after a write, and fails when no
vector takes a held word or when a held word outlives a write. The
front-end bench of the factor store hands vectors over with and without a
read and fails on a write granted during a hand-over and on a held word
that differs from the memory. Each was seen to fail on a copy of the RTL
with the fault it aims at (commits 0b26a5d and 09bbe44). At commit 7373af7
all twelve units and the flat netlist were proved equivalent in 2 min 6 s
from an empty build folder. The synthesized netlist is proved against the
tree's own RTL by ``make equiv`` as before, and that proof passes with the
inferred clock gates in place (commit f9d1170).

The figures of the release run are given in the run record "Release 2.0"
and in the README.

Release 3.0
===========

Release 3.0 adds a second hardened level, the two-lane derivative
``taveta_irc_2l``, beside the one-lane block ``taveta_irc``, which stays as
signed off in release 2.0. The derivative is the RTL of release 2.0 at
``LANES`` = 2. Its top, ``rtl_2l/taveta_irc.sv``, is written by
``scripts/gen_top_2l.py`` from ``rtl/taveta_irc.sv`` with the parameter's
default set to 2, and every other unit is read from ``rtl/``. Its ports,
clock, modes, port budgets, protocol and configuration registers are those
of the one-lane block. It has its own sign-off configuration
(``signoff/taveta_irc_2l.toml``), build folder (``build_2l``), outline,
floorplan, closure and hand-off views.

Rate and slot budget
--------------------

Each lane takes one vector every 4 cycles, so the two lanes whiten 500 M
vectors/s at 1.0 GHz, 100 M RE/s at four layers and 50 M RE/s a lane. A slot
of 500,000 cycles holds one DMRS symbol and 13 data symbols. The DMRS symbol
takes the accumulator's residual time, which does not depend on the lane
count (15,265 cycles in the bench run at two lanes below), and the last
group's factor is refreshed 82 cycles after the last residual. Both are
counted here in series with the data symbols, although the refresh overlaps
the first groups of the next symbol. A data symbol of the full carrier takes
3,276 x (1 + layers) x 4 / 2 cycles, and the carrier load is that of section
Whitening rate:

======  ===========  ============  ===========  =============  ===============
layers  carrier      share of the  data symbol  slot with the  cycles left
        load, M      two lanes'    (cycles)     DMRS symbol,   in the slot
        vectors/s    rate                       13 data
                                                symbols and
                                                refresh
======  ===========  ============  ===========  =============  ===============
1       183.5        36.7%         13,104       185,699        314,301 (62.9%)
2       275.2        55.0%         19,656       270,875        229,125 (45.8%)
3       366.9        73.4%         26,208       356,051        143,949 (28.8%)
4       458.6        91.7%         32,760       441,227        58,773 (11.8%)
======  ===========  ============  ===========  =============  ===============

A full carrier fits at every layer count. At four layers a data symbol takes
32,760 of the 35,714 cycles that a symbol lasts, so the block keeps pace
symbol by symbol. A slot carries one to four DMRS symbols, each in place of
a data symbol. From two layers on a DMRS symbol with its refresh (15,347
cycles) takes less than a data symbol, so one DMRS symbol is the worst case.
At one layer four DMRS symbols and 10 data symbols leave 307,572 cycles
(61.5%). The input stream carries at most 0.46 vector beats a cycle, as in
section Whitening rate.

Latency at two lanes
--------------------

A vector that meets the latency conditions of "Taveta-IRC interface",
section Latency and throughput, passes these registers, counted from the
cycle ``a`` of its input handshake:

============  ================================================================
cycle         the vector
============  ================================================================
a             handshake, into an entry of ``stream_in``
a + 1         into the decode register of ``packet_decode``
a + 2         past its pending check into the vector register
a + 3         taken by ``dispatch``, while ``factor_fetch`` reads its word
a + 4         load cycle of the lane (``ld_valid``), the word on the read ports
a + 5 to 16   lane stages 1 to 12
a + 17        lane output register, through ``merge`` into the head register
a + 18        ``m_axis_tvalid`` high, output handshake
============  ================================================================

A vector taken by ``dispatch`` in cycle ``f`` leaves in ``f`` + 15, so its
latency is 18 + ``w`` with the wait ``w = f - (a + 3)``. With
``m_axis_tready`` high the credits never hold ``dispatch`` back (section
Output buffer at two lanes), and three rules of the RTL bound ``w``.

Admission
    ``stream_in`` raises ``s_axis_tready`` for cycle ``a`` only while fewer
    than ``LANES`` + 1 = 3 vectors wait for ``dispatch``, the beat taken in
    cycle ``a`` - 1 counted as one. At the start of cycle ``a`` at most two
    earlier vectors are not yet dispatched, U2 right ahead of the vector and
    U1 ahead of U2, and every vector before them was dispatched by
    ``a`` - 1.
Entry
    A vector X taken in cycle ``a_X`` enters the vector register in cycle
    ``max(a_X + 3, f' + 1)``, where ``f'`` is the dispatch of the vector
    ahead of it, and is dispatched in the first cycle from then on in which
    a lane is open.
Lanes
    After a load in cycle ``q`` a lane is closed in cycles ``q`` + 1, 2, 3,
    5, 6 and 9 and open in ``q`` + 4, 7, 8 and from ``q`` + 10 until its
    next load. Its state depends on its last load alone, because its earlier
    loads lie 4, 7, 8 or 10 and more cycles before that one and close no
    later cycle.

Let the last load be in cycle ``q`` and the other lane's last load ``g``
cycles earlier. Both lanes are closed in cycle ``q + r`` for these ``r``:

==========  =========
``g``       ``r``
==========  =========
1 and 4     1, 2, 5
2           1, 3
3           2, 3, 6
5 and 8     1
6           3
7           2
9 and more  none
==========  =========

A vector therefore waits at most 2 cycles in the vector register, and 2
cycles only when it enters at ``r = 1`` with ``g = 1`` or 4, or at
``r = 2`` with ``g = 3``. It is then loaded into the other lane, at
``r = 3`` with a new ``g`` of 3 or at ``r = 4`` with a new ``g`` of 4.

A discarded beat spends one cycle in the decode register and can delay the
vector behind it only if the vector ahead is dispatched in the very cycle
in which it enters the vector register. With two or more such beats between
them the input entries would be full at the vector's handshake, and with
one the admission allows a single pattern: vectors taken in ``a`` - 4 and
``a`` - 3, the discarded beat in ``a`` - 2 and the vector in ``a``, the
first of them waiting two cycles from ``r = 2``. That wait needs ``g = 3``
and ends with a load into the other lane at a new ``g`` of 4, after which
the vector taken in ``a`` - 3 waits at ``r = 1`` and is not dispatched as
it enters. The entry rule therefore holds with discarded beats as well.

The wait then follows from the vectors ahead of a vector taken in cycle
``a``:

No vector ahead
    The vector enters at ``a`` + 3, at least 4 cycles after the last load,
    where the table closes single cycles only. ``w`` is at most 1.
U2 alone ahead
    U2 enters by ``a`` + 2 and is dispatched by ``a`` + 4. Dispatched by
    ``a`` + 2, it lets the vector enter at ``a`` + 3, and ``w`` is at most
    2. Dispatched at ``a`` + 3, it has the vector enter at ``r = 1``, where
    a two-cycle wait needs a load in ``a`` + 2 or ``a`` - 1. Nothing is
    loaded in ``a`` + 2, so only ``g = 4`` remains and ``w`` is at most 3.
    Dispatched at ``a`` + 4, U2 entered at ``a`` + 2 and nothing was loaded
    from ``a`` to ``a`` + 3, so ``g`` is at least 5 and ``w`` is at most 3.
U1 and U2 ahead
    U1 enters by ``a`` + 1 and is dispatched by ``a`` + 3. A dispatch of the
    vector at ``a`` + 8 or later would need it to enter at ``a`` + 6 or
    later, so U2 would be dispatched at ``a`` + 5 or later and would enter
    at ``a`` + 3 or later, after its own ``a_2`` + 3, and U1 would be
    dispatched at ``a`` + 2 or ``a`` + 3. At ``a`` + 2, U2 enters at
    ``r = 1`` and must wait two cycles, and with no load in ``a`` + 1, where
    U1 waited, that takes ``g = 4``. U2 is then loaded at ``a`` + 5 at a new
    ``g`` of 3, and the vector enters at ``a`` + 6 and is loaded at once. At
    ``a`` + 3, U1 waited in ``a`` + 1 and ``a`` + 2, nothing was loaded from
    ``a`` to ``a`` + 2, and U2 waits at ``r = 1``, so ``g`` is 4, 5 or 8.
    With 4, U2 is loaded at ``a`` + 6 at a new ``g`` of 3 and the vector at
    ``a`` + 7. With 5 or 8, U2 is loaded at ``a`` + 5 at a new ``g`` of 2,
    and the vector enters at ``a`` + 6 and is loaded at ``a`` + 7. ``w`` is
    thus at most 4.

The latency at two lanes is therefore at most 22 cycles, 2 under the
specification's 24, against 23 at one lane (section Latency), for a vector
that no run end holds. Rule 1's hold of a vector that ends a run adds a
cycle, 23 at two lanes and 24 at one (section Latency). The bound of 22 is
reached by vectors taken in cycles ``a`` - 6, ``a`` - 3, ``a`` - 1 and
``a``. They are loaded at ``a`` - 3 into lane 0, at ``a`` into lane 1, at
``a`` + 4 into lane 0, both lanes being closed in ``a`` + 2 and ``a`` + 3,
and at ``a`` + 7 into lane 1, both being closed in ``a`` + 5 and ``a`` + 6.
The last one leaves at ``a`` + 22.

The admission unit testbench at commit e360a7c (``tests/unit/run_back.sh
admit``) reaches the bound. At two lanes it measured 22 cycles with
discarded and configuration beats mixed in and 21 with vectors back to
back. The top-level testbench ran at two lanes in the sign-off run of
``signoff/taveta_irc_2l.toml`` on the working tree at commit e360a7c, whose
lock, design, bench, coverage and mutants checks passed. All 12 runs passed,
with the figures of the workload run below. With the output buffer of 11
rows the whole sign-off run at commit 7ac8145 gave the same figures, and
the largest latency over all 12 runs, which sign-off reads as
``bench_max_latency_cycles``, was 22 cycles, in the reset run, at the
derived bound:

=============================  =========  ========
figure                         limit      measured
=============================  =========  ========
``re_per_us``                  >= 100     100.018
``latency_cycles``             <= 24      21
``unloaded_latency_cycles``               18
``refresh_cycles``             <= 4,096   82
``residual_cycles``            <= 74,120  15,265
``groupchange_cycles``         <= 1,152   1,152
``stretch_excess_cycles``      <= 2       1
=============================  =========  ========

Output buffer at two lanes
--------------------------

A credit taken by a dispatch in cycle ``f`` is back for a dispatch in cycle
``f`` + 17 when the vector leaves at once. The vector is in the lane's
output register in ``f`` + 14 and in the head register in ``f`` + 15, where
it leaves. ``credit_return`` is high in ``f`` + 16, ``dispatch`` counts it
in ``credit_next`` in that cycle, and ``vec_ready`` allows the next
dispatch from ``f`` + 17. Each credit is thus held for the 17 cycles ``f``
to ``f`` + 16.

A lane is loaded at most once in 4 cycles, so it takes at most 5 loads in 17
consecutive cycles, and 5 only when it is loaded in the first of them. Loads
come one a cycle, so the other lane then starts a cycle later and takes at
most 4. No more than 9 vectors are dispatched in any 17 cycles, and at full
rate the loads come at spacings of 3 and 1 or of 2 and 2 (section Dispatch
and merge order), either of which puts 9 loads into 17 cycles. Nine
credits, (17 x 2 + 3) / 4, would therefore be exactly enough with
``m_axis_tready`` held high and would leave no margin for the detector. With
nine, each cycle in which the detector holds ready low with a beat waiting
delays a credit, and at full rate the dispatch slot it costs never returns:
ready low for 3 cycles after every fifth beat gave 0.4652 vectors a cycle
against 0.5, although the detector accepted 72% of the cycles (design
review row DR41).

``OutDepth`` therefore takes two rows more for each lane beyond the first,
(17 x ``LANES`` + 3) / 4 + 2 x (``LANES`` - 1): 11 at two lanes, 17 at
three, and 5 at one lane, whose netlist is unchanged. At two lanes the 11
credits cover 22 cycles of the lanes' output, the 17 of the loop and 5 for
the detector, so ready may be low for up to 4 cycles at a time, at any rate
of such pauses that leaves the detector accepting at least half the cycles,
without losing a dispatch slot. The buffer has 10 rows and 4-bit pointers.
A register added to the loop, between dispatch and the output handshake or
on the credit return, would take 2 cycles of that margin.

While ``m_axis_tready`` is low ``dispatch`` stops once 11 vectors lie
between dispatch and the credit return, and the head register and the 10
buffer rows hold every one of them. No result is lost and no lane stalls.
The unit bench ``back_pause_tb`` (``tests/unit/run_back.sh pause``) runs
4,400 vectors at two lanes under each ready pattern, checks every beat once
and in order and every credit back when idle, and measures the sustained
rate against the lower of 0.5 vectors a cycle and the detector's share of
ready cycles. With ready high the input handshakes span 8,796 cycles, two
fewer than the lanes' rate of one vector every 2 cycles gives (8,798),
because the first vectors are taken on consecutive edges. Five patterns
(always high, 3 or 4 cycles low after every fifth beat, 10% or 20% of
cycles low at random) give 0.5001 vectors a cycle at 11 rows; at 9 four
failed (0.4349 to 0.4747), and at 10 two (4 low cycles, 0.4653, and 20% at
random, 0.4974). Twenty repeating patterns of 1 to 4 cycles low and as many
to 4 more high, down to exactly half the cycles, lose no input cycle, which
the bench checks.

Pauses longer than 4 cycles can cost dispatch slots: 5 cycles low and 6
high took 9,300 cycles (0.4730 vectors a cycle), 504 more than with ready
high. Random pauses are not covered by the promise either.
With ready low on 20% of cycles at random, the bench's 64 seeded patterns
lose cycles against the lanes' rate on 48 of them, by up to 10 cycles in
4,400 vectors (8,808 cycles, 0.4994 vectors a cycle, seed 59), at the RTL
of release 4.0. Other patterns lose more: of seeds 1 to 900, five lost 13
cycles or more, seed 367 16 (8,814 cycles, 0.4991 vectors a cycle; run
record "Latency conditions and output pauses"). The requirements set no
rate under output pauses.

Dispatch and merge order
------------------------

The vector register of ``packet_decode`` offers one vector at a time in
input order, and ``dispatch`` takes at most one in a cycle, so the lanes are
loaded in input order. A vector goes to the lane in ``turn_q``, which
``dispatch`` chose in the cycle before as the first lane open in the coming
cycle, counted from the lane after the one loaded last. At two lanes that is
the other lane when it is open and the same lane otherwise, 4, 7, 8 or 10
and more cycles after its last load.

With vectors back to back, the table of section Latency at two lanes gives
the next spacing from ``g``: 3 after ``g = 1`` or 4, 1 after ``g = 3``, 6,
7 or 9 and more, and 2 after ``g = 2``, 5 or 8. Each of these loads goes to
the other lane, whose last load is then the new ``g``. After at most two
loads the spacings settle at 3 and 1 or at 2 and 2, so each lane is loaded
every 4 cycles and the pair takes two vectors every 4 cycles. The
admission unit testbench took 600 vectors back to back in 1,197 cycles, and
the ``groupchange`` run gave its 577 outputs in 1,152 cycles.

Every lane takes exactly 13 cycles from its load cycle to its output
register and never stalls. A vector loaded in cycle ``t`` leaves its lane
in ``t`` + 13 whichever lane it is in, so the lanes deliver in load order,
which is input order, and at most one vector in a cycle. ``merge`` is
therefore an OR of the lane outputs, each gated by its own valid, with no
arbitration and no reorder buffer, and ``stream_out`` receives the beats in
input order.

Factor word at two lanes
------------------------

``factor_fetch`` drives one factor word, the word on the SRAM read ports or
the identity factor, to ``ld_word`` of both lanes, and the lane whose
``ld_valid`` is high takes it in the load cycle. A lane uses 252 of the 256
bits, 162 in each of its four banks, of which only the bank of the vector is
clocked, and the 90 bits of M21, M31 and M41 in the operand selects of step
1. Bits 247:244 are unused, because ``e_M`` is at most 14. At two lanes each
of the 252 nets reaches both strips, and a bank bit drives 8 flop inputs.
The word is read in the dispatch cycle and must reach the banks and the
operand registers within the load cycle, 240 ps after the SRAM clock with
the macro's derate, through the identity multiplexer and the wire from the
fetch box under the factor SRAMs down into both strips.

The held word belongs to the SRAM read ports, not to a lane. ``held_q`` and
``held_group_q`` record the group of the last read, and a vector of that
group takes the word from the read ports in its load cycle, whichever lane
``dispatch`` gives it. Each lane keeps its own copy in a bank, so a run of
vectors of one group, which alternate between the lanes, costs one read at
two lanes as at one, and the reads per vector are those of release 2.0.

Every granted factor write (``w_fire``) clears ``held_q``, as at one lane
(section Factor fetch), because it clocks the SRAMs and replaces the word
on their read ports. The first vector dispatched after a write therefore
reads, whichever lane takes it and whatever group was written, and no
vector takes a word that a write has disturbed. ``factor_store`` also
refuses a factor write in every cycle that hands a vector over
(``r_busy``), whether the vector reads or takes the held word, so that a
write never falls in the cycle in which a lane takes the word. The lanes can
be loaded in two consecutive cycles but not in three, because after a
spacing of 1 the new ``g`` is 1, which closes ``r = 1`` and 2. A write
therefore waits at most 2 cycles ("Taveta-IRC interface", section Shared
resources), and the refresh of section Refresh takes at most 67 cycles in
place of 66. In each mode of the back-end path testbench at two lanes its
807 vectors took 781 reads and 26 held words, as at one and three lanes.

Output ready at two lanes
-------------------------

The detector drives ``m_axis_tready`` late, and the specification leaves it
320 ps of the cycle (section Port timing). The ready reaches no lane. The
lanes have no stall, and the detector's back pressure reaches ``dispatch``
through the credit loop, whose ``credit_q`` in ``stream_out`` and
``vec_ready_q`` in ``dispatch`` are both flops. The ready's paths therefore
end in ``stream_out``, as at one lane. It forms ``pop`` (head valid and
ready) and ``load`` (head empty, or ``pop``), and these only select among
next states formed beforehand for both outcomes. They reach 185 flops at
two lanes: the 169 bits of the head register, ``valid_q`` and ``tvalid_q``,
the 4 bits of each of ``rd_q`` and ``wr_q`` for the 10 rows, the 5 of
``count_q`` and ``credit_q``. At one lane the pointers have 2 bits, and the
flops are 181.

Within the 320 ps lie the port's driver and buffer, the wire from the east
pin to ``stream_out``, the two gates of ``pop`` and ``load``, a buffer tree
to 185 loads, and the multiplexer and setup of the flop. No register of
``stream_out`` is behind a gate of synthesis, because a gate's enable would
need more setup than the ready leaves ("Taveta-IRC design review", row
DR35). In release 2.0 the path kept +49.2 ps at SS in the flow's port
report ("Taveta-IRC integration notes", section Figures). At two lanes it
has the same gates and four more loads, since the east pins are centred on
the south band and ``stream_out`` stands at the east edge between the ends
of the two strips. The flow's ready report (``flow/ready_paths.tcl``, ``make
ready-report``) times every setup path from the ready on the final layout
at SS and lists its endpoints by unit, naming every lane without one. On
the derivative's layout of commit 7ac8145 no path reaches either lane, and
the worst of the 185 endpoints, bit 2 of ``wr_q``, keeps +33.2 ps (run
record "Release 3.0").

Size at two lanes
-----------------

The first synthesis of the derivative, on the working tree at commit
e360a7c, gave 61,211 cells with the nine SRAMs, 11,105 registers and
15,078.6 um2. With the output buffer of 11 rows (section Output buffer at
two lanes) it gives 61,733 cells, 11,445 registers and 15,196.1 um2, and
meets the clock of 1,000 ps with 2 ps to spare by its estimate of the
layout:

========================  ======  =========  ==========  ========
unit                      cells   registers  area (um2)  SLVT (%)
========================  ======  =========  ==========  ========
``gen_lane[0].u_lane``    17,558  2,767      2,507.9     8.4
``gen_lane[1].u_lane``    17,558  2,767      2,507.9     8.4
``u_factorize``           11,911  1,410      1,609.6     13.9
``u_cov_accum``           7,496   1,474      1,078.1     5.1
``u_stream_out``          3,455   1,875      722.1       10.0
``u_packet_decode``       1,800   568        274.8       1.4
``u_factor_fetch``        881     147        109.1       0.3
``u_stream_in``           474     267        107.5       0.8
``u_dispatch``            335     155        55.6        0.0
``u_merge``               172     0          19.9        0.6
top level                 45      13         5.7         8.9
``u_cov_store``           17      0          2.6         0.0
``u_factor_store``        16      0          2.3         6.2
``u_reset_sync``          6       2          0.9         0.0
total                     61,724  11,445     9,004.4     8.7
========================  ======  =========  ==========  ========

The macros add 6,191.7 um2. Against the 42,654 cells of release 2.0 the
derivative adds 19,070: the second lane and six more buffer rows of
``stream_out`` (1,018 registers, 3,455 cells against 1,899 at one lane in
section Size). The count is about half the ceiling of 124,000 in the
derivative's limits. The outline below was fixed on the first synthesis;
the larger buffer raises its starting utilization by 0.4 points.

Floorplan at two lanes
----------------------

The derivative follows the floorplan of section Floorplan with two lane
strips. Its first floorplan on the synthesis above sized the core from
9,696.2 um2 of cells with scan, the nine SRAMs of 16.720 x 42.000 um
(702.2 um2 each, 6,320.2 um2 in all) and an estimate of the tap cells, one
every two tap distances of each row and two end caps. The row search at
1.6:1 gave 512 rows over 4,144 sites, a die of 228.096 um x 142.560 um,
whose estimate with taps was 52.14% (52.21% with the tap cells as placed).
The 800 spare cells of its grid of 8 by 5 took it to 52.51%, more than
half a point over the starting utilization of 52%.

The core's top edge must lie on a multiple of 2.16 um, so that the SRAMs
set against it have their M4 pins on tracks, and the rows under the core
make up the rest, 8 to 15 rows of 0.27 um. At 1.6:1 the die therefore
grows in steps of 2.16 um, eight rows, whatever the row count. The outline
is fixed one step larger in the flow settings (``frozen_rows`` 513,
``frozen_core_sites`` 4,208): 513 rows above 15 rows of margin, where the
first outline had 512 above 8, so the core gains one row and the die 2.16
um. That gives a die of 231.552 um x 144.720 um (33,510.2 um2, the goal
``die_area_um2``) and a core of 227.232 um x 138.510 um, at 51.25%
estimated, 51.31% with the tap cells and 51.65% with the spare cells. The
output buffer of 11 rows, added after the outline was fixed, raises the
start to 52.10%. The die is 25% larger than the one-lane die.

The SRAMs stand in pairs whose pin edges (M4, the left edge in R0) face a
shared channel, and the pairs stand back to back 0.216 um apart, because
their M4 obstructions reach to 20 nm of the macro edge. The fifth
covariance SRAM has a channel of its own on its pin side, which separates
the two groups. The five channels are widened by the flow's full 20% to
12.00 um, so the row from x = 2.160 um reads: covariance SRAMs 0 and 1
(2.160 and 30.888 um), 2 and 3 (47.844 and 76.572 um), 4 (93.528 um) with
its channel, then factor SRAMs 0 and 1 (122.256 and 150.984 um) and 2 and 3
(167.940 and 196.668 um), each SRAM one site wider than its 16.720 um on
the site grid. The last ends at 213.396 um, 16.00 um from the core's east
edge at 229.392 um. The floorplan stage and the target check
(``make check-targets``) confirm the orientations, the channels of 8 to 16
um in front of every pin edge, the 1 um keep-outs and the starting
utilization from the DEF.

The floorplan of this outline with the flow of commit 7ac8145 and the
output buffer of 11 rows gives the placement below. The pins follow the rule of release 1.0, because the
derivative has no earlier abstract to take them from.

===========  ================================================================
item         placement
===========  ================================================================
SRAMs        north core edge at y = 100.560 um, covariance SRAMs from
             x = 2.160 um, factor SRAMs from x = 122.256 um, channels of
             12.00 um (the flow's full widening of 20%), 16.00 um free east
lane strips  4.05 to 65.34 um, lane 0 at the bottom (114 rows), lane 1 above
             it (113 rows), between the stream units' reserves of 10% of the
             core width at the west and 8% at the east
fetch box    880 cells of ``u_factor_fetch`` (119.8 um2) in 122.26 to
             213.39 um by 81.37 to 83.99 um, about halfway up the middle band
bit slices   2,698 registers a lane in 40 bands, 71 of the strip's rows, 12
             stages, bands filled to 0.07 to 0.34
spare cells  45 clusters of release 1.1's mix on a grid of 9 by 5, 900 cells
             (1.46% of 61,720), every row point within 18.86 um of a centre
scan         16 chains of 715 or 716 registers (11,443), the synchronizer
             left out, the 90 clock gates of synthesis tested by ``scan_en``
pins         streams centred on the south band on M4, ``s_axis_*`` west and
             ``m_axis_*`` east, ``clk`` at the south midpoint between
             ``rst_n`` and ``scan_en``, scan pairs by sixteenths, on M5
===========  ================================================================

The grid of 8 by 5 leaves 19.84 um on this outline, and the spare script
takes 9 by 5 to stay half a micron under the limit of 20 um. A chain loads
in 7.16 us at 100 MHz. After detailed placement, before the clock tree and
repair, the worst setup slack was -9.2 ps on the first floorplan and -14.4
ps on the fixed outline.

``u_cov_accum`` is left to global placement, as in release 2.0. In the final
layout of release 2.0 it lies in two parts. Its datapath, about 6,030 cells
with 1,134 registers (the residual ring, the eight multipliers and their
term registers, the 16 run sums in their rings, the scaling and the estimate
register), stands under the covariance SRAMs, because both of its wide
connections end there, the 96-bit residual from the decoder's command
register to the west and the 320-bit read and write words at the SRAM pins.
The rest, about 1,370 cells with 340 registers, stands in the middle band
from x = 89 to 134 um, above the lane and under ``factorize``. It is the
unit's bookkeeping, the valid and fresh bits of the 137 groups with their
decoders and lookups, the refresh queue, the group of the run end and the
requests of port A. It meets the covariance SRAMs only through the 8-bit
address, and its other links are as narrow:

* the group of a run end from the decoder,
* the queue's group and handshake with ``factorize``,
* the busy flag back to the decoder.

Global placement therefore puts it where those links meet. The derivative's
flow does the same. It holds only the fetch unit to a region and leaves
``u_cov_accum`` to global placement, where the same two wide connections
draw the datapath under the covariance SRAMs. In the derivative's layout of
commit 7ac8145 the unit's median height is 76 um, against 51 um in release
2.0, and its bookkeeping (1,336 cells with 333 registers) stands east of
the covariance SRAMs beside the fetch box and ``factorize``. A region for
the whole unit under those SRAMs would move the bookkeeping away from the
units it serves and shorten no wide connection. Tried at global route, such
a region cost 0.2 to 0.4 points of routed utilization (run record "Release
3.0").

IR drop at two lanes
--------------------

The derivative keeps the grid of section Power grid, with its pitches, so
the larger outline carries more straps of the same kind: M5 and M6 every
10.8 um, M7 every 21.6 um and M8 and M9 every 24.0 um, with the supply pins
on the M9 straps and the dense macro grid over each SRAM. The block's
current grows with its power, 49% over release 2.0's at the sign-off
workload, while the area it is spread over grows by 25%, and the lanes
draw most of it.

The specification's limit is 3% a rail, with 1.2 mW for each active SRAM.
The whole sign-off run on the derivative's first routed layout (flow of
commit c9c75e6, ``signoff run signoff/taveta_irc_2l.toml``) read a static
drop of 2.36% (16.5 mV) at 41.87 mW, against 2.30% for release 2.0 at
28.15 mW. Like the one-lane figure it is static, with ideal supplies at the
pin shapes of each rail on M9, over the activity of the workload run's data
symbols, and with an SRAM model of a typical corner only, so it is an
estimate. A window in which the refresh runs beside full data traffic
draws more current in ``factorize`` and ``cov_accum``, under the
covariance SRAMs, away from the lane strips, and was not run.

Power budget
------------

The derivative's sign-off goal ``power_mw`` is at most 44.6 mW, at TT over
the data symbols of the workload run. It is derived from the power table of
release 2.0 (``make power-table`` on the whole sign-off run at commit
4d66ef6, 28.151 mW). The workload run sends the same 2,730 vectors at any
lane count, so at two lanes its power window is half as long (5,485 ns in
the bench run above). Per cycle of the window each lane does the work of
the one lane of release 2.0, the stream units and the factor reads do twice
theirs, and the covariance side is idle as at one lane. Dynamic power is
internal and switching power, and leakage is taken apart. The stream units
are ``stream_in``, ``packet_decode``, ``dispatch``, ``merge`` and
``stream_out``, and the covariance side is ``cov_accum``, ``cov_store``,
``factorize`` and ``reset_sync``:

===========================  =======  ============================================  ==========
item                         2.0      rule at two lanes                             derivative
                             (mW)                                                   (mW)
===========================  =======  ============================================  ==========
lane, dynamic                9.203    two lanes at the activity of 2.0's lane,      19.338
                                      switching x 1.119 for the longer strip
                                      (186.3 against 166.5 um between the
                                      reserves)
stream units, dynamic        1.727    x 2, twice the beats a cycle                  3.454
``factor_fetch``, dynamic    0.189    internal x 2, switching x 4 (twice the        0.400
                                      words, each to both lanes)
factor SRAMs, dynamic        0.286    x 2, the reads per vector unchanged           0.572
covariance side, dynamic     0.432    idle in the window, unchanged                 0.432
clock tree, dynamic          2.639    x 1.450, 11,195 clocked flops against         3.826
                                      7,722, spare flops included
timing repair, dynamic       1.374    x 1.435, 61,211 cells against 42,654          1.972
port buffers, dynamic        0.101    x 2                                           0.202
spare cells, dynamic         0.090    x 900 / 720                                   0.113
other top level, dynamic     0.021    x 1.435                                       0.030
leakage, standard cells      0.130    x 1.435                                       0.187
leakage, SRAMs               1.160    unchanged                                     1.160
sign-off addition, SRAMs     10.800   unchanged, 9 x 1.2 mW                         10.800
estimate                     28.151                                                 42.486
margin, 5%                                                                          2.124
budget                                                                              44.6
===========================  =======  ============================================  ==========

The rows of release 2.0 are rounded to 1 uW. Doubling the dynamic power of
the stream units is an upper bound, because the clock pins of their ungated
registers, among them the head register of ``stream_out`` and the decoder's
scoreboard, do not follow the rate. So is the factor for the longer lane
strip, which is also lower than the one-lane strip. The margin of 5% covers
the timing repair and the threshold voltage mix of a block whose synthesis
met the clock by 2 ps.

The budget is 0.446 nJ per RE at 100 RE/us, 21% under the 0.563 nJ per RE of
release 2.0, whose energy would allow 56.3 mW at this rate. Most of the
difference is the fixed 10.8 mW that sign-off adds to the SRAMs, now spread
over twice the REs. Without it the estimate is 0.317 nJ per RE against 0.347
nJ in release 2.0, because the covariance side, the SRAMs' leakage and the
root of the clock tree serve both lanes.


Release 3.1
===========

Release 3.1 changes the function of both levels alike, from the one RTL in
``rtl/``. The pivot floor register of ``factorize`` is 17 bits wide with no
clamp, and ``packet_decode`` resets FLOOR to setting 8, ``SCALE`` to 7 and
``LOADING`` to 224. The legal range of FLOOR narrows to setting 8. Ports,
transfers, register addresses and every other function are those of
release 3.0. The RTL is commit f48bcc6, the model and its tests b995e84,
and the cases of the testbench e0e35b0.

Floor width
-----------

Releases 1.0 to 3.0 kept the floor in 13 bits for the pivot comparator.
From a loaded diagonal of ``2^(F+9) - 2^(F-4)`` LSBs on (131,056 at setting
8, 262,112 at setting 9) the floor stopped at 8,191 in Q.4 and fell below
2^-F of the diagonal, and there ``NEAR_THE_LIMIT`` gave 1.968 (section
Diagonals near the field's limit). The legal setting needs the floor at
2^-F of every loaded diagonal up to the field's limit, and the width
follows from that range. The largest loaded diagonal, ``2^19 - 1 + 2^20 -
1`` = 1,572,862 LSBs or 25,165,792 in Q.4, has a floor of 98,303 at setting
8, so the register takes 17 bits. The floor is compared with the 28-bit
pivot as before, extended with zeros.

A 16-bit register would hold the floor of setting 8 at 65,535 from a loaded
diagonal of 2^20 LSBs on, which a ``LOADING`` above 524,288 reaches. At the
largest loaded diagonal that floor is 2.6e-3 of it, between the floors of
settings 9 and 8, and setting 9 has a listed miss near the field's limit.
No derivation or search shows that such a clamp keeps the bound, and the
17th bit costs one flop for each of the three floors, so no narrower
register is taken. In the unit testbench of the factorization, 294 of the
3,169 cases of the first set and all 205 of the floor set have a pivot on a
floor above 13 bits, and 19 pivots of the floor set lie on a floor with bit
16 set (``tests/unit/run_factorize.sh`` at commit e0e35b0).

The wider floor costs 12 registers (four for each floor). Synthesis of
``rtl/`` gives 42,482 cells at one lane and 61,521 at two, within the
spread of synthesis (release 3.0: 42,654 and 61,724). In the released
layouts the change is a patch (subsection Functional ECO): 559 and 842
gates, the 12 registers and 225 and 352 buffers beside tapped start nets,
less 297 and 291 old gates. The pivot comparator's result ``d_value`` is
the end of the worst path of the cterm datapath, which kept +20.2 ps at SS
in release 3.0's one-lane layout in the flow's own timing (row DR27 gave
41 ps in 1.0). In the released layouts of 3.1 its worst setup path at SS
keeps +21.3 ps at one lane and +20.3 ps at two (``make
comparator-report`` on the release run's build).

Reset FLOOR
-----------

With the floor at 2^-F of every diagonal, the search near the field's limit
found ``ABOVE_THE_FLOOR_OF_SETTING_9``, which gives antenna 3 1.6752 times
its exact gain at setting 9, also as ``R - 179 I`` at ``LOADING`` 180 and
``R - 223 I`` at 224 within their rounding bounds. Setting 8 floors its
second pivot and gives 0.9976. FLOOR therefore resets to setting 8 (stored
as 0 in ``cfg_floor``), and the legal range narrows to setting 8. Setting 9
stays accepted, outside the legal range, with that estimate as its listed
miss. Setting 8 regularizes more, with a floor of 3.9e-3 of the loaded
diagonal against 2.0e-3 (section Regularization).

Reset SCALE
-----------

``SCALE`` resets to 7, the value for four DMRS symbols, the most that a
slot carries. The sum of ``|r_i|^2`` over the 24 residuals that a group
receives in each DMRS symbol must stay within ``(2^19 - 1) 2^m`` over a
slot (section Covariance estimate), so at ``m`` = 7 an rms level of 836 on
an antenna stays unsaturated at four DMRS symbols and 1,672 at one. 836 is
the level that ``m`` = 5, the reset value up to release 3.0, allowed at one
DMRS symbol, so no stream that release 3.0 kept unsaturated without a
``SCALE`` write saturates at release 3.1.

The cost falls on slots with fewer DMRS symbols. At one DMRS symbol the
estimate LSB is 128 sample LSBs squared instead of 32, so ``S`` and ``R``
carry two bits less. ``R`` is four times smaller for the same residuals,
and ``LOADING`` a larger share of the loaded estimate. The loading acts as
white interference of ``L 2^m / (24 n)`` sample LSBs squared on every
antenna, with ``n`` DMRS symbols in a slot. That is an rms level of 15.5
at the reset values of release 3.0 and one DMRS symbol, and of 34.6 at
those of release 3.1 (17.3 at four DMRS symbols). As a share of the loaded
diagonal ``R_jj + L`` at one DMRS symbol:

=======================  ==========================  ==========================
rms residual level on    release 3.0 (``SCALE`` 5,   release 3.1 (``SCALE`` 7,
the antenna              ``LOADING`` 180)            ``LOADING`` 224)
=======================  ==========================  ==========================
30                       21.1%                       57.0%
100                      2.34%                       10.7%
300                      0.27%                       1.31%
836                      0.034%                      0.17%
=======================  ==========================  ==========================

At low residual levels the reset loading thus dominates the estimate, and
the whitening approaches a plain scaling. Firmware that knows it sends one
DMRS symbol in a slot can write ``SCALE`` 5, and 6 for two, which keeps the
level of 836 with the resolution of release 3.0. Its ``LOADING`` then
follows the runs that it covers ("Taveta-IRC interface", section Loading).

Reset LOADING
-------------

``LOADING`` resets to 224, the rounding bound ``c n (2^k + 1) + 1`` with
``c`` = 1/2 + 3/sqrt(2) = 2.62132, ``k`` = 4 (the reset ``FORGET``) and
``n`` = 5 runs of a group in every slot: 2.62132 x 5 x 17 + 1 = 223.81,
rounded up. The five runs are four DMRS symbols and one more run end, from
a run split by a framing fault or from a configuration beat inside a run. A
sixth run end in every slot would need 269. It is left out, because each
run end covered adds 44.6 LSBs of loading to every group of every stream,
while a split run or a write inside a run does not recur in every slot, and
an extra run end in a single slot costs only 2.79 LSBs (section Estimates
outside the domain). The value of release 3.0, 180, covered four runs and
left 1.75 LSBs.

Searches
--------

Each search exits with an error when a setting of the legal range exceeds
the bound or, for the rounding search, when an estimate without saturation
leaves the domain. The commands, from the repository root, are::

    python3 model/gain_search.py --seed 1 --starts 24 --steps 5000
    python3 model/gain_search.py --seed 1 --settings 8-11 \
        --loadings 1,180,224,348,5380,42960,343594,1048575 --starts 16 --steps 3000 --diagonals top
    python3 model/gain_search.py --seed 1 --settings 8-9 --loadings 1,180,224 \
        --starts 16 --steps 3000 --diagonals top
    python3 model/gain_sweep.py --seeds 1-100 --settings 8-18
    python3 model/loading_search.py --seed 1 --symbols 1-5

with the seed and ``--jobs`` as listed:

================================  ========  ==================  ======  ===================================
search                            commit    processes, time     exit    figures
================================  ========  ==================  ======  ===================================
worst case, seeds 1 to 4          ba77661   3, 456 to 465 s     0       the table of section Domain and
                                            a seed                      legal range unchanged, setting 8
                                                                        at most 1.0628, 9 at most 1.0613
near the limit, seed 1,           ba77661   4, 446 s            1       setting 9 1.6752 at ``LOADING`` 1
settings 8 to 11                                                        (``ABOVE_THE_FLOOR_OF_SETTING_9``),
                                                                        setting 8 at most 1.0001
near the limit, seed 1,           b995e84   4, 74 s             0       setting 8 at most 1.0001, setting 9
settings 8 and 9, ``LOADING``                                           1.6752 at ``LOADING`` 1
1, 180, 224
the same, seed 2                  b995e84   4, 63 s             0       setting 8 at most 1.0000, setting 9
                                                                        at most 1.0000
sweep, seeds 1 to 100,            ba77661   2, 1,132 s          1       the table of section Random
settings 8 to 18                                                        residual sets unchanged, settings
                                                                        13 to 18 above the bound
rounding, seed 1, 1 to 5 runs,    ba77661   3, 502 s            0       smallest eigenvalue of ``R``
FLOOR 9                                                                 -23.67 to -117.52, of ``A`` 106.48
                                                                        at five runs, ratio at most 0.9998
rounding, seed 2, 1 to 5 runs,    ba77661   3, 504 s            0       of ``R`` -23.35 to -117.96, of
FLOOR 9                                                                 ``A`` 106.04 at five runs, ratio at
                                                                        most 0.9999
rounding, seed 1, 1 to 5 runs,    b995e84   2, 738 s            0       the figures of seed 1 at FLOOR 9
reset FLOOR 8                                                           (section Reset values)
rounding, seed 2, 1 to 5 runs,    e0e35b0   4, 355 s            0       the figures of seed 2 at FLOOR 9
reset FLOOR 8
================================  ========  ==================  ======  ===================================

In every rounding run only the gain test's saturated residual saturates.
The estimates of the rounding search do not depend on FLOOR, which acts
only on their ratios.

Model tests
-----------

The model test that held the ratio of 1.968 on ``NEAR_THE_LIMIT`` at every
setting (``test_near_the_limit_exceeds_the_bound_at_every_setting``) is
replaced by two. ``test_near_the_limit_keeps_the_bound_at_settings_8_and_9``
holds ``NEAR_THE_LIMIT`` at ``LOADING`` 1, ``R - 179 I`` at 180 and ``R -
223 I`` at 224 at 0.9975 and 0.9892 at settings 8 and 9, and
``test_near_the_limit_exceeds_the_bound_past_the_range`` keeps 1.968 at
settings 10 to 12. ``test_estimate_above_the_floor_of_setting_9_exceeds_the_bound``
lists the miss of setting 9. The gain test takes setting 8 alone as the
legal range, so ``model/gain_search.py`` exits with an error for setting 8
only, and ``test_settings_past_the_range_exceed_the_bound`` requires a
listed estimate above the bound at every other setting.
``test_writes_of_the_release_3_0_values_give_its_outputs`` holds that
writes of ``SCALE`` 5, ``LOADING`` 180 and FLOOR 9 give the outputs of a
model of release 3.0, except exactly the vectors of groups whose factor has
a pivot on a floor above 8,191. The tests of the reset values follow
FLOOR 8, ``SCALE`` 7 and ``LOADING`` 224.

``make test-model`` passes 216 tests at commit b995e84, and 20 of them fail
with the reset FLOOR of 9. With the 13-bit floor put back in a copy of the
model at commit e0e35b0, 14 test cases fail, among them those of the first
near-limit test, of the miss of setting 9, of the near-limit domain and of
the release 3.0 writes. The test of settings 10 to 12 keeps passing there,
since the floors of ``NEAR_THE_LIMIT`` at those settings do not exceed
8,191.

Cases
-----

The cases of the testbench were made again by ``model/gen_cases.py`` at
commit e0e35b0 from the same inputs. ``config_2`` now writes FLOOR 9 ahead
of its own beats, and section Reset values lists every segment whose
outputs differ from those of release 3.0, with the count of beats and the
cause. With them the locked testbench passes on the RTL of release 3.1 at
both levels: ``signoff run signoff/taveta_irc.toml --only lock,design,bench``
and the same with ``signoff/taveta_irc_2l.toml``, on the tree of commit
e0e35b0, give 15 of 15 bench items at each level, 50 and 100.02 RE/us, a
largest latency of 22 and 21 cycles and a refresh of 82 cycles. ``make
test-units THREADS=4`` passes there as well. The packet decode unit bench
takes its reset values from the model, and with ``packet_decode`` of commit
ba77661, which reset FLOOR to 9, it fails 16 checks: FLOOR after both
resets and 14 run ends ahead of the first FLOOR write.

Firmware
--------

A driver of release 3.0 that writes ``SCALE``, ``LOADING`` and FLOOR as
the first beats after every reset keeps its outputs, except where a pivot
of 3.0 stood on the floor held at 8,191 in Q.4 (FLOOR 8 to 11 and a loaded
diagonal of ``2^(F+9) - 2^(F-4)`` LSBs or more). There the floor is now
2^-F of the diagonal. A driver that writes FLOOR 9, the legal setting and
reset value of release 3.0, keeps setting 9, which now lies outside the
legal range with a listed miss near the field's limit, and should write 8.
It must write all three values to keep the outputs of 3.0, because they
have new reset values and firmware cannot tell the releases apart.

A driver that writes nothing got FLOOR 9, ``SCALE`` 5 and ``LOADING`` 180
from release 3.0 and gets 8, 7 and 224 from release 3.1, so the outputs of
every refreshed group differ. In exchange every conforming stream of one to
four DMRS symbols stays unsaturated up to an rms level of 836, every
estimate without saturation stays in the domain for up to five runs of a
group in a slot, and FLOOR is at its legal setting. A slot of one DMRS
symbol pays with the resolution and loading share given under Reset SCALE.
A driver that writes ``LOADING`` and FLOOR but not ``SCALE``, as one of
release 3.0 for one DMRS symbol could, gets estimates four times smaller
with the loading it wrote ("Taveta-IRC interface", section Reset values).

Functional ECO
--------------

Release 3.1 is made at each level as a functional ECO on the routed layout
of release 3.0. Its scripts are those of commit 2f5e20e, which builds it;
release 4.0 places and routes both levels again and leaves them out. In that
commit ``make`` rebuilds that layout from commit 6196c31's own
files in a tree of its own (``build/release_3.0/src`` and
``build_2l/release_3.0/src``), never from a cache or a committed database,
and the stages of ``flow/eco.mk`` change it. Outline, pins, power grid,
clock tree cells and every start cell's place stay as released, and the
abstract LEF and pin table of each level are those of release 3.0 byte for
byte.

Patch
~~~~~

``flow/eco_patch.py`` simulates the start layout's netlist and the
synthesis of ``rtl/`` on the same values of every register output, SRAM
output and input port (4,096 vectors in eight groups whose densities of
ones run from 1/64 to 63/64, so that sums and products also take small
values). A register whose D pin computes another function is changed. At
both levels these are the 39 floor bits of release 3.0, ``d_value[16:0]``
of ``factorize`` (the pivot comparator's result) and the five reset bits
of ``packet_decode`` (``cfg_m[1]``, ``cfg_loading[2]``, ``[4]`` and
``[6]``, ``cfg_floor[0]``). The configuration registers reset through
their D pins from the synchronized reset, so their reset values are part
of the next state that the simulation compares. The 12 registers
``floor_value[0..2][16:13]`` are new.

The fan-in cone of each changed or new register is followed back through
the new synthesis until a net computes a function that the start layout
already has on a net that arrives about as early as the new logic needs.
The arrivals at SS of both netlists are compared after taking off the
median offset between equal nets (248 ps at one lane, 246 at two), and a
start net is taken while the new logic behind it keeps 80 ps (one lane) or
95 ps (two lanes) of the new synthesis's slack. The cone between that cut
and the D pins is then synthesized again alone, against the start's
arrival at each input and required time at each D pin, and that netlist is
the patch (``eco/taveta_irc.patch.v``, ``eco/taveta_irc_2l.patch.v``,
generated by ``make eco-patch`` and compared with the tree's by ``make
eco-patch-check``). The final proof of the patched netlist against the
synthesis of ``rtl/`` decides, not the simulation.

=======================================  ==========  ==========
item                                     one lane    two lanes
=======================================  ==========  ==========
changed registers                        61          61
new registers                            12          12
patch gates                              559         842
start nets taken by the patch            412         573
buffers beside tapped start nets         225         352
start gates removed                      297         291
spare gates used                         0           4
=======================================  ==========  ==========

A start net with less than 60 ps of setup slack, or one that more than four
patch pins read, meets the patch through a buffer (``BUFx2`` SLVT) placed
beside its driver, so that its own paths see one small load and no long
wire. Start gates that only the changed D pins read are removed, the last
reader of each net first. A spare gate of the same kind within 5 um of a
patch gate's place serves instead of a new cell. At two lanes four did
(three ``INVx1`` and one ``NAND2x1`` of cluster 3_2), at one lane none
stood near enough. Spare flops are not used, because they hang on the
free-running clock and the floor registers sit behind the clock gate of
the floor.

New registers
~~~~~~~~~~~~~

The new floor registers are scan flops (``SDFHx1``) clocked from the
nearest leaf of the tree behind ``u_factorize.u_first_gate``, the clock
gate of the existing floor registers, so they load only in the ``LOAD``
state, as the RTL has them. Each takes the scan enable of the nearest scan
register and goes into a different chain among the shortest ones, at the
link nearest to it, preferring a link whose two registers hang on the same
leaf. The 16 chains stay within one register of each other, each new
register adds one inversion to its chain, and the chain file of the
layout (``scan_chains.txt``) follows. Sign-off's frozen check excepts these
registers as new sinks of the clock tree.

Placement, routing and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch cells first stand on free sites near the pins that they meet,
each with its own unit, after the fill is taken out. An incremental
placement then moves them with every start cell locked and dont_touch, and
with the start nets dont_touch but for the scan links into the new
registers (with timing weights at one lane; at two lanes the timing-driven
mode stops with an internal error, and the placement runs on wire length).
The touched nets (458 at one lane, 632 at two) lose their wires and are
routed again by an incremental global route and a detailed route. Repair
acts on patch cells alone, to 20 ps of setup at SS and 6 ps of hold at FF.

The taps load the cterm datapath, whose paths kept only the release's
20 ps, and no placement of the patch alone gave that back: at one lane the
routed patch read -52.0 ps at SS in the flow's timing before repair. Data
cells on every path that misses 20 ps therefore become their SLVT twins,
which share footprint, pins and wires, so no net is routed again.
Registers may change too where hold keeps 6 ps, and clock cells, clock
gates and port buffers keep their Vt. These cells are start cells that
the patch replaces, each listed in ``2_route_swapped.txt`` of the layout
folder: 630 at one lane and, after the recovery below, 443 at two. Repair also mends every slew
within 5% of its limit, because sign-off's extraction once read a scan
input 0.8 ps over the limit where the flow's was under.

A swap round takes every cell of each path that misses, and the taps are
SLVT buffers, so the ECO leaves more SLVT cells than its paths need. At two
lanes the release run at commit 57ea1a6 ended with 7,212 SLVT cells of
68,626, 10.5% against the 10% that the layout report holds the routed
layout to (section Cell mix). The route stage therefore ends, while the
layout's SLVT share lies above 9.5%, with the recovery of the release
flow's last stage applied to the cells that the ECO made SLVT: patch cells,
and start cells that a swap changed, which go back to their start master
and leave the list. Cells are taken in order of setup slack, each kept
only where its own paths keep 22 ps at SS (the patch margin and 2 ps) and
the hold margin, and each batch of 50 only where the design's worst setup
and hold stay where they stood (commit 374f1b5). At two lanes 700 of the
724 cells tried went back to LVT, the share fell to 9.49%, and 443 start
cells stay swapped; the flow's worst setup at SS stayed +20.0 ps and hold
at FF +6.2 ps. At one lane the share is 8.59% and the stage changes
nothing. The flow's own timing of the patched layouts:

==========================  ===========  ===========  ===========
figure, flow's extraction   3.0, one     3.1, one     3.1, two
                            lane         lane         lanes
==========================  ===========  ===========  ===========
setup at SS, routed patch   +20.2 ps     -52.0 ps     -43.7 ps
setup at SS, after swaps    --           +20.0 ps     +20.0 ps
and repair
hold at FF                  --           +6.2 ps      +6.2 ps
cells swapped to SLVT       --           630          772
start cells SLVT after      --           630          443
the recovery
==========================  ===========  ===========  ===========

The worst setup path through the wider comparator at SS is given for each
level in the run record "Release 3.1", from sign-off's own timing, and so
are the figures of sign-off's frozen check (cells added, removed, moved
and resized, nets routed again).


Release 4.0
===========

Release 4.0 changes how residuals and run ends pass ``packet_decode``, at
both levels from the one RTL in ``rtl/``. Until release 3.1 the decode
register held a residual, and the next beat behind it, until ``cov_accum``
was free, and a run end held the stream for the accumulator's 16 cycles
and while four refreshes waited for ``factorize``. A vector of another group
behind them waited for none of its own group's state, so the latency
conditions of release 3.1 marked every vector that entered while any run
end was marked, which took nearly all vectors of a data symbol behind a
DMRS symbol out of the 24-cycle bound. Release 4.0 moves residuals and run
ends into the covariance command queue (section Latency), and the latency
bound applies to every vector or column that waits on no ordering rule
("Taveta-IRC interface", section Latency and throughput).

Ports, transfers, register addresses, ordering rules, outputs and the order
of outputs are those of release 3.1. The cycles of ``s_axis_tready`` and of
the outputs change. The one-lane block keeps the data of one residual in
the queue, and its input closes for a cycle after every handshake. The
derivative keeps two.

Both levels are placed and routed again by the flow from ``rtl/``, with the
outline, pins and abstract of release 3.0, whose LEF and pin table they
give byte for byte. An ECO on release 3.1's layouts had no room, since
their routed utilization already lay 2.16 and 2.25 points over the
floorplan's against the 2.0 that the project allows.

=============================================  =============  =============
case (unit bench ``back_latency_tb``, any      release 3.1,   release 4.0,
lane count), latency of the vector of group    cycles         cycles
10 behind
=============================================  =============  =============
24 residuals of group 50, the last with        28             18
``s_axis_tlast``
24 residuals of group 60, then 1, 2, 3 or 4    44, 44, 40,    18
of group 61                                    28
one residual in each of 2, 3, 4 to 7 or 8      38, 57, 72,    18
groups                                         93
=============================================  =============  =============

The one-lane synthesis has 13 um2 more in ``packet_decode`` than release
3.1's (290 against 277 um2, 594 registers against 568), and the floorplan's
utilization stays inside 52.0 +-0.5% (52.27%). The derivative's
``packet_decode`` takes 344 um2 with its second residual's data. The
figures of the release run are in the run record "Release 4.0".


Cell mix
========

LVT cells may be used without restriction. SLVT cells are limited to 35% of
the cell count, and the layout report holds the placed layout to that.
Synthesis at commit 2c10d06 used 3,756 SLVT cells, 8.7% of 43,405. The
routed netlist that the whole sign-off run of the second freeze judged had
10,071 SLVT cells of 49,501 (20.3%), most of them added by the layout
flow.

From release 2.0 the routed layout is held to 10% SLVT cells, because the
leakage of an SLVT cell is several times that of its LVT twin. Repair still
uses SLVT cells where it needs them, and a last stage after the routed
repair (``flow/vt_recover.tcl``) gives the slack back. Every SLVT data cell
with an LVT twin of the same footprint is a candidate, so the wires stay as
routed. Cells on a clock net, port buffers and ``dont_touch`` cells keep
their threshold, so that skew, insertion and port timing stay as built.
The candidates are taken in order of setup slack, the largest first. Each
is swapped alone and kept where its own paths keep 20 ps of setup at SS and
6 ps of hold, or its earlier hold where that was lower. After every 200
kept swaps the whole design is timed, and the batch is taken back if setup
at SS fell below 20 ps or hold at any corner below 6 ps (or below the
design's worst hold before the swaps, if that was lower). No repair
follows the swap, so it keeps these margins itself. On the first route of
release 2.0 (commit 6f6cb22) 7,800 of 10,621 candidates were swapped in
150 s, the SLVT cells fell from 11,569 to 3,769, setup at SS went from
+29.7 ps to +20.0 ps and hold at FF was +8.0 ps.
