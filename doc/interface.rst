======================
Taveta-IRC interface
======================

Taveta-IRC is seen from outside as one AXI4-Stream input, one AXI4-Stream
output, four configuration registers written from the input stream, and
the scan and reset pins. All ports belong to the single clock domain of
``clk``. The arithmetic behind the output values is given in
"Taveta-IRC specification", and ``model/taveta_model.py`` gives the expected output
of any input stream.


Ports
=====

==================  =========  =====  =====  ==========================================
port                direction  width  edge   function
==================  =========  =====  =====  ==========================================
``clk``             in         1      south  clock, 1.0 GHz functional, 100 MHz shift
``rst_n``           in         1      south  reset, active low, asserted
                                             asynchronously
``s_axis_tdata``    in         128    west   input beat
``s_axis_tlast``    in         1      west   last residual of a DMRS symbol
``s_axis_tvalid``   in         1      west   input beat valid
``s_axis_tready``   out        1      west   input beat accepted
``m_axis_tdata``    out        128    east   whitened samples
``m_axis_tuser``    out        40     east   exponent and input tag
``m_axis_tlast``    out        1      east   copy of the input beat's ``s_axis_tlast``
``m_axis_tvalid``   out        1      east   output beat valid
``m_axis_tready``   in         1      east   output beat accepted
``scan_en``         in         1      south  scan shift enable and clock-gate test
                                             enable, low in functional mode
``scan_in``         in         16     south  scan chain inputs
``scan_out``        out        16     south  scan chain outputs, low until the chains
                                             are stitched
