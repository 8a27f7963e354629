==========================
Taveta-IRC design review
==========================

The architecture was checked against the specification by working concrete
cases through it: area and pin counts against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Each row below is a fault shown with its failing case, the
change made to the architecture, and the test or run that covers it. Rows
DR13 to DR49 and DR50 on concern later changes to the architecture and the
releases up to 4.0, and are kept in the same form.

The change to one lane was reviewed in the same way, by one reviewer who
was given only the requirements and the updated specification. The cases
worked were the rate with stalls and group changes, the latency at full
load, the credit loop and the buffer depths, the south band and its bit
slices, and the balance of the scan chains. Rows DR20 to DR24 are the
faults found. The smaller findings were figures and wording of the
specification (the three-lane size, the free width of the SRAM row, the
base of the IR-drop limit, the height of the bit-slice bands and the
latency at two and three lanes), and they are corrected there.

The ``FLOOR`` register of release 1.1 was reviewed in the same way, by a
reviewer given only the requirements and the changed specification and
interface. The cases worked were writes at each edge of the range and
outside it, a write between a run end and its refresh and while refreshes
are queued, resets, group changes, the first refresh after reset, the
behaviour with ``FLOOR`` unwritten, and every figure of the change. Rows
DR25 to DR28 are the serious faults. The minor findings were corrected in
the specification: the count of distinct seeds of the gain sweep (100, not
101, so 200,000 sets), that a write of 0 to 0x03, which 1.0 ignored, now
stores setting 8, that ``FLOOR`` cannot be read back and the block has no
version register, and that a write between two groups' runs leaves the
groups on mixed settings until each has refreshed, so that firmware should
write ``FLOOR`` and ``LOADING`` ahead of a slot's first DMRS symbol. The
cases that held were the write around a run end and its refresh (rules 1
and 5 of the interface), reset, and 1.0's outputs with ``FLOOR`` unwritten.

The reset values of release 1.2 (``FLOOR`` 9, ``LOADING`` 180) were reviewed
in the same way, by a reviewer given only the requirements and the changed
specification and interface. The cases worked were the writes after reset
and their order, a reset in mid-traffic, firmware that writes 1.1's values
or none, four DMRS symbols at the reset values, the ``LOADING`` rule against
its own figures, and the legal range at large ``LOADING``. Rows DR29 to DR33
are the serious faults. The minor findings were corrected in the
specification and interface: the onset of the floor limit
(``2^(F+9) - 2^(F-4)`` LSBs, 262,112 at setting 9), the floor's lower limit
of one LSB in the ``FLOOR`` row, runs of a group per slot in place of DMRS
symbols in the rounding bound, the count of saturated climbs at level 200,
the residuals of value zero of ``config_3``, the ``LOADING`` of 217,168 that
brings the saturated example into the domain, the smallest exact pivot,
groups never refreshed in the firmware table, the segments that do not start
from a reset, and the description of case C. The short loading search was
kept as it stood, because ``--directions 0`` keeps the four named directions
and so gives four estimates a symbol count. The build of release 1.2, which
the reviewed copy lacked, is now given in section Release 1.2 of the
specification. The cases that held were the write rules of both registers
after reset, the reset of a run in progress, and most figures of the
four-symbol case.

The plan of release 2.0, which builds the block again with the function of
release 1.2 and less power, was reviewed by a reviewer who had no part in
it and was given the requirements, the plan, the specification and
interface, and the changed RTL and flow scripts. No simulation, flow stage
or sign-off was run for the review. Its figures come from a build of the
plan's state through global routing (without the Vt swap), from the final
layout of release 1.2 and from the kit's Liberty. The cases worked were the hold
buffers by endpoint and the utilization, the paths into the inferred clock
gates, the power budget item by item, the project's checks against the
clocked spare flops, the hold margin after routing and the Vt swap, and the
read elision through reset, scan, writes of the same and of another group
and a vector in the cycle of a write. Rows DR34 to DR38 are the serious
faults, and row DR39 a minor one. The elision held in every case worked.
The specification was corrected where it still gave 47 clock gates, spare
cells that neither load the clock tree nor toggle, and chains stitched only
after global placement. The remaining minor findings ask for checks in the
first routed timing (the enable path of the factor SRAM gates, the path
from the fetch region to the decoder, the scan chain ends and the setup
headroom before the Vt swap) and for a unit testbench of a read elided
after a write to another group, and are not yet covered.

The two-lane derivative of release 3.0 was reviewed by one reviewer who
had no part in the design and was given only the requirements and the
specification's section Release 3.0. The cases worked were the rate with
stalls and group changes on both lanes, the latency at full load, the credit
loop and the output buffer, the late ready, the factor word's fan-out and
the read elision with two lanes taking held words, the outline and
floorplan against the data flow, IR drop at the larger current and the power
budget. Rows DR40 to DR44 are the five serious faults raised, each with the
project's finding. The minor findings were the refresh bound of 67 cycles
beside the bench's 82 (two different quantities, the second measured from
a later reference point), the ready path's slack at two lanes, now given in
the run record "Release 3.0", and the synthesized size against the
requirements' estimate, which release 2.0 already exceeded. The cases that
held were the latency bound of 22 cycles under the section's own rules and
the credit loop with ``m_axis_tready`` held high.

Release 3.1 was reviewed by one reviewer who had no part in the design and
was given only the requirements, the specification's changed sections, the
interface's register sections and the plan of the functional ECO. The cases
worked were the reset state at one and four DMRS symbols with residuals at
the largest levels, the example of section Reset values, ``NEAR_THE_LIMIT``
with its forms ``R - 179 I`` and ``R - 223 I``, the largest loaded
diagonal, release 1.1's values written ahead of any residual, and a driver
of release 3.0. All of them held. At one DMRS symbol and a level of 1,672,
``S_ii`` and ``R_ii`` reach 524,172 with nothing saturated, the smallest
eigenvalue of ``A`` is 224.00 (rank one), the ratio is at most 0.9997, and
``S`` saturates at 1,673. At four DMRS symbols and 836, ``S_ii`` is 131,043
and ``R_ii`` 524,171 with nothing saturated, the smallest eigenvalue lies
between 220.33 and 224.00, and ``R`` saturates at 837. The example gives
-4,757.17 at the values of release 3.0 and 213.92 at those of 3.1. The
near-limit ``A`` has a smallest eigenvalue of 3.63 and gives 0.9975 at
setting 8, 0.9892 at 9 and 1.9679 at 10 and 12, and
``ABOVE_THE_FLOOR_OF_SETTING_9`` gives 0.9976 at 8 and 1.6752 at 9 to 12.
The largest loaded diagonal, 1,572,862 LSBs, has a floor of 98,303 at
setting 8 (0x17FFF, 17 bits) and 49,151 at 9. Release 1.1's values give
its outputs bit for bit, and a driver of release 3.0 keeps its outputs
except where a pivot sits on a floor above 8,191. Rows DR45 to DR49 are the
five serious faults raised, each with the project's finding.

The minor findings of that review were five. The onset of the old clamp,
``2^(F+9) - 2^(F-4)`` LSBs, is where the floor first equals 8,191, but
outputs differ from release 3.0 only from ``2^(F+9)`` (131,072 and 262,144
LSBs), so the "or more" of the firmware table ("Taveta-IRC interface",
section Reset values) starts 16 to 32 LSBs early. The searches near the
field's limit at ``LOADING`` 180 and 224 try semidefinite ``R`` only and
never reach an ``A`` whose smallest eigenvalue lies between 1 and ``L``
with diagonals above the field's limit. A climb there found ``R`` =
(524284, 524178, 524163, 509176, 210261, -479644, -358692, 380208,
-492852, -176042, -212, -4, 286, -1666, -23781, -20213), whose smallest
eigenvalue of -218.16 lies within the bound of -222.81 for five runs, with
1.7054 at settings 9 to 12 and 0.9978 at setting 8 at ``LOADING`` 224, and
24 climbs kept setting 8 at or below 1.0011. The 17th bit of the floor acts
only at a ``LOADING`` of 524,289 or more, above the largest value of the
interface's table, and up to that value a 16-bit register would be provably
equivalent. Each new floor register is a scan flop with only a QN output
and adds an inversion to the chain it joins, which the scan shift check
follows from the chain file. The interface's "until the forgetting takes
it out" holds only to within 7 LSBs, a dead band of the rounding (``R11``
is 7,492 against 7,500 after 399 slots). The specification and interface do
not yet take up these findings.

