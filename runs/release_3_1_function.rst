Release 3.1: function checks
============================

Release 3.1 widens the pivot floor register of ``factorize`` to 17 bits
with no clamp and resets FLOOR to setting 8, ``SCALE`` to 7 and ``LOADING``
to 224 in ``packet_decode`` ("Taveta-IRC specification", section Release
3.1). This record covers the checks of that RTL against release 3.0 (commit
6196c31): the unit testbenches, the equivalence proof unit by unit and the
function checks of the sign-off command at both levels. No layout was
built. Every run used 4 threads (``THREADS=4``) and ran on the tree of
commit e0e35b0 unless a row names another.

Unit testbenches
----------------

The factorization testbench runs a second case set, the floor set: 85
directed cases at settings 8 and 9 (every loaded diagonal alike from the
onset of the old limit, ``2^(F+9)`` LSBs, to the field's limit of
1,572,862, each of columns 2 to 4 alone above the onset, floors with each
of bits 13 to 16 set, and ``NEAR_THE_LIMIT`` of the gain test as a stored
estimate at ``LOADING`` 1, 180 and 224) and 120 random ones. The generator
takes the expected words from the model and stops unless each case puts a
pivot on a floor above 8,191 in Q.4 and gives another word than the 13-bit
floor of release 3.0. The packet decode testbench reads the four reset
values from the model, checks each register in the first cycle after both
of its resets, and writes all four off their reset values ahead of the
reset in traffic.

To see the checks fail, each testbench was run on a copy of the tree with
``rtl/`` taken from commit 6196c31. The factorization runs used the
testbench of commit 0e8ca02, whose case files are byte for byte those of
e0e35b0:

======================================  ================  ======================================
check                                   RTL of e0e35b0    RTL of release 3.0
======================================  ================  ======================================
factorization, first set (3,169 cases)  PASS              FAIL, 161 factor words
factorization, floor set (205 cases)    PASS              FAIL, 204 factor words (every case but
                                                          the one cut by the testbench's reset)
packet decode                           PASS              FAIL, 321 checks: ``SCALE``,
                                                          ``LOADING`` and FLOOR after both
                                                          resets, and the run ends after them
======================================  ================  ======================================

::

   FAIL cycle 3: SCALE is 5 in the first cycle after reset 1, expected 7
   FAIL cycle 32506: FLOOR less 8 is 1 in the first cycle after reset 2, expected 0
   factorize_tb: 205 cases, 47 with stalls, 98 back to back, 1 cut by reset
   factorize_tb: FAIL, 204 errors

``FORGET`` resets to 4 in both releases, so its check and the check ahead
of the reset in traffic were seen to fail on copies of the RTL of commit
0e8ca02 (FLOOR still reset to 9 there) with the testbenches of that commit.
The floor bits were held at 0 one at a time in the same way:

==============================================  ==========================================
change in the copy                              result
==============================================  ==========================================
``FORGET`` resets to 5, FLOOR to setting 10     FAIL at cycle 3 on both registers
registers kept through a reset after traffic    FAIL at cycle 32,506 on all four registers
``SCALE`` writes ignored                        FAIL ahead of the reset in traffic
floor bit 13, 14, 15 or 16 held at 0            FAIL, first set 106, 70, 39 and 1 words,
                                                floor set 169, 96, 41 and 15 words
==============================================  ==========================================

``make test-units THREADS=4`` passed in 264 s.

Proof against release 3.0
-------------------------

``make equiv-rtl-3.0`` proves the synthesized netlist against the RTL of
commit 6196c31, with 3.0's own top at each level. A unit listed as changed
(``tools/release_3_0_proof.txt``) passes only when the checker finds it not
equivalent and every differing point that it names lies on a listed
register. The one-lane summary::

   factorize        differs as listed     1       65  -
   lane             EQUIVALENT            0       17  -
   packet_decode    differs as listed     1        4  -
   ...
   flat             EQUIVALENT            0        4  -

Both levels passed (160 s at one lane, 190 s at two), with the other ten
units and the flat netlist equivalent. ``factorize`` first differs at the
factor word, with the named points on ``floor_value[1]`` and
``floor_value[2]`` (16 of 110 named). ``packet_decode`` differs at 5
points, exactly the reset bits that changed (``cfg_m[1]``,
``cfg_loading[2]``, ``[4]`` and ``[6]``, ``cfg_floor[0]``). ``make
equiv-release``, the proof against release 1.2, lists the same registers
and passed as well.

The list of commit 65de5bf did not yet name ``cfg_floor``, and at commit
e0e35b0 the proof failed with it, naming ``cfg_floor[0]`` as the point
outside the list::

   packet_decode    differs elsewhere     1        4  -

Two bad references were also proved against the synthesized netlist of
commit ba77661. A copy of 3.0's RTL with two changes, a lane that saturates
one LSB early and a ``FORGET`` reset of 5 in ``packet_decode``, failed the
lane job and ended the ``packet_decode`` job as differing elsewhere. The RTL
of 3.1 itself as the reference ended both changed units with no difference
shown.

Function checks
---------------

::

   signoff run signoff/taveta_irc.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/taveta_irc_2l.toml --only lock,design,bench,coverage,mutants

Both gave SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed (188 s and 261 s):

========================  ===================  ===================
figure                    ``taveta_irc``       ``taveta_irc_2l``
========================  ===================  ===================
bench items               15 of 15             15 of 15
lines covered             99.35% (921 of 927)  99.35% (921 of 927)
branches covered          98.47% (451 of 458)  98.69% (452 of 458)
mutants, all              28 of 30             27 of 30
mutants, control          19 of 20             18 of 20
survivors                 0, 2, 105            0, 1, 20, 106, 109
re_per_us                 50                   100.02
largest latency (cycles)  22                   21
refresh (cycles)          82                   82
========================  ===================  ===================

Every survivor is one of those of the specification's section Mutant
survivors, with the same change. No mutant of either draw lies on a line
that release 3.1 changed, so the floor and the reset values are held by
the unit testbenches above and by the cases of the testbench.

Not checked
-----------

The gate-level simulation, the equivalence of a netlist from the layout
and every layout check were not run, nor was ``make test``. The proof of
a changed unit reads only the points that the checker names, at most 16
of the 110 in ``factorize``, so registers beyond those are not judged.