==================  =========  =====  =====  ==========================================

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` stay
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and
``m_axis_tvalid`` is withdrawn without a transfer only by a reset.
``s_axis_tready`` can be low in any cycle. The input stream is expected to
follow the same rules. Besides reset and a full input buffer,
``s_axis_tready`` is held low so that vectors and columns are accepted no
faster than the lanes take them, and so that the covariance command queue
has room for every residual accepted, as given under Latency and
throughput.


Input beat
==========

``s_axis_tdata[95:0]`` holds four complex samples, one for each antenna, in
12-bit two's complement. ``s_axis_tdata[127:96]`` holds the tag.

=======  ====================  ====================
antenna  real part (I)         imaginary part (Q)
=======  ====================  ====================
0        ``[11:0]``            ``[23:12]``
1        ``[35:24]``           ``[47:36]``
2        ``[59:48]``           ``[71:60]``
3        ``[83:72]``           ``[95:84]``
=======  ====================  ====================

=============  ===========  ================================================================
bits           field        meaning
=============  ===========  ================================================================
``[127:125]``  kind         0 residual, 1 received vector, 2 channel column,
                            3 configuration, 4 to 7 reserved
``[124:116]``  rb           RB 0 to 272. The group is ``rb >> 1``, so RB 272 is group 136
``[115:114]``  column       layer 0 to 3 of a channel column, 0 otherwise
``[113:110]``  subcarrier   subcarrier 0 to 11 within the RB
``[109]``      flag         on a residual, marks the first DMRS symbol of a slot
``[108:96]``   free         not interpreted, carried to the output
=============  ===========  ================================================================

The column, subcarrier and free fields are carried to the output tag and do
not affect any computation. A configuration beat uses
``s_axis_tdata[103:96]`` as the register address and ``s_axis_tdata[31:0]``
as the value.

=====================  ===========  ==========================================  ===========
kind                   rb           effect                                      output
=====================  ===========  ==========================================  ===========
residual               0 to 272     added to its group's run sums               none
vector or column       0 to 272     whitened with its group's factor            one beat
configuration          not checked  writes one register                         none
residual, vector or    273 to 511   discarded                                   none
column
reserved (4 to 7)      not checked  discarded                                   none
=====================  ===========  ==========================================  ===========

A discarded beat has no effect at all. Its ``s_axis_tlast`` is ignored and
it does not end a residual run.


Output beat
===========

Each accepted vector or column gives exactly one output beat, and the
output beats leave in the order of the input beats. No other beat gives an
output.

=======================  ====================================================================
bits                     content
=======================  ====================================================================
``m_axis_tdata``         antenna ``i`` = 0 to 3: real part ``[32i+15 : 32i]``, imaginary part
                         ``[32i+31 : 32i+16]``, 16-bit two's complement
``m_axis_tuser[7:0]``    ``t_exp`` of the group's factor, two's complement, 0 for the
                         identity factor
``m_axis_tuser[39:8]``   the input beat's tag ``s_axis_tdata[127:96]``, unchanged
``m_axis_tlast``         the input beat's ``s_axis_tlast``
=======================  ====================================================================

The whitened value of each sample part is ``m_axis_tdata`` part times
``2^(-t_exp)``.


Configuration registers
=======================

======  ===========  ======  =====  ==============================================================
addr    name         bits    reset  function
======  ===========  ======  =====  ==============================================================
0x00    ``FORGET``   3:0     4      ``k``, forgetting factor ``2^-k``
0x01    ``SCALE``    3:0     7      ``m``, run sums scaled by ``2^-m`` (group 136 by
                                    ``2^-max(m-1, 0)``). The reset value suits one to four
                                    DMRS symbols in a slot. Firmware may write 5 for one DMRS
                                    symbol or 6 for two, which gives more resolution
0x02    ``LOADING``  19:0    224    diagonal loading in estimate LSBs. A value with bits 19:0
                                    all zero stores 1. The value needed for a ``FORGET`` and
                                    a number of runs in a slot is given under Loading
0x03    ``FLOOR``    3:0     8      ``F``, pivot floor ``2^-F`` of the loaded diagonal, at least
                                    16 in Q.4 (one estimate LSB). Bits 3:0 of 0 to 7 store 8,
                                    8 to 12 store themselves and 13 to 15 store 12. The legal
                                    setting is 8 (see Pivot floor)
======  ===========  ======  =====  ==============================================================

Bits of the value outside the listed field are ignored. A write to any
other address has no effect, but the beat is still a configuration beat for
the rules below. A configuration beat applies to every beat after it and to
no beat before it. Factors that already exist are not recomputed when
``LOADING`` or ``FLOOR`` changes: a group takes the new value at its next
refresh. No register can be read back, and the block has no version
register.

Pivot floor
-----------

Because ``FLOOR`` takes bits 3:0 alone, the stored setting does not follow
the written value in order. A write of 15 stores 12, while 16 (0x10) stores
8, as does every value whose bits 3:0 are 0 to 8, 0xFFFFFFF8 included.

Release 1.0 had no register at 0x03 and ignored writes to it, always using
setting 12. From release 1.1 on such a write takes effect. A write of 0 now
stores 8, the strongest floor. Only values whose bits 3:0 are 12 to 15 keep
the floor of release 1.0, and the output of release 1.0 also needs a
``LOADING`` of 16 from release 1.2 on and a ``SCALE`` of 5 from release 3.1
on, written ahead of the first run after reset (see Reset values below).
Firmware cannot find out which release it drives from the block itself.

The specification's gain bound of 1.27 is claimed at the legal setting 8
for a loaded estimate whose smallest eigenvalue is at least one estimate
LSB, with any loaded diagonal up to the field's limit ("Taveta-IRC
specification", section Domain and legal range). Settings 9 to 12 are
stored, but each of them can exceed the bound. Releases 1.0 to 3.0 held
every floor at 8,191 in Q.4 from a loaded diagonal ``R_jj + L`` of
``2^(F+9) - 2^(F-4)`` LSBs on (262,112 at setting 9), and there a positive
semidefinite estimate with every diagonal within 2,386 LSBs of the field's
limit gave one antenna 1.968 times its exact gain at every setting. From
release 3.1 the floor is 2^-F of every loaded diagonal, and that estimate
stays within the bound at settings 8 and 9. Another one, with every
diagonal within 35,028 LSBs of the field's limit, gives 1.675 at settings 9
to 12, also less 223 on each diagonal at the reset ``LOADING``, and 0.998
at setting 8 ("Taveta-IRC specification", section Diagonals near the
field's limit). Setting 9 was a legal setting and the reset value of
releases 1.2 to 3.0, and a write of 9 still stores it.

The ``LOADING`` that keeps a stored estimate in the domain is given under
Loading. Firmware that writes ``FLOOR`` (8) and ``LOADING`` does so before
the first DMRS symbol of a slot. A write between the runs of two groups in
a DMRS symbol leaves the groups on different settings until each has been
refreshed again, and the output does not show which setting a factor was
computed with.

Loading
-------

The stored estimate is rounded in every run and can be indefinite by up to
a few hundred estimate LSBs. ``LOADING`` keeps the loaded estimate in the
domain of the gain bound when it is at least the value below for the
``FORGET`` setting ``k`` and the number of runs that a group ends in a slot
("Taveta-IRC specification", section Estimates outside the domain). A
conforming stream gives one run for each DMRS symbol. A split run, or a
configuration beat inside a run, adds one. The reset ``LOADING`` of 224 is
the value for five runs at the reset ``FORGET`` of 4: four DMRS symbols and
one such run end in every slot. A sixth run end in every slot needs 269 at
``k`` = 4, and the reset value does not cover it.

====  =======  =======  =======  =======  =======
k     1 run    2 runs   3 runs   4 runs   5 runs
====  =======  =======  =======  =======  =======
0     7        12       17       22       28
1     9        17       25       33       41
2     15       28       41       54       67
3     25       49       72       96       119
4     46       91       135      180      224
5     88       175      261      348      434
6     172      342      513      683      853
7     340      678      1016     1354     1692
8     675      1349     2023     2696     3370
9     1346     2691     4036     5380     6725
10    2688     5375     8062     10749    13436
11    5373     10744    16115    21486    26857
12    10741    21481    32220    42960    53699
13    21478    42954    64431    85907    107384
14    42952    85902    128853   171803   214753
15    85900    171798   257696   343594   429492
====  =======  =======  =======  =======  =======

The values hold for estimates without a saturated field. A saturated field
can leave the estimate indefinite by far more than any useful ``LOADING``,
so ``SCALE`` must follow the number of DMRS symbols in a slot as given in
the register table.
The residual levels that each ``SCALE`` allows are given in "Taveta-IRC
specification", section Covariance estimate.

Reset values
------------

Releases 1.0 and 1.1 reset ``FLOOR`` to 12 and ``LOADING`` to 16, both
outside these limits, and releases 1.2 to 3.0 reset them to 9 and 180, the
``LOADING`` of the table for four runs, with ``SCALE`` at 5. From release
3.1 ``FLOOR`` resets to 8, its legal setting, ``SCALE`` to 7, which keeps
every slot of one to four DMRS symbols unsaturated up to the same residual
level as 5 did at one, and ``LOADING`` to 224, the value of the table for
five runs at the reset ``FORGET`` of 4. A block that is never configured
thus keeps its estimates in the domain of the gain bound for every
conforming stream up to that level ("Taveta-IRC specification", section
Reset values).

A configuration beat applies to no beat before it. After a reset, a run that
ends ahead of the writes is therefore refreshed at the reset values, and
its group keeps that factor until its next refresh, up to a slot later.
``SCALE`` acts on the sums of the runs that end after its write, so the
share of an earlier run stays in the estimate at the old scale until the
forgetting takes it out. Firmware that keeps other values writes them as
the first beats after every reset, ahead of any residual. Firmware sees the
change as follows:

=====================================  ==============================================================
firmware                               outputs of release 3.1
=====================================  ==============================================================
writes ``SCALE``, ``LOADING`` and      as in release 3.0 for the same values, except for a factor
``FLOOR`` after every reset, ahead     with a pivot on a floor above 8,191 in Q.4, which 3.0 held at
of any residual                        8,191. It needs ``FLOOR`` 8 to 11 and a loaded diagonal of
                                       ``2^(F+9) - 2^(F-4)`` LSBs or more. A written ``FLOOR`` of 9
                                       keeps setting 9, outside the legal range. Writes of 5, 16
                                       and 12 give the outputs of release 1.1 bit for bit
writes them after every reset, with    a group whose run ends ahead of the writes is refreshed at
residuals ahead of the writes          the reset values until its next refresh, and keeps the share
                                       of that run at ``SCALE`` 7 until the forgetting takes it
                                       out. Every other output is that of release 3.0 for the same
                                       values, with the exception above
never writes any of the three          a group refreshed since reset is whitened at ``SCALE`` 7,
                                       setting 8 and a loading of 224, so its outputs differ from
                                       those of release 3.0. A group not refreshed since reset gets
                                       the identity factor, as before
writes ``FLOOR`` and ``LOADING`` but   ``S`` and ``R`` are four times smaller than in release 3.0,
not ``SCALE``                          and the written ``LOADING`` a four times larger share of
                                       them, so the outputs of every refreshed group differ
writes one or two of the three         the others take their reset values, so the outputs of a
                                       refreshed group differ from those of release 3.0 wherever
                                       those values act
=====================================  ==============================================================

Residual runs
=============

A run is a sequence of consecutive residuals of one group, as defined in
"Taveta-IRC specification". A conforming stream sends the residuals of each DMRS
symbol in RB order, so that each group has exactly one run per symbol, sets
the flag on the first residual of every run of a slot's first DMRS symbol,
and sets ``s_axis_tlast`` on the symbol's last residual. At the end of each
run the group's estimate is updated and its factor is refreshed.


Ordering rules
==============

Every vector and column is whitened with the factor computed from every
residual that entered before it, and with the identity factor if its group
has not been refreshed since reset. ``packet_decode`` keeps this with a
pending bit for each group, cleared by reset.

1. When a run of group ``g`` ends, ``pending(g)`` is set in the same cycle.
   If a beat ends the run (rather than ``s_axis_tlast`` on the run's last
   residual), that beat is held in ``packet_decode`` for at least one cycle,
   so that it sees ``pending(g)`` and rules 4 and 5 apply to it.
2. If ``pending(g)`` is already set when a run of ``g`` ends, the stream
   stalls until ``pending(g)`` clears, and only then does the run end.
3. ``cov_accum`` writes the new estimate of ``g`` and then queues ``g``.
   ``factorize`` reads the estimate, computes the factor, writes the factor
   word, and in the cycle after the write clears ``pending(g)`` and sets the
   factor valid bit of ``g``.
4. A vector or column of group ``g`` waits in ``packet_decode`` while
   ``pending(g)`` is set. Once it has passed this check it waits in the
   vector register of ``packet_decode`` until ``dispatch`` takes it, and no
   run end is accepted meanwhile, even while ``m_axis_tready`` is low and
   ``dispatch`` has no credit. The vector therefore fetches the factor from
   before any run that ends behind it.
5. A configuration beat waits in ``packet_decode`` until no refresh is
   pending, queued or in progress in ``cov_accum`` or ``factorize``.
6. A vector or column of a group whose factor valid bit is clear is whitened
   with the identity factor (``t_exp = 0``, output equal to input).

The stream is in order, so every beat behind a held beat waits with it.
Residuals and run ends do not wait in the stream for ``cov_accum``. They
wait for it in the covariance command queue (section Input admission), in
stream order, so a vector or column can leave before residuals and run ends
of other groups that entered ahead of it. Rules 1, 2 and 4 still hold them
in ``packet_decode``, and the beats behind them wait too. A vector or
column that passes them is still whitened with every residual of its own
group that entered before it, because such a residual either is in a run
that the vector ends (rule 1) or has its run end made already, and rule 4
then holds the vector.

Factor fetch
------------

Each vector or column takes its group's factor word from the factor SRAMs
after it has passed rule 4. The SRAM clocks are gated by their chip enable,
so the read ports hold the word of the last read until the next access. A
vector whose group is that of the last read, with no factor write since,
takes the held word without a new read. Any factor write ends the hold, and
no write is accepted in a cycle that hands a vector over, read or not, so a
vector always receives the word that a read in its cycle would give. Its lane takes the coefficients of the first
substitution step from the word as read, and keeps the rest of the word in
one of its four banks until the vector leaves the lane. A bank belongs to
one vector and is never shared. Every factor that a vector uses was
therefore read after the vector's own pending check, and cannot be older
than the factor that rule 4 guarantees. A later refresh of the same group
comes from a run that ends no earlier than the cycle in which the vector is
dispatched (rule 4). Its factor write therefore comes at least the estimate
update and the factorization after the fetch read, which has priority at
the factor SRAMs, so the vector never receives the newer factor either.

Shared resources
================

The following table lists every case in which two requests meet on one
address or resource.

====================================  =========================================================
case                                  outcome
====================================  =========================================================
a run of ``g`` ends while             the stream stalls until ``pending(g)`` clears (rule 2)
``pending(g)`` is set
a vector of ``g`` arrives while       the vector and the beats behind it wait (rule 4)
``pending(g)`` is set
a configuration beat arrives while    the beat and the beats behind it wait (rule 5)
any refresh is outstanding
a run end is due while a vector or    the run end and the beats behind it wait until
column that has passed its pending    ``dispatch`` takes the vector, also while
check waits for ``dispatch``          ``m_axis_tready`` is low. The vector fetches the factor
                                      from before the run (rule 4)
a vector, column, configuration beat  the beat is held one cycle and then obeys rule 4 or 5
or residual of another group ends a   for the run it ended (rule 1)
run
``cov_accum`` and a ``factorize``     ``cov_accum`` is served first. The ``factorize`` read
read request the covariance SRAMs     waits at most 1 cycle, because ``cov_accum`` never
in one cycle                          uses the SRAMs in two consecutive cycles
four run ends have been accepted      ``cov_accum`` takes no further residual or run end
and not yet taken by ``factorize``    until ``factorize`` takes one of them. Residuals and
                                      run ends wait in the covariance command queue, and the
                                      input closes when the queue has no room
a vector or column behind residuals   the vector or column goes on to ``dispatch``. The
or run ends of other groups that      residuals and run ends wait in the covariance command
``cov_accum`` has not taken           queue in stream order
``factorize`` reads ``g`` while       order is free, the two groups' words are independent
``cov_accum`` updates another group
``factorize`` reads ``g`` while       cannot occur: ``g`` is queued only after its write has
``cov_accum`` writes ``g``            completed (rule 3), and no new run of ``g`` can end
                                      until ``pending(g)`` clears (rule 2)
a vector hand-over and a              the vector is served first, whether it reads or takes
``factorize`` write request the       the held word. The write waits at most ``LANES``
factor SRAMs in one cycle             consecutive cycles, one cycle with one lane
a fetch of group ``g`` and a write    order is free
of another group
a fetch of group ``g`` and a write    the fetch reads the factor that was valid at its pending
of group ``g``                        check (see Factor fetch)
two vectors of one group in flight    each keeps its own copy of the word, read or held
refreshes of two different groups     order is free. Each vector waits only on its own
queued together                       group's bit, and a configuration beat waits for all
a vector of a group never refreshed   the identity factor is used, whatever the factor SRAMs
since reset                           hold at that address
first run of a group after reset      the estimate becomes the run's scaled sums, whatever
                                      the covariance SRAMs hold at that address
a read and a write on one SRAM in     never issued. Each SRAM has one port and the arbiters
one cycle                             grant one access. Factor read data is used in the cycle
                                      after a read, or later while no access has clocked the
                                      SRAMs since that read; covariance read data only in the
                                      cycle after a read
``m_axis_tready`` low                 lanes never stall. ``dispatch`` stops when the output
                                      buffer has no credit, and ``s_axis_tready`` falls when
                                      ``LANES`` + 1 vectors wait for dispatch or ``stream_in``
                                      is full or the covariance command queue lacks room. No
                                      beat is lost or reordered
====================================  =========================================================


Faults
======

Framing faults
--------------

A framing fault changes the estimate but is otherwise handled like a
conforming stream. Its outcome is the model's output for the same beats.

Split run
    If a group's residuals in one symbol are separated by ``s_axis_tlast``
    or by another beat that is not discarded, each part is a run of its own.
    The group is updated and refreshed once for each part, each part taking
    the row of the update table for its own first flag, and each refresh is
    counted from the beat or ``s_axis_tlast`` that ended its part. Residuals
    sent out of RB order give the same result.
Missing ``s_axis_tlast``
    The last run of the symbol stays open until the next beat that is not
    discarded. The run ends there, and its refresh is counted from that
    beat. If that beat is a residual of the same group, the two runs join
    into one run with the flag of the first.
Flag on a later residual of a run
    Ignored. Only the flag of a run's first residual counts.

Range faults and reserved kinds
-------------------------------

A residual, vector or column with an RB of 273 to 511, and any beat of kind
4 to 7, is discarded as described under Input beat. The range check does not
apply to configuration beats.

Singular estimates
------------------

The loading is at least one estimate LSB, and every pivot ``d_j`` of the
factorization is held at a positive floor ("Taveta-IRC specification", section Factorization).
Every refresh therefore gives a factor with finite, non-zero reciprocals,
whatever the estimate holds.


Latency and throughput
======================

The latency bound is stated at the ports. A run end is outstanding from the
input handshake of the beat that ends the run (the residual with
``s_axis_tlast``, or the next beat that is not discarded) until a vector or
column of its group accepted no earlier than that beat has left, and for at
most the refresh bound of 4,096 cycles after that handshake. A
configuration beat that enters while a run end is outstanding is
outstanding the same way, until a vector or column accepted after it has
left or 4,096 cycles have passed since its handshake. A reset ends
everything outstanding.

A vector or column waits on an ordering rule when it enters while a run end
of its own group is outstanding (rule 4), while a configuration beat is
outstanding (rule 5), behind a run end of a group that already had one
outstanding (rule 2), and when it enters before a vector or column held in
one of these three ways has left. Such a vector or column is covered by the
refresh bound of "Taveta-IRC specification" instead. Every other vector or
column that sees ``m_axis_tready`` high at every rising edge from its input
handshake to its output handshake leaves at most 24 cycles after its input
handshake, at any input load. This includes a vector behind residuals, behind a run end that
``cov_accum`` has not yet taken and behind four refreshes that wait for
``factorize``, because residuals and run ends wait in the covariance command
queue and not in the stream. The input closes instead while residuals wait
in the queue (section Input admission), and a vector that waits there for
its handshake is not yet counted.

The 4,096 cycles assume that the detector takes the output. While
``m_axis_tready`` stays low, a vector that has passed its pending check
waits in the vector register for a credit, and every run end behind it
waits with it (rule 4). A run end can then still wait for its refresh more
than 4,096 cycles after its handshake, so neither the refresh bound nor the
latency of a vector of its group behind it holds after output pauses of
that length.

With its one lane and ``m_axis_tready`` held high the block accepts one
vector or column every 4 cycles, sustained, in any order of groups and also
after a gap in the input, while no ordering rule holds the stream. A build
with ``LANES`` lanes accepts one every 4 / ``LANES`` cycles. The rate holds
for vectors and columns back to back while no residual waits in the
covariance command queue. Each configuration or discarded beat among them
takes an input cycle (two at one lane), and at three lanes it can also cost
a lane slot. A residual among them ends a run at the next vector and makes
a refresh, and the input closes while it waits in the queue: for up to 4
cycles behind a residual, 16 behind a run end and about 45 a refresh while
four refreshes wait for ``factorize``. Residuals belong in DMRS symbols.

Input admission
---------------

To keep the latency bound at full load, the input admits vectors only as
fast as the lanes take them. A vector or column counts as waiting from its
input handshake until ``dispatch`` sends it to a lane. ``s_axis_tready`` is
low in every cycle that starts with ``LANES`` + 1 vectors waiting, where
the beat accepted at the clock edge that starts the cycle counts as a
vector whatever its kind, because the kind is decoded only after the
handshake.

Residuals and run ends leave ``packet_decode`` in stream order for the
covariance command queue, which holds the data of one residual at one lane
and of two at two and three lanes, and ``cov_accum`` takes them from its
head. A residual claims a data slot from its handshake until ``cov_accum``
takes it, and the beat accepted at the clock edge that starts a cycle
claims one whatever its kind, because its kind is decoded only after the
handshake. ``s_axis_tready`` is also low in every cycle that starts with
every data slot claimed, so that the beat accepted in that cycle finds room
as a residual. Every two run ends in the queue have a residual of a run
between them, so the queue never holds more than one run end beyond its
residuals, and the run ends never lack room. At one lane the beat accepted
at the edge that starts a cycle claims the one data slot, so the input
closes for a cycle after every handshake. A sender therefore sees the
following:

* Vectors offered back to back at one lane are accepted one every 4
  cycles, each in the cycle after a vector ahead is dispatched, after the
  first two 2 cycles apart. They leave at most 22 cycles after their
  handshakes.
* At two and three lanes a residual, configuration or discarded beat
  accepted while ``LANES`` vectors wait closes the input for the next
  cycle. While fewer vectors wait, such beats are accepted one a cycle, as
  long as the queue has room. At one lane they are accepted one every
  other cycle.
* Residuals offered back to back are accepted one in the cycle after
  ``cov_accum`` takes one from the queue, every 4 cycles, 16 after a run
  end, and not at all while four refreshes wait for ``factorize``. At two
  and three lanes the first two are accepted on consecutive edges.
* While a vector is held by rule 4, or waits behind a configuration beat
  held by rule 5, the input closes as soon as ``LANES`` + 1 vectors wait,
  before ``stream_in`` is full. The stream is in order, so this delays no
  beat further.


Reset
=====

The block has one clock domain and one reset. A reset returns every unit to
its reset state:

* the configuration registers take their reset values (section
  Configuration registers), so firmware that keeps other values writes
  them again after every reset, ahead of any residual (section Reset
  values),
* every pending, valid, fresh and factor valid bit is cleared,
* an open run and its sums are dropped, and queued or running refreshes are
  abandoned,
* every beat inside the block, the residuals and run ends in the
  covariance command queue among them, is dropped without an output.

The SRAM contents are kept but are never used: a group's first run after
reset takes its scaled sums as the estimate, and a group without a refresh
since reset is whitened with the identity factor.

``rst_n`` sets both flops of the synchronizer at once. Its release passes
through the two synchronizer flops, two plain flops (``rst_early`` and a
second stage) and one reset flop for each unit, so all units enter and leave
reset on the same cycle. The rising edges of ``clk`` at which ``rst_n`` is
high are counted here from 1. The synchronizer output falls after edge 2,
``rst_early`` after edge 3 and the unit resets after edge 5, so the units run
again from edge 6. ``s_axis_tready`` and ``m_axis_tvalid`` are flops held low
while ``rst_early`` or the reset of their own unit is high. They are forced
low one cycle before the units enter reset and can rise first after edge 6,
the cycle after the units leave reset, so no port accepts or offers a
transfer while the logic behind it is in reset. Seen at the ports:

=======================================  ==================================================
event                                    ports
=======================================  ==================================================
``rst_n`` falls                          ``s_axis_tready`` and ``m_axis_tvalid`` are low
                                         after the second rising edge of ``clk``. Until
                                         then either can be high, also when ``rst_n``
                                         falls during a release, and an input beat
                                         accepted then is dropped
``rst_n`` low                            both stay low. ``s_axis_*`` and ``m_axis_tready``
                                         are ignored. ``m_axis_tdata``, ``m_axis_tuser``
                                         and ``m_axis_tlast`` are undefined
``rst_n`` rises                          both stay low after edges 1 to 5. ``s_axis_tready``
                                         is high after edge 6, so a beat that waits at the
                                         input is accepted on edge 7. ``m_axis_tvalid``
                                         stays low until the first output beat
first cycle with ``s_axis_tready`` high  a beat is accepted and handled like any beat
                                         after reset
=======================================  ==================================================

Transfers can still take place on the first two rising edges after
``rst_n`` falls. An input beat accepted on them is dropped by the reset
without an output, and an output beat transferred on them is complete. When
``rst_n`` falls during a release, before edge 6, the unit resets may already
be released while ``rst_early`` follows the fall only one edge later, so
``s_axis_tready`` can rise after the first edge after the fall and a waiting
beat is accepted on the second. The logic behind the port is not yet in
reset on that edge, and the beat is dropped with the reset.
``clk`` must run during reset, and ``rst_n`` must stay low for at least one
clock cycle.