The covariance command queue of release 4.0 was reviewed in the same way,
by a reviewer given only the requirements and the changed specification and
interface, with a cycle model of what the documents state. The cases
worked were overflow and deadlock of the queue with four refreshes waiting
for ``factorize``, with rule 2 holding a run end, with configuration beats
and with a run end held behind a vector in the vector register; a vector's
order against residuals of its own group (split runs, a missing
``s_axis_tlast``, a discarded beat between residuals, a vector ending its
own group's run); every stream of up to 6 beats and 20,000 random streams
of up to 13 beats at each lane count for the latency bound; the residual
rate; and the refresh bound of a conforming symbol. All of them held: no
overflow or deadlock, no vector with another group's order, at most 24, 23
and 21 cycles at one, two and three lanes, one residual every 4 cycles and
the residual time unchanged, and about 77 cycles of refresh. Rows DR50 to
DR55 are the faults raised. The review read the change while the queue
still kept two residuals' data at every lane count and counted command
slots at the input.

A testbench run is named by its test (``+test=NAME``) and compares every
output beat with the reference model. "Model test" names a test in
``model/tests/``, where every listed test passes. "Not yet covered" marks a
case, run or check that is not yet written or not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A run of group 5 ends and the idle factorization reads the estimate
       of group 5 two or three cycles before the accumulator has written
       its update. After reset it reads a word that was never written.
       Every group is factored one update late or from random data.
     - high
     - The pending bit is set at the run end, but the group is queued for
       refresh only once the write of its estimate has completed.
     - Testbench run ``race``: vectors and columns right behind their
       group's run end, with and without ``s_axis_tlast``, and one such
       vector for each of the 137 groups. Gate-level runs of the
       synthesized and the routed netlist from three random starts and
       from all ones, which also fill the SRAMs (sign-off gatesim check).
   * - DR2
     - A group's residuals are split into two runs by ``s_axis_tlast`` or by
       another beat, which gives two forgetting steps and half the energy
       in each. A symbol whose last residual lacks ``s_axis_tlast`` closes
       its last run only at the next beat, possibly after more than 4,096
       cycles.
     - high
     - One contiguous run per group and symbol, in RB order, with
       ``s_axis_tlast`` on the symbol's last residual, is the conforming
       stream. A violation is a framing fault with a defined outcome, and
       its refresh counts from the beat that ends the run.
     - Model tests ``test_split_run_gives_two_updates``,
       ``test_missing_tlast_joins_runs_of_one_group`` and
       ``test_missing_tlast_closes_at_the_next_beat``. Testbench run
       ``framing``: runs split by a residual of another group and by
       ``s_axis_tlast``, and runs left open by a missing ``s_axis_tlast``
       and closed by a vector, a column, a configuration beat or the next
       symbol's first residual.
   * - DR3
     - With three DMRS symbols in a slot and one forgetting step per run,
       the old estimate keeps ``(1 - 2^-k)^3`` of its weight instead of
       ``1 - 2^-k``, so the averaging depends on the DMRS configuration.
     - medium
     - A residual flag marks the first DMRS symbol of a slot. The
       forgetting step is taken on that run only, and later runs of the
       slot add ``S 2^-k``, or ``S`` while the group is fresh.
     - Model tests ``test_slots_through_the_stream`` and
       ``test_update_table_rows``. Testbench run ``dmrs3``: four slots,
       two of them with three DMRS symbols, and vectors of seven groups
       after every symbol.
   * - DR4
     - Group 136 holds one RB and sums half the residuals of the other
       groups, so its whitened noise is twice theirs and the detector's
       LLRs on RB 272 are 3 dB overconfident.
     - low
     - The run sums of group 136 are scaled by ``2^-(m-1)``.
     - Model tests ``test_group_136_has_the_weight_of_two_rbs`` and
       ``test_group_136_with_scale_zero``. Testbench run ``config``: the
       same residuals on every RB of groups 0, 1, 2, 135 and 136, one
       probe vector whitened on each of them, and group 136 with SCALE 0
       and 1. The other groups are not loaded in this run.
   * - DR5
     - A vector of a group with no pending refresh queues behind a vector
       held by rule 4, or behind a configuration beat held by rule 5, and
       shows 47 to 1,770 cycles of latency.
     - medium
     - Latency is specified and measured for vectors that enter with no
       refresh pending and no configuration beat waiting, with
       ``m_axis_tready`` high. The refresh bound covers held vectors.
     - Every testbench run takes ``latency_cycles`` only from vectors that
       enter while no refresh may still be pending and no configuration
       beat may be waiting, and that see ``m_axis_tready`` high until they
       leave. A run fails above 24 cycles (22 at most in the last runs).
       Held vectors are covered by ``refresh_cycles`` in testbench run
       ``refresh``.
   * - DR6
     - A lane has three vectors in flight over 12 cycles. With a group
       change on every vector and two factor banks a lane, vectors wait
       for a bank and the rate falls to 80 M RE/s or less.
     - medium
     - A bank for every vector in flight, loaded only for the lane that
       takes the vector.
     - Testbench run ``groupchange``: its second segment changes group
       between every two of its 577 vectors and columns, over refreshed
       groups and groups never refreshed, and the run fails unless they
       leave at one every two cycles or faster (1,152 cycles in the last
       run, exactly that rate).
   * - DR7
     - 137 group changes a symbol, each losing one to three lane slots to
       the factor fetch, give 98.8 to 99.6 RE/us against the limit of 100.
       A figure taken from the first input also counts the pipeline fill.
     - high
     - The fetch completes before dispatch, so a group change costs no
       lane slot. ``re_per_us`` is taken between the first and last output
       handshakes of the data symbols.
     - Testbench run ``workload``: ``re_per_us`` over two data symbols at
       full rate behind a DMRS symbol of all 137 groups (100.02 in the
       last run), which the sign-off goals check holds to the
       specification's minimum of 100.
   * - DR8
     - ``refresh_cycles`` subtracted the measured vector's own latency,
       which contains the refresh wait, so the figure read about one cycle
       whatever the refresh took.
     - medium
     - The unloaded latency of a group's first vector, measured in the
       same run with no refresh pending, is subtracted instead.
     - Testbench run ``refresh``: ``refresh_cycles`` less the unloaded
       latency measured in its first segment (82 in the last run), and the
       run fails above 4,096. The planted fault
       ``tests/faults/slow_refresh.patch`` starts the refresh of group 136
       4,096 cycles late, and the sign-off faults check requires the
       refresh run to fail with it (4,222 with the fault).
   * - DR9
     - With a loading of 0 and zero residuals, a single residual on a fresh
       group, or full-scale residuals saturated asymmetrically (``A21`` =
       -524,288 against ``A11 = A22`` = 524,287), a pivot ``d_j`` is zero or
       negative and the reciprocal square root has no defined result.
     - medium
     - Symmetric saturation of every field, a minimum loading of one LSB,
       and a positive floor on ``d_j`` ahead of the table, in the RTL and
       the model alike.
     - Model tests ``test_sat_is_symmetric``,
       ``test_zero_estimate_with_minimum_loading``,
       ``test_single_residual_on_a_fresh_group``,
       ``test_full_scale_collinear_estimate_keeps_its_pivot``,
       ``test_d_floor_on_a_matrix_that_is_not_positive`` and
       ``test_configuration_registers``. Testbench run ``extremes``: zero
       residuals with a loading written as 0, a single residual on a fresh
       group, repeated rank-one residuals, full-scale residuals whose
       fields saturate (``A21`` against ``A11`` and ``A22``), the largest
       M part in each position and the smallest pivot in each column, each
       with full-scale vectors, and two pivots at the floor beside an M
       part at the largest exponent.
   * - DR10
     - One row for each bit puts a lane's 1,024 bank bits on 1,024 rows,
       276 um, taller than the 131 um core. The registers of two lanes
       alone need 86 um of rows.
     - high
     - A slice is one bit position: a band a few rows high that holds that
       bit of every word and stage, stages from west to east, bands stacked
       in bit order, registers filling about a third of each band.
     - The placement flow places and fixes the sliced registers from the
       slot file, and ``make check-slices`` holds each of them within 2 um
       of its slot in the placed and in the routed layout.
   * - DR11
     - One residual a cycle needs 32 real 12 x 12 products a cycle, about
       5,000 to 5,600 cells for the products alone, against 4,000 for the
       whole accumulator.
     - medium
     - ``cov_accum`` takes one residual every 4 cycles on 8 shared
       multipliers. A DMRS symbol's residuals then take 13,104 cycles,
       within the slot's spare input time.
     - Testbench run ``refresh``: ``residual_cycles`` of one DMRS symbol of
       3,276 residuals (15,265 in the last run, with the accumulator held
       after each run end), and the run fails above the 74,120 cycles that
       a slot leaves beside 13 data symbols. Synthesis gives ``cov_accum``
       7,619 cells against the estimate of 4,000, so the size part of this
       row is still open.
   * - DR12
     - Sign-off adds 1.2 mW to each SRAM's Liberty power (2.8 mW without
       clock gating at 1 GHz), about 4 mW each and 36 mW in the north
       band, against 10.8 mW in the power plan.
     - low
     - ``sram_256x64`` gates its SRAM clock with the chip enable, and the
       straps over the north band are sized for the Liberty power plus
       1.2 mW.
     - Not yet covered: the sign-off ir and power checks have not yet
       been run.
   * - DR13
     - A vector of group ``g`` waits on the pending refresh of ``g`` while
       the factor fetch has already loaded the old factor of ``g`` into a
       bank shared with an earlier vector. The vector is released and
       whitened with the old factor.
     - high
     - Every vector reads its own copy of the factor into its own bank,
       and the read takes place after the vector has passed its pending
       check. Banks are never shared.
     - Testbench run ``race``: vectors of a group still in the lanes, or
       held there by 300 cycles of low ``m_axis_tready``, when a run of
       the group ends, followed by more vectors of the group.
   * - DR14
     - With one exponent for ``M`` and the reciprocals, a group with large
       ``M`` and pivots several powers of four apart (``A11`` = 64,
       ``A21`` = 3,072, ``A22`` = 262,144, ``A33`` = 300,000) rounds the
       smallest reciprocal mantissa to 0 and loses an antenna.
     - high
     - Separate exponents ``e_M`` for ``M`` and ``e_u`` for the reciprocals.
       ``e_u`` reaches the detector on ``m_axis_tuser[7:0]`` as ``t_exp``.
     - Model tests ``test_mixed_levels_keep_every_reciprocal`` and
       ``test_widest_exponent_spread``. Testbench run ``extremes``: the
       same estimate (group 46) with extreme and random vectors.
   * - DR15
     - The first estimate after reset could add stale SRAM contents to the
       new sums, and the update table did not say which row applies to the
       first runs of a group after reset.
     - high
     - A valid bit and a fresh bit for each group, cleared by reset, select
       the row of the update table. A group that is not valid takes the
       scaled sums as its estimate.
     - Model tests ``test_update_table_rows``,
       ``test_reset_between_two_dmrs_symbols`` and
       ``test_first_dmrs_slot_after_reset``. Testbench runs ``reset`` and
       ``dmrs3``: runs without the flag on groups that held estimates
       before a reset in mid-traffic, and a reset between two DMRS symbols
       of one slot. Gate-level runs of the synthesized and the routed
       netlist from three random starts and from all ones (sign-off
       gatesim check).
   * - DR16
     - A vector or configuration beat that ends a run of group ``g`` passes
       its pending check in the same cycle in which ``pending(g)`` is set,
       so it does not see the refresh of the run it ended.
     - high
     - The beat that ends a run is held in ``packet_decode`` for at least
       one cycle, so rules 4 and 5 apply to it.
     - Model tests ``test_vector_sees_the_refresh_of_the_run_before_it``
       and ``test_configuration_applies_after_the_run_it_ends`` fix the
       expected result. Testbench runs ``race`` and ``framing``: runs ended
       by a vector or column of their own group, and runs ended by a
       vector of another group or by a configuration beat and followed by
       a vector of the group.
   * - DR17
     - The reset reached the units without a synchronous stage, so its
       assertion was not synchronous, and a beat could be accepted at a
       port while the logic behind it entered reset.
     - high
     - Two plain flop stages follow the synchronizer (``rst_early``, then
       one flop for each unit), and the port flops are forced low from
       ``rst_early``, one cycle before the units enter reset.
     - Testbench run ``reset``: ``rst_n`` low for one cycle in
       mid-traffic. Both ports must be closed from the second rising edge
       after ``rst_n`` falls up to the fifth edge with ``rst_n`` high, and
       the beat that waits at the input must be accepted on the seventh,
       the first edge that the interface allows. Every run checks the same
       at its first reset. The four-state reset simulation
       (``make check-reset-x``) passes on the RTL.
   * - DR18
     - At one lane, vectors offered back to back fill the two input
       entries, the decode register and the vector register, and
       ``s_axis_tready`` falls only when the input entries are full. An
       accepted vector finds three vectors ahead of it, each holding it
       back one lane slot of 4 cycles, so its latency is 18 + 12 = 30
       cycles against the limit of 24.
     - high
     - ``stream_in`` accepts a beat only while fewer than ``LANES`` + 1
       vectors wait between the input and dispatch, and counts the beat
       taken in the current cycle as a vector until its entry is decoded.
       The largest wait becomes 6 cycles at one lane, which gives the
       bound of 24 cycles, and at two and three lanes the simulated wait
       is at most 5 cycles. The lanes still take one vector every
       4 / ``LANES`` cycles.
     - Unit testbench ``back_admit_tb`` at 1, 2 and 3 lanes: 600 vectors
       back to back with a group change on every one, checked for
       latency and rate, and 3,000 vectors mixed with discarded and
       configuration beats with and without input gaps, each checked
       against 24 cycles. It fails on the RTL before the fix (latency
       27 cycles at the fourth vector). Testbench runs ``workload``,
       ``groupchange``, ``reset``, ``config``, ``extremes`` and ``race``
       through ``latency_cycles``.
   * - DR19
     - Full-scale residuals with opposite samples on two antennas
       (``A11 = A22`` = 524,287, ``A21`` = -524,287, the other entries 0)
       and a loading of one LSB leave an exact ``d2`` of 32 in Q.4. The
       reciprocal of ``d1`` can be 1.9e-4 high, which takes up to 1,600
       off ``d2``, so the computed ``d2`` fell below zero and the floor of
       1 set it. Antenna 1 got 5.66 times its exact gain, and
       near-singular residual sets gave up to 2,195 times.
     - high
     - The last Newton step adds 16 to ``t2``, so that the reciprocal lies
       0.034% to 0.069% below its exact value and its error only raises
       the later pivots. Each pivot is held at ``max(16, a_jj >> 12)``, a
       shift and a compare per column. On the random near-singular sets
       the gain of every antenna then stays within 1.27 times its exact
       gain, and the offset and the floor act as extra loading of at most
       6.9e-4 of the pivot and the floor itself. The worst-case search of
       DR25 later showed that this floor does not keep the bound on every
       semidefinite estimate.
     - Model tests ``test_full_scale_opposite_pair``,
       ``test_small_scale_opposite_pair`` and
       ``test_near_singular_residual_sets`` compare the gain of every
       antenna with an exact floating-point whitening (1.04 at most) and
       fail on the model before the fix (5.66 and 2,195). The factorization
       unit testbench (``tests/unit/run_factorize.sh``) matches the model
       on 3,029 estimates, 1,305 with a pivot at a floor above 16, and
       fails when the RTL drops the offset or the shifted floor.
       Testbench run ``extremes``: the same estimate at loadings of 16, 1
       and a written 0, and at small scale, with probes on each antenna
       (all twelve runs pass at commit 1e672cd).
   * - DR20
     - Residuals R1 to R7 of group 10, R8 of group 11 and a vector V of
       group 50 are offered back to back to an idle block with
       ``m_axis_tready`` high. V is accepted at edge 24 while R8 is still
       in ``stream_in``, so no pending bit is set and V met the latency
       conditions as the interface worded them. The run end of group 10
       then holds the accumulator, and V leaves after 40 cycles against
       the limit of 24.
     - high
     - Release 4.0: residuals and run ends wait for ``cov_accum`` in the
       covariance command queue of ``packet_decode``, not in the stream,
       and ``stream_in`` admits a beat only while the queue has room for
       it. A vector waits on them no longer. The latency conditions,
       stated at the ports, exempt only a vector that waits on ordering
       rule 2, 4 or 5 ("Taveta-IRC interface", section Latency and
       throughput). Until release 3.1 they exempted every vector that
       entered while any run end was marked, which covered this case
       without mending it.
     - Unit bench ``back_latency_tb`` (``tests/unit/run_back.sh
       latency``): this case and vectors behind 24 residuals and a run
       end, behind split runs and behind one-residual runs of up to eight
       groups take 18 cycles at one, two and three lanes, against 28 to
       93 cycles on release 3.1's RTL. Testbench figure
       ``latency_cycles`` in the ten runs that give one ("Taveta-IRC
       specification", section Measured figures).
   * - DR21
     - V1 is accepted at edge 1, V2 after an input gap at edge 6, and V3
       onward back to back. The lane loads V1 at 4 and V2 at 9, 5 cycles
       apart. Every later vector then finds the load 4 cycles after the
       last one forbidden, being 9 after the load before, and is loaded 5
       cycles after it. The lane stays at one vector every 5 cycles,
       40 M RE/s against 50, for as long as the input stays full.
     - high
     - ``dispatch`` forbids a load distance of 5 as well, so that loads are
       4, 7, 8 or 10 or more cycles apart and no two distances add up to 6
       or 9. A vector ready 5 or 6 cycles after a load is loaded at 7, and
       the lane returns to one load every 4 cycles.
     - Unit testbench ``back_admit_tb``, its gap case, at 1, 2 and 3 lanes.
       Testbench run ``groupchange``, which sends its burst a second time
       with input gaps.
   * - DR22
     - Group 5 has a factor and ``m_axis_tready`` is low from cycle 0.
       Vectors V1 to V5 take the five output credits, and U of group 5
       passes its pending check and waits for dispatch from cycle 20. A
       residual of group 5 with ``s_axis_tlast`` is accepted at cycle 21.
       If its run end went ahead, the refresh would write a new factor near
       cycle 92, and U, dispatched when ``m_axis_tready`` rises at cycle
       200, would be whitened with it. The interface did not say which
       happens.
     - high
     - None in the RTL, which already holds a run end while a vector that
       has passed its pending check waits for dispatch (``end_go`` of
       ``packet_decode`` waits for the vector register). The interface
       states it in rule 4, under Factor fetch and among the shared
       resources.
     - Testbench run ``race``, third segment. ``m_axis_tready`` is held
       low for its first 200 cycles while five vectors of group 56 take the
       five output credits, a vector of group 57 passes its pending check
       and waits for dispatch, and a residual of group 57 with
       ``s_axis_tlast`` and a second vector of group 57 follow. The first
       vector of group 57 must leave with the factor from before the run
       and the second with the new one. With the hold taken out of
       ``end_go`` the run fails at the first of them, which then leaves with
       the new factor, while the other eleven runs still pass. The five
       vectors take every credit only at one lane. At two and three lanes
       (9 and 13 credits) the vector of group 57 finds a credit, so there
       the case does not depend on the hold.
   * - DR23
     - RTL freeze at commit 81132b0 fixed the outline with two lanes
       (228.096 x 142.560 um). The one-lane netlist in that outline starts
       at about 42% utilization against 52%, while deriving the outline again
       contradicts an outline fixed at RTL freeze. The ``die_area_um2``
       bound of 32,518 um2 checks neither.
     - medium
     - The freeze is reopened for the lane count, which the size rule set
       from the first syntheses (62,125 cells at two lanes, 41,946 at
       one). The outline is derived again from the one-lane netlist at 52%
       and 1.6:1 and is fixed, with the ``die_area_um2`` goal, at the
       second RTL freeze.
     - Not yet covered: the floorplan stage and the ``die_area_um2`` goal
       at the second RTL freeze.
   * - DR24
     - ``re_per_us`` was defined over the sustained workload's data
       symbols, with no layer count. At one layer a lane gives 125 RE/us,
       and a DMRS symbol inside the interval adds at least 15,265 cycles
       without output, so two four-layer data symbols would measure 44.8
       with no lane slot lost.
     - medium
     - The figure is defined at four layers, over one contiguous run of
       data symbols offered continuously with ``m_axis_tready`` high,
       counting the received vectors that leave in it.
     - Testbench run ``workload``: two data symbols of 273 REs at four
       layers, back to back, 50.000 at commit 55d2c12. It fails when the
       outputs come slower than one every 4 cycles in each lane. Its count
       of output beats less one over five lies a fifth of an RE below the
       count of received vectors.
   * - DR25
     - The range 8 to 12 rested on random near-singular sets only. A local
       search finds semidefinite estimates that break the 1.27 bound:
       case A (diagonal 297,078, 242,272, 33,176, 6,759, LOADING 1) gives
       2.43 times the exact gain on antenna 4 at setting 12, which is the
       reset value and 1.0's floor, and 1.72 at 11. The worst-case search
       that followed found 1.53 at setting 10 and 6.49 at settings 11 and
       12 (case D), all at LOADING 1. An earlier pivot comes out slightly low, and
       the error carried into the last pivot drops it to its floor. The
       specification did not define the gain it bounded.
     - serious
     - The gain of an antenna is defined as a formula. The bound is stated
       for semidefinite stored estimates, and the legal range is narrowed
       to settings 8 and 9, measured by a worst-case search
       (``model/gain_search.py``). Settings 10 to 12 are still accepted
       and stored, with their measured worst cases, and 12 stays the reset
       value so that an unwritten ``FLOOR`` gives 1.0's outputs. Estimates
       left indefinite by rounding, forgetting or saturation exceed the
       bound at every setting, also in 1.0, and are listed as open. Row
       DR33 later narrows the claim to loaded diagonals below the onset of
       the 13-bit floor limit.
     - Model tests ``test_named_cases_keep_the_bound_in_the_range``,
       ``test_settings_past_the_range_exceed_the_bound`` and
       ``test_indefinite_estimates_exceed_the_bound_at_every_setting``.
   * - DR26
     - A write of 16 (0x10) stores setting 8, because only bits 3:0 are
       read, while the specification said that every setting above 12
       stores 12. Writes are not monotone (15 stores 12, 16 stores 8).
     - serious
     - The documents state the rule of every register: bits above 3 are
       ignored, so 13 to 15 store 12, 0 to 7 store 8, and 16 stores 8.
       The RTL is unchanged.
     - Testbench run ``config`` (case config_2 writes 7, 8, 12, 13, 15, 16
       and values with upper bits set); model test ``test_floor_register``.
   * - DR27
     - The floor is held to 13 bits (8,191 in Q.4, 511.94 LSBs). At
       LOADING 16 a saturated diagonal gives 32,769 at setting 8, cut to
       8,191, so settings 8 to 10 coincide there, and at the largest
       loaded diagonal settings 8 to 11 all give 3.25e-4 of it. The
       interface row did not say so.
     - serious
     - Stated in the interface row and the specification, with the onset
       at 2^(k + 9) LSBs. The floor is not widened, because the pivot
       comparator that takes it has 41 ps of setup slack in the 1.0
       layout and the change is made as an ECO. The onset was corrected
       to ``2^(F+9) - 2^(F-4)`` LSBs in release 1.2, and row DR33 gives
       an estimate on which the limit breaks the bound.
     - Testbench run ``extremes`` (case extremes_2 refreshes saturated
       groups at every setting, up to the 13-bit limit); factorization
       unit bench (the limit binds on 293 pivots).
   * - DR28
     - The specification did not say whether release 1.1 was an ECO or a
       new freeze, and its figures (registers, chains, size, timing, IR
       drop) were those of 1.0.
     - serious
     - The specification declares 1.1 an ECO on the 1.0 database, with its
       own section and figures (section Release 1.1): 7,641 registers,
       chains of 477 and 478 over 7,639, and the sign-off figures of the
       ECO.
     - Sign-off ``frozen`` against the 1.0 database, and the whole sign-off
       run of release 1.1.
   * - DR29
     - A reset comes in the middle of a slot's first DMRS symbol, and the
       firmware writes ``FLOOR`` 12 and ``LOADING`` 16 again before the
       next slot. Runs that end ahead of those writes are refreshed at the
       reset values 9 and 180, and their factors stay until the group's
       next refresh, up to a slot later. For ``R`` = diag(7500, 0, 0, 0)
       the probe (200, 200j, 100 - 100j, -50) leaves as (36, 238j,
       119 - 119j, -60) with ``t_exp`` 4, against 1.1's (18, 400j,
       200 - 200j, -100) with ``t_exp`` 3, so the claim that these writes
       give 1.1's outputs bit for bit fails after every such reset.
     - serious
     - No RTL change. The interface states that the writes give 1.1's
       outputs only for runs that end after them, that firmware writes its
       values as the first beats after every reset, ahead of any residual,
       and what a group refreshed ahead of the writes gives until its next
       refresh.
     - Testbench run ``reset``, new segment ``reset_3``: groups 62 and 63
       end runs ahead of the writes and group 64 after them. The sign-off
       bench check (``signoff run signoff/taveta_irc.toml --only
       lock,design,bench,coverage,mutants -j 4``) passes on the tree of
       commit 5341778 with the patch of commit e835a90, and with 1.1's
       outputs put in its expected file the run fails at the first four
       output beats. Model tests
       ``test_runs_ahead_of_the_writes_in_reset_3`` and
       ``test_old_values_need_every_write_ahead_of_the_first_run``.
   * - DR30
     - The interface still said that ``FLOOR`` values 12 to 15 keep the
       output of release 1.0. With ``LOADING`` at its new reset of 180,
       ``FLOOR`` 12 alone gives DR29's probe as (36, 238j, 119 - 119j,
       -60) with ``t_exp`` 4, where 1.0 gives ``t_exp`` 3. The test table
       did not say whether ``extremes_1`` writes ``LOADING``, and it
       described the kept-segment test as running the model in 1.1's reset
       state, where a missing ``LOADING`` write would not show.
     - serious
     - The interface and specification state that output identical to
       1.0 or 1.1 needs ``FLOOR`` 12 to 15 and ``LOADING`` 16, both
       written ahead of the first run after reset. The test table states
       that the first beat of ``extremes_1`` writes ``LOADING`` 0, which
       stores 1, and that the kept segments run on the model in 1.2's
       reset state with their writes, as ``model/gen_cases.py`` and the
       test already did.
     - Model tests ``test_old_values_need_every_write_ahead_of_the_first_run``
       (``FLOOR`` 12 alone leaves the probe at the reset values) and
       ``test_kept_segments_are_the_outputs_of_release_1_1``. On a scratch
       copy of the patched sources with the ``LOADING`` write of
       ``extremes_1`` taken out, that test fails and
       ``model/gen_cases.py`` stops at ``extremes_1`` because its outputs
       differ from the file of release 1.1.
   * - DR31
     - The reset values were said to keep a block that is never configured
       within the limits for every number of DMRS symbols, but ``SCALE``
       resets to 5, the value for one. 24 residuals a run of (420,
       297+297j, 0, 0) over 100 slots of four DMRS symbols saturate
       ``R11 = R22`` at 524,287 beside ``R21`` = 374,218 + 374,218j, and
       the smallest eigenvalue of ``A`` at ``LOADING`` 180 is -4,757. With
       one DMRS symbol, or four at ``SCALE`` 7, it is 180.0 and 169.9.
     - serious
     - The claim is narrowed to estimates without a saturated field. The
       specification gives the limit (a slot's sum of ``|r_i|^2`` within
       ``(2^19 - 1) 2^m`` on every antenna), the largest rms residual at
       ``SCALE`` 5 (836, 591, 482 and 418 sample LSBs for one to four DMRS
       symbols) and ``m`` = 5, 6, 7 and 7. The interface tells firmware to
       write 6 or 7. ``SCALE`` still resets to 5, so a block that is never
       configured and carries more than one DMRS symbol stays open above
       those levels.
     - Model tests ``test_reset_scale_keeps_four_symbols`` and
       ``test_largest_level_at_the_reset_scale`` (each level over 30
       slots without saturation, and a field saturated one LSB higher).
       The loading search at ``SCALE`` 7 with three and four DMRS symbols
       (``python3 model/loading_search.py --seed 1 --scale 7 --symbols 3,4``
       at commit 3e47de3): smallest eigenvalue of ``A`` 110.40 and 88.75,
       ratio at most 0.9999, and only the gain test's known saturated
       residual saturates.
   * - DR32
     - The printed rule ``LOADING`` of at least 2.62 n (2^k + 1) + 1 gives
       347 at four DMRS symbols and ``k`` = 5, where the exact constant
       1/2 + 3/sqrt(2) needs 348, the value the same section printed, and
       347 guarantees only 0.986 for the smallest eigenvalue of ``A``. The
       gap grows with ``k``: 1,353 against 1,354 at 7, 5,378 against
       5,380 at 9, 42,938 against 42,960 at 12 and 343,421 against 343,594
       at 15, where the guarantee falls to -171.
     - serious
     - The specification gives the rule with the unrounded constant,
       rounded up, and counts the runs that a group ends in a slot, since
       a split run or a configuration beat inside a run adds one (a fifth
       run takes the bound at ``LOADING`` 180 to -222.8). The interface
       lists the ``LOADING`` for one to four runs and ``k`` = 0 to 15, as
       ``required_loading`` in ``model/loading_search.py`` gives it.
     - Model test ``test_required_loading``: every entry of the table, 348
       at ``k`` = 5, and 347 from the rounded constant. It fails when
       ``required_loading`` takes 2.62.
   * - DR33
     - The legal range 8 and 9 was claimed at every ``LOADING``, but the
       gain search ran at ``LOADING`` 1 to 16 only. From a loaded diagonal
       of ``2^(F+9) - 2^(F-4)`` LSBs on, the 13-bit limit holds the floor
       at 8,191 in Q.4, less than 2^-F of the diagonal, and at a large
       ``LOADING`` less than the 9.8e-4 of it that the search reached at
       16. A search with every diagonal near
       the field's limit found a positive semidefinite ``R`` (smallest
       eigenvalue 2.628, of ``A`` 3.63 at ``LOADING`` 1) whose ``d2`` comes
       out 14,905 against an exact 10,738 and ``d4`` 8,194 against 31,756
       in Q.4, just above the limit of 8,191. Antenna 3 gets 1.968 times
       its exact gain at every setting from 8 to 12. ``R - 179 I`` at
       ``LOADING`` 180 gives the same ``A``, and its smallest eigenvalue of
       -176.37 lies inside the rounding bound of -178.25 that 180 covers.
     - serious
     - The claim is narrowed and the case is kept as a known miss. The
       bound is claimed at settings 8 and 9 for loaded diagonals below the
       onset of the floor limit, where the searches kept it on every
       estimate they tried. The specification gives the searches near the
       field's limit and this estimate, and the interface tells firmware.
       ``FLOOR`` 9 and ``LOADING`` 180 are kept, because they remain the
       values that the rules give, release 1.2 changes only the two reset
       values in metal, and it is not shown that the block's rounding can
       produce the estimate (the rounding search reached -91.00 at four
       DMRS symbols). Widening the floor is an RTL change of the pivot
       comparator, which has 41 ps of setup slack (DR27). Open up to
       release 3.0. Release 3.1 holds the floor in 17 bits with no clamp
       (commit dd5f32a), so every floor is 2^-F of its loaded diagonal up
       to the field's limit, and this estimate keeps 0.9975 at setting 8
       and 0.9892 at 9. The search near the field's limit with that floor
       (commit ba77661) then found ``ABOVE_THE_FLOOR_OF_SETTING_9``, a
       semidefinite estimate that gives 1.6752 at setting 9, also as
       ``R - 179 I`` at ``LOADING`` 180 and ``R - 223 I`` at 224, and
       0.9976 at setting 8. The legal range therefore narrows to setting 8,
       and FLOOR resets to 8 (commit f48bcc6). Setting 9 stays accepted,
       outside the range, with that estimate as its listed miss. Closed in
       release 3.1.
     - Model tests ``test_near_the_limit_is_in_the_domain``,
       ``test_near_the_limit_keeps_the_bound_at_settings_8_and_9`` and
       ``test_near_the_limit_exceeds_the_bound_past_the_range`` hold the
       estimate at ``LOADING`` 1, as ``R - 179 I`` at 180 and as
       ``R - 223 I`` at 224. They require every floor of settings 8 and 9
       to lie above 8,191 in Q.4, and the ratios of 0.9975 and 0.9892 at
       settings 8 and 9 and 1.968 at 10 to 12. The first two fail on the
       model with the 13-bit floor put back.
       ``test_estimate_above_the_floor_of_setting_9_exceeds_the_bound``
       holds 0.9976 at setting 8 and 1.6752 at 9 to 12 on the same three
       forms. ``make test-model`` passes 216 tests at commit b995e84. At
       commit e835a90, with the 13-bit floor, ``python3
       model/gain_search.py --seed 1 --settings 8-11 --loadings
       1,180,348,5380,42960,343594,1048575 --starts 16 --steps 3000
       --diagonals top`` (302 s on four processes) exits 1 with 1.9679 at
       settings 8 and 9 and ``LOADING`` 1, and at most 1.0033 at
       ``LOADING`` 180 and above. The same at settings 8 to 10 with any
       diagonals and ``LOADING`` 180 and above (164 s) finds at most
       1.0006. At commit ba77661, with the 17-bit floor, the same search
       with ``LOADING`` 224 added (446 s) exits 1 with 1.6752 at setting 9
       and at most 1.0001 at setting 8. At commit b995e84 the search at
       settings 8 and 9 and ``LOADING`` 1, 180 and 224 exits 0 for seeds 1
       and 2 (74 s and 63 s), setting 8 at most 1.0001.
   * - DR34
     - A build of the plan's state through global routing, func mode at
       FF. The chains stitched again by clock leaf take the leaf changes
       from 4,725 to 406, yet repair inserts 567 hold buffers after the
       tree and 614 after global routing, 1,181 against the target of
       500. Utilization is 54.4% after the tree and 54.6% after global
       routing, over the 54.08% that the floorplan's 52.08% and 2 points
       allow. The 2,391 hold buffers of 1.2 end at scan inputs (1,721), at
       the SRAM-input delay cells (362), at input port buffers (266), at
       flop D pins (25) and elsewhere (about 20), and in the build at 204,
       302, 239, 259 and about 70. The new scan order acts on the first
       class alone, so about 630 buffers stay at the SRAM inputs and ports
       even with no scan buffer. The D pins gain where inferred gates
       split the tree (a gate clocked 170.2 ps before its last register),
       and the SRAM clocks arrive 221.6 to 228.3 ps against a register
       mean of 220.5 ps, later than the registers where 1.2 had them
       earlier.
     - serious
     - The chains are stitched again by clock leaf right after the tree
       (``flow/scan_order.tcl``). An input port buffer whose paths miss
       the hold margin with 150 ps of setup to spare becomes an
       ``HB4xp67`` delay cell in place of a hold buffer behind it (282 of
       862 hold buffers on the last build before commit bb715e1). The
       spare cells are placed before global placement and count in the
       floorplan's utilization, and their ties, nets and gates are
       ``dont_touch``, which removes the 1,008 tie cells that the tree
       stage had given spare inputs. Repair after the tree aims at 5 ps of
       setup, not 10. The buffers before the SRAM-input delay cells were
       the repair's own padding of ends that met the margin (hold slack at least 12
       ps there after global routing), which is now left out (commit
       77e484b). Clocking the SRAMs ahead of the registers would also
       have removed them, but cost 0.86 mW of clock power (DR36). The
       whole sign-off run at commit 21787e0 had 115 hold buffers and a
       growth of 1.96 points (52.22% to 54.18%).
     - The layout report on the final DEF (``make check-layout`` in
       ``make checks-final``): hold buffers at most 500, exactly 659
       SRAM-input delay cells and growth at most 2.0 points. The target
       check (``check-final-targets``) judges the growth again. The clock
       tree log gives the leaf changes (``scan order:``) and the port
       delay cells. The figures of the release run are in the run record
       "Release 2.0".
   * - DR35
     - In the synthesized netlist of the plan, 12 inferred gates cover all
       169 bits of the head register of ``u_stream_out``, and the enable
       of every one reads ``m_axis_tready``, because the head loads when it
       is empty or the ready is high. That input had the least setup slack
       of 1.2 (+45.1 ps at sign-off). At SS a gate's enable needs 44.5 to
       58.6 ps of setup against 18 to 26 ps at a flop's D, and the gate is
       clocked 28 to 47 ps ahead of the flops, which synthesis does not
       see with its ideal clock. The workload run holds the ready high
       through the power window, so the 12 gates never close and only add
       clock pins.
     - serious
     - Synthesis gates no register of ``u_stream_out`` (commit 1f39861),
       so the ready drives only the head register, the valid flags and the
       pointers, as the port budget of the specification states. 89
       inferred gates remain. They are not behind the ``clock_gate``
       wrapper, and the specification lists them apart from the gates of
       the RTL.
     - Sign-off setup at SS in func mode with the 650 ps input budget of
       ``m_axis_tready``, and the port table that ``make handoff-check``
       reads back. Not yet covered: a netlist check that no gate enable
       reaches a port.
   * - DR36
     - The power goal needs 31.48 - 28.30 = 3.18 mW at TT in the workload
       window. The plan booked 2.5 mW for the read elision and 1.0 mW for
       inferred gating without an activity behind either. Of the 1,145
       bits that synthesis gated, the 169 of ``stream_out`` never close
       (DR35) and the 226 of ``factorize`` sit under the engine gate of the
       RTL, which already stops them while idle. At about 1.1 uW a bit the
       other 750 save at most about 0.8 mW, and only if closed in every
       cycle, while the new gates and the clocked spare flops cost about
       0.17 mW. The best case lands at about 28.3 mW and a realistic one
       at 28.5 to 28.7 mW, over the goal. The leakage saved by the Vt swap
       was not booked.
     - serious
     - The power is measured, not booked. The release is judged by the
       sign-off power goal on the workload run, and ``make power-table``
       divides the sign-off's power by unit and by class, and leakage by
       threshold voltage, so that the items can be compared with release
       1.2. The read elision is the main saving, since the factor SRAMs are
       clocked only for a vector whose group differs from that of the last
       read or that follows a factor write.
       ``stream_out`` is not gated (DR35), the gates of ``factorize``
       remain, and the Vt recovery lowers the leakage. The figure of the
       release run is in the run record "Release 2.0".
     - Sign-off goal ``power_mw`` at most 28.3 (workload run
       ``test=workload,seed=1``). ``make power-table`` on the sign-off run,
       which fails unless its sums match the report's total, clock and
       sequential power and cell count.
   * - DR37
     - Any full build after commit fae4eb9. The 72 spare flops take their
       clock from the clock net, with D, SI and SE on the cluster's TIELO,
       but three checks still took a spare to be a register whose clock a
       TIELO drives. The hand-off chain script counts the 72 among the
       scan flops and stops with ``<n+72> scan flops in the design, <n> in
       the chains``, so ``make handoff`` and ``make signoff`` fail. The
       target check reports 72 scan registers on no chain and fails its
       scan enable line, and the clock check reports no spare clock. The
       specification still said that the spares neither load the clock
       tree nor toggle.
     - serious
     - The spare convention is changed in every script at once. A spare
       register is one named ``spare_*`` whose D, SI and SE a TIELO
       drives: in ``flow/handoff_scan_chains.tcl`` (commit 6f6cb22), in
       ``flow/check_targets.py`` (commits fae4eb9 and e9dbaff), and in
       ``flow/scan_order.tcl``, which stops on a spare found on a chain.
       The stitch leaves spare flops out (commit bb715e1). The clock check
       counts them among the sinks of the tree. The specification states
       that the spare flops are clocked from the tree, with their outputs
       held constant, and stay out of the chains.
     - ``make checks-final``, whose target check judges the spare count,
       mix, ties, clocks and chains. ``make handoff`` with the chain
       script, the chain view that sign-off compares with the committed
       one, and ``make check-scan-shift`` on the final netlist.
   * - DR38
     - After detailed routing a path has +2 ps of hold at FF. The routed
       check compares hold with ``eco_hold_margin`` of 0, finds nothing to
       repair, and the design goes to sign-off below the 5 ps of the
       release (1.2 passed with +5.5 ps). The planned Vt swap after routing
       had no exclusions. The clock buffers, the clock root and the port buffers
       are SLVT, and swapping a leaf driver delays the capture clock of
       its 20 to 30 sinks and moves port skew, insertion and the SRAM
       balance. Hold was to be checked at FF only, while the routed check
       takes the lower of SS and FF.
     - serious
     - ``eco_hold_margin`` is 5 ps, so the routed repair acts wherever hold
       at SS or FF is below the margin (commit 6f6cb22), and later 6 ps,
       after the whole sign-off run at commit 21787e0 read the worst hold
       path at FF 0.6 ps lower than the flow (+4.5 against +5.1 ps) and
       missed its goal of 5 ps. The Vt swap
       leaves out every cell on a clock net, the port buffers and the
       ``dont_touch`` cells, keeps 20 ps of setup at SS and 6 ps of hold
       on each cell's own paths, and times the whole design after every
       200 swaps, taking the batch back if setup at SS or hold at any
       corner fell below the margins (commits 6f6cb22 and bb715e1). The
       swap still follows the routed repair, so its own checks keep the
       margins. It times the functional mode only, and the shift mode is
       timed by sign-off.
     - The log of the Vt stage (``11_vt``: counts and slack at each corner
       before and after the swaps) and of the routed check. Sign-off hold
       at SS and FF in func and shift modes, and its port skew.
       ``make check-layout``: clock skew, insertion and at most 10% SLVT
       cells.
   * - DR39
     - Commit f4632ff folded the patches of 1.2 into ``rtl/`` but kept
       ``rtl/taveta_irc.sv`` at the text of 1.0. The ``cfg_floor`` input of
       ``factorize`` was left unconnected, so a write of ``FLOOR`` had no
       effect and the pivot floor did not follow the register. The
       commit's message reports only the lock check.
     - minor
     - Commit 6fd87c7 connects ``cfg_floor`` from ``packet_decode`` to
       ``factorize`` again, as in the patched text of 1.2.
     - Testbench run ``config`` (segments ``config_2`` and ``config_3``
       write and rely on ``FLOOR``), which passes with the other eleven at
       commit 6fd87c7. ``make equiv-release`` proves the flat netlist
       against the RTL of 1.2, where an unconnected ``cfg_floor`` would
       show as a difference.
   * - DR40
     - A run of group 0 takes the SRAM word at cycle 100, a refresh write of
       group 136 is granted at cycle 101, in which no vector is handed
       over, and the next vector of group 0 at cycle 102 takes the held
       word from read ports that the write has disturbed. The section said
       only that writes are refused in hand-over cycles.
     - serious (document)
     - The design already clears ``held_q`` on every granted write
       (``factor_fetch``, as in release 2.0), so the vector at cycle 102
       reads. The section Release 3.0 now states it (commit 38c7970).
     - The back-end path unit bench at two lanes, which fails when a write
       does not end the hold and counts the held words (781 reads and 26
       held words for 807 vectors), and the bench at two lanes, which
       compares every output with the model.
   * - DR41
     - With nine credits for the 17-cycle credit loop, two lanes have one
       cycle of slack (one lane three). A detector that holds
       ``m_axis_tready`` low for 3 cycles after every fifth beat, or on
       10% of cycles at random, costs dispatch slots that never return:
       0.4652 and 0.4747 vectors a cycle against 0.5, and 0.4349 with 4
       low cycles, below the carrier's own rate at four layers.
     - serious
     - ``OutDepth`` takes two rows more for each lane beyond the first,
       11 at two lanes (5 cycles of slack) and still 5 at one, whose
       synthesized netlist is unchanged byte for byte. A copy at 10 rows,
       the review's first proposal, still lost slots with 4 low cycles
       (0.4653) and on 20% random (0.4974).
     - Unit bench ``back_pause_tb`` (``tests/unit/run_back.sh``, two
       lanes, five ready patterns of 4,400 vectors): it failed four
       patterns at 9 rows and passes all five at 11 (0.5001 vectors a
       cycle). The bench, coverage and mutants at both levels, and the
       whole sign-off run of the derivative.
   * - DR42
     - Nine SRAMs sized from their Liberty area, with 12 um channels
       between every pair, do not fit the stated row, and the stated
       utilizations do not follow from cells and SRAMs alone; the die
       grew by 2.16 um while the row count grew by one.
     - serious (document)
     - The SRAMs are 16.720 x 42.000 um from their LEF and stand in pairs
       back to back, 0.216 um apart, with the pin edges facing five
       channels of 12.00 um. The utilization includes the tap cells, and
       the rows under the core take 8 to 15 rows so that the core's top
       lies on the 2.16 um grid. The section now gives each of these
       (commit 38c7970).
     - The floorplan stage's log and ``make check-targets``: macro
       orientation, channels of 8 to 16 um at every pin edge, 1 um
       keep-outs, starting utilization 51.65% from the DEF. Sign-off
       macros and placement.
   * - DR43
     - Residuals interleaved with vectors and columns (data in a DMRS
       symbol) hold the decoder while the accumulator is busy, so a
       vector behind them would reach 25 to 27 cycles of latency, over
       24, while inside the interface's latency conditions.
     - serious
     - Until release 3.1 no change: each vector of such an interleave
       ended the open run and so left the latency conditions. Release 4.0
       keeps the vector inside them unless it waits on an ordering rule,
       and mends the cause as in DR20: residuals and run ends wait in the
       covariance command queue, so the decoder is never held by the
       accumulator.
     - Unit bench ``back_mixed_tb`` (``tests/unit/run_back.sh mixed``, one,
       two and three lanes), which follows the latency conditions of
       "Taveta-IRC interface" at the ports (figures in the run record
       "Latency conditions and output pauses"). On release 3.1's RTL it
       fails at every lane count, with up to 55 cycles inside the
       conditions in its random mix and 147 behind runs of unused groups.
   * - DR44
     - The section had no IR argument, while its power budget draws about
       50% more current than release 2.0 over 25% more area, and release
       2.0 already read 2.30% against the limit of 3%.
     - serious (document)
     - A subsection IR drop at two lanes gives the grid, which keeps its
       pitches on the larger core, and the sign-off figure (commit
       38c7970). The window with a refresh beside full data traffic was
       not run.
     - Whole sign-off run of the derivative: static drop 2.36% (16.5 mV)
       on its first routed layout, and the figure of the release run in
       the run record "Release 3.0".
   * - DR45
     - The plan of release 3.1 changes ``rtl/`` in place and makes the
       cases again in ``tests/cases``, while the requirements ask an ECO to
       keep the frozen RTL and scripts and to carry its RTL and test
       changes as patches in ``eco/``.
     - serious (document, process)
     - Not changed. The work order of the release asks ``rtl/`` to hold
       the RTL of release 3.1, one RTL for both levels with ``rtl_2l`` made
       by its generator, and the cases to be made again in
       ``tests/cases``, as release 2.0 folded the patches of 1.2 into the
       tree. The frozen design is release 3.0's commit 6196c31. ``make``
       rebuilds its routed layout from that commit's own files, RTL and
       scripts as they are, in a tree of its own
       (``build/release_3.0/src`` and ``build_2l/release_3.0/src``), never
       from a cache or a committed database, as release 1.1 rebuilt 1.0
       from its commit. The ECO is a script on that database (stages
       ``1_apply`` and ``2_route`` of ``flow/eco.mk``), and its gate-level
       patch of each level (``eco/taveta_irc.patch.v`` and
       ``eco/taveta_irc_2l.patch.v``) is kept in ``eco/`` with its
       generator. The sign-off configuration of each level keeps the
       locked limits and the release's goals and adds a ``[frozen]`` table
       (``signoff/LEVEL.frozen.toml``, written by ``flow/eco_frozen.py``).
       Subsection Functional ECO of the specification's section Release
       3.1 is reserved for the layout change and the release run's figures.
     - Release run of 3.1 (``make signoff`` in a clean checkout of commit
       2f5e20e with empty build folders): it rebuilt both starts from
       commit 6196c31, applied the committed patches and gave SIGNOFF PASS
       at both levels, with ``[frozen]`` passing 7 of 7 items at each (run
       record "Release 3.1 as a functional ECO", section Release run).
   * - DR46
     - The reset values of ``SCALE``, ``LOADING`` and FLOOR change, and
       the patch rebuilds only the cones of D pins. With ``rst_n`` taken as
       asynchronous, a new reset value would lie in a flop's set or clear
       pin and be invisible to such a patch.
     - serious (not confirmed)
     - No change. ``rst_n`` is synchronized by ``reset_sync`` and reaches
       the configuration registers as a synchronous reset through their D
       pins. The scan registers (``SDFHx1``) have no set or clear pin, and
       synthesis records these registers as enable flops with a
       synchronous set or reset. The patch generator's simulation finds
       exactly the five reset bits (``cfg_m[1]``, ``cfg_loading[2]``,
       ``[4]`` and ``[6]``, ``cfg_floor[0]``) as changed next-state
       functions, and the patch rebuilds their D cones.
     - The proof of the RTL against release 3.0 unit by unit (``make
       equiv-rtl-3.0``), in which ``packet_decode`` differs at exactly
       those five bits, passes at both levels on the tree of commit
       e0e35b0 with the list of commit d7622cd. Testbench segment
       ``config_3`` (reset values only, no write) passes in sign-off's
       bench on the RTL at both levels at commit e0e35b0. In the release
       run of 3.1 at commit 2f5e20e, sign-off's equiv check proved the
       patched netlist equal to the synthesis of ``rtl/`` (every
       register's next state, clock and reset; 6 of 6 items at one lane,
       6 of 6 at two), and its gatesim check passed every run of the
       bench, ``config`` among them, on the synthesized and the final
       netlist (24 of 24 at one lane, 24 of 24 at two). ``make eco-equiv``
       is run by CI's ECO steps.
   * - DR47
     - The plan keeps the clock tree of release 3.0 byte for byte, while
       the ECO adds the 12 new floor registers as sinks of the tree, adds
       pins to scan enable nets and to tapped start nets and routes them
       again, takes filler cells out and puts them back, and serves patch
       gates from spare cells. The plan did not say how the frozen check
       treats any of these.
     - serious (partly confirmed)
     - The tree's cells, places and net drivers stay those of release
       3.0. The 12 new floor registers are new sinks on the leaf net
       behind ``u_factorize.u_first_gate`` and are excepted by name in
       ``[frozen]``, whose clock tree item counts sinks. Leaf skew and
       insertion are judged by the layout report (skew at most 50 ps,
       insertion at most 300 ps). The scan enable nets and the tapped
       start nets gain pins and are routed again, each listed in
       ``build/eco/layout/1_apply_nets.txt``. ``[frozen]`` keeps ports,
       pins, pin order, outline, placement and clock tree, not the netlist
       or routing. Filler cells are taken out and put back around the
       patch, and sign-off's placement item does not count fill. Spare
       cells are locked and ``dont_touch`` and are not resized.
     - Release run of 3.1 at commit 2f5e20e: sign-off's frozen check
       against the rebuilt start passed 7 of 7 items at each level (no
       change of ports, pins, pin order, outline, placement or clock
       tree), and the layout report gave skew 23.0 ps and insertion
       213.8 ps at one lane, 26.9 ps and 220.2 ps at two.
   * - DR48
     - With only patch cells free to change, trials of the ECO at one lane
       reach about -33 ps of setup at SS on the patch paths into
       ``d_value`` and about -23 ps on start paths of the ``cterm``
       datapath whose nets the patch taps, in the flow's own timing. The
       worst path of release 3.0, the pivot comparator into ``d_value``,
       had +20.2 ps.
     - serious
     - The patch takes each input from a start net that computes the same
       function about as early as the new logic needs it (80 ps of slack
       at synthesis once the start net's lateness is added). Its cone is
       synthesized again alone against the start's arrival and required
       times. A start net with less than 60 ps of slack or more than four
       patch loads is tapped through a buffer beside its driver. After
       repair, the data cells on the paths that still miss 20 ps become
       their SLVT twins of the same footprint, with no change of placement
       or wiring, and each is listed as a cell that the patch replaces
       (``build/eco/layout/2_route_swapped.txt``). The stages are those of
       commits 239759d and 3e536f4.
     - Release run of 3.1 at commit 2f5e20e: setup +23.4 ps at SS in
       func at one lane, +23.3 ps at two, against the goal of +20 ps;
       the comparator report on its layouts (``make comparator-report``)
       gives +21.3 ps into ``d_value`` at one lane and +20.3 ps at two
       in the flow's extraction (run record "Release 3.1 as a functional
       ECO").
   * - DR49
     - A stray ``s_axis_tlast`` after residual 11 of group 62 in the first
       DMRS symbol of slot 0 splits the flagged first run, so the group
       forgets twice in the slot. On the one-lane model at four DMRS
       symbols and the rank-one level of 836, ``R11`` falls to 90,092
       against 524,172 (0.172) and recovers to 0.566 after 10 slots, 0.881
       after 30 and 0.983 after 60. The same split in steady state gives
       0.941, and 0.991 after 30 slots. At one DMRS symbol the split in
       slot 0 gives 0.500.
     - serious
     - Not changed in release 3.1. The estimate stays in the domain
       (smallest eigenvalue of ``A`` 224), so the gain bound holds, but its
       scale is wrong for tens of slots while its factorization is not. A
       fix needs ``cov_accum`` to ignore the flag on a run that continues
       the same group after a fault's run end, an RTL change beyond this
       release, or an interface rule that flags only the first residual of
       each group in a slot's first DMRS symbol. Open.
     - Not yet covered in the testbench. The figures come from the
       review's script on the model, which is not in the repository.
   * - DR50
     - Two one-residual runs, each with ``s_axis_tlast``, then 40 vectors
       back to back at three lanes. The second residual waits in the
       covariance command queue behind the first run end's 16 cycles, and
       with a data slot claimed the input takes a beat only every other
       cycle, so the 40 outputs span 60 cycles against 52. With ten
       one-residual runs ahead and four refreshes waiting, the input is
       closed for 44 cycles, and the interface's rate sentence and "each
       other beat takes an input cycle" did not say so.
     - serious
     - The interface states the rate for vectors back to back while no
       residual waits in the queue, and what a residual among vectors
       costs (up to 4 cycles, 16 behind a run end, about 45 a refresh while
       four wait). Latency is not affected, since such vectors wait for
       their handshake. Decoding the kind at the port, which would let a
       vector claim no residual slot, was not taken: it puts logic behind
       the input's 450 ps budget.
     - Unit bench ``back_rate_tb`` (``tests/unit/run_back.sh rate``):
       vectors with a residual after every 1 to 64 vectors at one, two and
       three lanes (figures in the run record "Release 4.0").
   * - DR51
     - The queue never holds more than one run end beyond its residuals,
       so at most 5 commands were claimed against the 6 that closed the
       input: the command count at the input never bound, and a mutant on
       that sum survived the testbench.
     - document
     - The input counts residual data alone (commit 3e3cb14), and the
       command queue takes 4 places at one lane and 8 at more, above the
       3 and 5 that can occur.
     - Unit bench ``front_decode_tb`` at one and two lanes: the queue never
       holds more than twice its residual places plus one commands (peak 3
       and 4), with the accumulator's run-end hold and full refresh queue
       modelled.
   * - DR52
     - Rules 1, 2 and 4 still hold residuals and run ends in
       ``packet_decode``, so "not held in the stream" was false. At two
       lanes vectors taken at 0, 3, 5 and 6, a residual of another group at
       7 and a vector ``W`` at 9 that ends its run give ``W`` 23 cycles
       against the 22 derived in section Latency at two lanes.
     - minor
     - The interface and the specification's Latency section name the
       holds, and the specification gives 23 cycles at two lanes and 24 at
       one with rule 1's hold. Holding a run end only for a vector of its
       own group in the vector register was not taken in this release.
     - The bound of 24 by the review's cycle model. The case itself is not
       yet in a bench; ``back_mixed_tb`` and ``back_admit_tb`` give at most
       22, 21 and 20 cycles at one, two and three lanes.
   * - DR53
     - ``m_axis_tready`` low for 5,000 cycles at one lane: a vector waits in
       the vector register for a credit, and a run end of group 7 accepted
       behind it waits with it (rule 4). A vector of group 7 accepted after
       ready rises, more than 4,096 cycles after the run end's handshake,
       counts under the latency conditions and leaves after about 85
       cycles. The refresh completes about 5,000 cycles after the symbol's
       last residual.
     - minor
     - The interface states that the refresh bound and the outstanding
       window assume that the detector takes the output. Open; a change of
       rule 4 to hold only a run end of the waiting vector's own group
       would let the other groups' refreshes go on.
     - Not yet covered.
   * - DR54
     - The Reset section did not name the covariance command queue, whose
       run ends would refresh a group after reset, and the Ports paragraph
       left the queue out of the reasons for a low ``s_axis_tready``.
     - document
     - Both sections name the queue. A reset drops its residuals and run
       ends with every other beat inside the block.
     - Testbench run ``reset`` (reset in mid-traffic) and
       ``front_decode_tb``'s reset in traffic at one and two lanes.
   * - DR55
     - The Measured figures and the latency table quoted the RTL of the
       second freeze, measured under the wider latency conditions of
       release 3.1, and section Refresh gave a run end accepted about 20
       cycles after the last residual's handshake (7 to 11 under the
       queue).
     - document
     - Figures measured again on the RTL of release 4.0 are marked so, and
       section Refresh gives the queue's timing.
     - The release run of release 4.0 (run record "Release 4.0").
