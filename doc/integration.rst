==============================
Taveta-IRC integration notes
==============================

Taveta-IRC is delivered as a flat hard block on ASAP7, built from one RTL at
two lane counts. The one-lane block ``taveta_irc`` (``LANES`` = 1) dates
from release 2.0, release 3.0 added the two-lane derivative
``taveta_irc_2l`` (``LANES`` = 2), and release 3.1 changes the function of
both. Both run at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and hold
nine ``fakeram_256x64`` SRAMs. Their ports, transfers and reset behaviour
are specified in "Taveta-IRC interface", and their function in "Taveta-IRC
specification". These notes give what the parent needs to place, supply,
time and test the block of release 3.1. The sections from Views to Figures
describe the one-lane block, and section Two-lane derivative gives the
derivative with what differs from it.

Release 3.1 changes the function of both levels alike. The pivot floor of
the factorization is held in 17 bits, so it is 2^-F of every loaded
diagonal, ``FLOOR``, ``SCALE`` and ``LOADING`` reset to 8, 7 and 224, and
the legal ``FLOOR`` setting is 8 alone (section Configuration after reset,
and "Taveta-IRC specification", section Release 3.1). Ports, transfers and
register addresses are unchanged. The change is made at each level as a
functional ECO on the routed layout of release 3.0, which the flow rebuilds
from the files of release 3.0 ("Taveta-IRC specification", section Release
3.1, subsection Functional ECO). The outline, the pins, the abstract and the
pin table of each level are therefore those of release 3.0 byte for byte.
The patch adds 12 floor registers and changes cells and wires inside the
block, so the timing models, both mode SDC files, the scan chain files and
the large views are new (section Changes from release 3.0).

The one-lane block of release 3.0 is that of release 2.0, the block
synthesized, placed and routed again from its RTL. Its function was that of
release 1.2 bit for bit, and its outline, ports, pins and abstract are those
of 1.2. It drew less power, and its timing models, the register from which
the port budgets count, the order of its scan chains and its spare cells
were new ("Taveta-IRC specification", section Release 2.0). Release 1.1 had
added the ``FLOOR`` register (address 0x03) and 720 spare cells to release
1.0 as a functional ECO, and release 1.2 reset ``FLOOR`` to setting 9 and
``LOADING`` to 180, where 1.0 and 1.1 reset them to 12 and 16, as a
metal-only ECO on the routed database of 1.1.

Every figure of release 3.1 in these notes is from its release run, unless
its row names another run. The release run was ``make signoff`` at 8 threads
in a clean checkout of commit 2f5e20e with empty build folders for both
levels (95 min 58 s in all). At each level the run rebuilt the routed layout
of release 3.0, made the ECO and the hand-off, and ran the whole sign-off and
the project's own checks. Sign-off gave SIGNOFF PASS at both levels, with 32
checks passed at each and the antenna and levels checks not applicable. The
own checks passed 5 of 5 at both levels, with the routed utilization listed
as the open item utilization-growth. The
read-back rows come from ``make handoff-check`` on the hand-off folder of
each level, and the comparator path from ``make comparator-report``, both
run in the same checkout on the build folders of the release run. The pin
tables are generated from its final DEF. Figures of release 3.0 are from its
release run, ``make signoff`` in a clean checkout of commit 6196c31, whose
one-lane block had the final DEF and the figures of release 2.0. The figures
are collected in the section Figures.


Views
=====

``make handoff`` writes the views below to ``build/handoff`` from the final
database, with a manifest that names each file, its corner or mode, and the
commit it was built from. ``make handoff-check`` reads every view back in a
fresh timing session and fails on a view that is missing or cannot be read,
and on a timing model whose port slacks are more than 5 ps better than the
routed block's.

==============================  ==========  ===============================================
file                            corner      contents
==============================  ==========  ===============================================
``taveta_irc.gds``                          layout, each SRAM as an empty cell
``taveta_irc.lef``                          abstract with pins, supply pins and obstructions
``taveta_irc.v``                            scan-stitched final netlist
``taveta_irc_ss.lib``           SS, func    timing model
``taveta_irc_ff.lib``           FF, func    timing model
``taveta_irc_ss.spef``          SS          parasitics of the routed block
``taveta_irc_ff.spef``          FF          parasitics of the routed block
``taveta_irc_func.sdc``         func        constraints at 1.0 GHz, ``scan_en`` low
``taveta_irc_shift.sdc``        shift       constraints at 100 MHz, ``scan_en`` timed
``taveta_irc_scan_chains.txt``  shift       chains traced through the final database
``taveta_irc_pins.rst``                     pin table, as under Outline and pins
``placement/``                              bit-slice placement script, the settings and
                                            procedures it sources, and its slot file
``model/``                                  bit-exact reference model and its tests
==============================  ==========  ===============================================

Each timing model is written in a session with only its own corner loaded,
because with both loaded the fast model takes the slow clock-to-output. The
models are written from the functional constraints without
``set_driving_cell``, so that no driver delay of the clock port enters the
arcs. Both SPEF files are extracted with the kit's one set of extraction
rules, so they hold the same parasitics. The mode SDC files keep the drivers
and name the register from which the port budgets count as
``-reference_pin``, so they can be read without the project's constraint
helper.

The text views (the LEF, both timing models, both mode SDC files, the pin
table and the chain file) are also committed in ``views/``, and every
sign-off run builds them again and compares them with the committed copies.
The committed views are those of release 3.1, and in the release run
sign-off found all seven equal to those that the run had built. The LEF and
the pin table are equal byte for byte to those of release 3.0, and so to
those of releases 2.0 and 1.2, because the ECO keeps the outline and every
pin. Both mode SDC files keep every budget, driver, load and exception and
differ from those of release 3.0 only in the register named by
``-reference_pin``, which is now ``u_packet_decode.pending[120]`` in both
modes, where it was ``u_stream_out.head_q[51]`` in releases 2.0 and 3.0 and
``u_factorize.m_entry[4].value_re[17]`` in 1.2. The register named is one
whose arrival lies nearest the mean clock arrival, and on the patched layout
that is another register. The timing models and the chain file are made
again from the patched layout. The GDS, the netlist and the SPEF files are
new as well, are too large to commit and come from ``make handoff``.

``make handoff`` makes the views and the folder again whenever the final
files differ from those of the last hand-off, and takes the reference model
from ``model/``.

The timing models cover the functional mode. The parent times scan shift
with the netlist, the SPEF and the shift SDC. A model's arcs include the
block's clock tree (``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``), so the parent must time the block with a propagated clock. With an
ideal clock, OpenSTA takes the tree off the capture edge, and the port slacks
come out wrong by about one insertion delay.

The read-back compares each model with the routed block's port slacks at the
same corner. On the release 3.1 build the inputs of both models lie within
0.1 ps of the block. The outputs are pessimistic, by 5.3 to 5.6 ps at SS,
most at ``m_axis_tuser``, and by 3.3 to 14.4 ps at FF, most at ``scan_out``.
The netlist read with its SPEF gives the same worst slacks at SS as the
flow, to 0.1 ps, in both modes. The flow times on the router's extraction
and differs from sign-off, so the Figures table gives both.


Outline and pins
================

The die is a rectangle with its signal pins on three edges and its supply
pins on M9 over the core. The stream input enters on the west edge and the
output leaves on the east edge, both on M4, at the height of the lane strip.
Clock, reset, scan enable and the 16 scan pairs are on the south edge on M5,
with ``clk`` at the midpoint. The north edge has no pins, and the SRAMs lie
along it.

The abstract blocks every layer that the block uses, M1 to M9, over the
whole outline except the pin shapes. The parent must route no wire over the
block and reaches its supplies only through the M9 pins.

.. begin pin table

The tables below are generated by ``flow/handoff_pin_table.py`` from the final DEF of the
release run of 3.1 (clean checkout of commit 2f5e20e). The die is 207.360 um x 129.600 um. Positions are pin
centres in um from the die's lower left corner, y on the west and east edges and x on the
south edge.

=====  =======================  =====  =====  ================  =============
edge   pins                     count  layer  position (um)     shape (um)
=====  =======================  =====  =====  ================  =============
west   ``s_axis_tdata[127:0]``  128    M4     15.276 to 31.404  0.084 x 0.024
west   ``s_axis_tlast``         1      M4     23.532            0.084 x 0.024
west   ``s_axis_tready``        1      M4     23.916            0.084 x 0.024
west   ``s_axis_tvalid``        1      M4     23.820            0.084 x 0.024
east   ``m_axis_tdata[127:0]``  128    M4     15.468 to 34.284  0.084 x 0.024
east   ``m_axis_tlast``         1      M4     14.124            0.084 x 0.024
east   ``m_axis_tready``        1      M4     20.268            0.084 x 0.024
east   ``m_axis_tuser[39:0]``   40     M4     13.068 to 30.060  0.084 x 0.024
east   ``m_axis_tvalid``        1      M4     19.788            0.084 x 0.024
south  ``clk``                  1      M5     103.692           0.024 x 0.084
south  ``rst_n``                1      M5     101.676           0.024 x 0.084
south  ``scan_en``              1      M5     105.660           0.024 x 0.084
=====  =======================  =====  =====  ================  =============

Each scan chain has its pair of pins on the south edge, scan_in to the west of scan_out.

=====  ==============  ===============  =====
chain  scan_in x (um)  scan_out x (um)  layer
=====  ==============  ===============  =====
0      8.028           8.988            M5
1      20.700          21.708           M5
2      33.372          34.380           M5
3      46.092          47.052           M5
4      58.764          59.772           M5
5      71.436          72.444           M5
6      84.156          85.164           M5
7      96.828          97.836           M5
8      109.548         110.508          M5
9      122.220         123.228          M5
10     134.892         135.900          M5
11     147.612         148.572          M5
12     160.284         161.292          M5
13     172.956         173.964          M5
14     185.676         186.684          M5
15     198.348         199.356          M5
=====  ==============  ===============  =====

The supply pins are the block's top straps, running north to south over the core.

=======  =====  ======  ==========  ============  ==========  ================
net      layer  straps  width (um)  first x (um)  pitch (um)  y (um)
=======  =====  ======  ==========  ============  ==========  ================
``VDD``  M9     9       1.600       11.360        24.000      2.961 to 127.449
``VSS``  M9     9       1.600       8.160         24.000      2.961 to 127.449
=======  =====  ======  ==========  ============  ==========  ================

.. end pin table


Supply
======

``VDD`` and ``VSS`` are the top straps of the block's core grid, on M9,
running north to south over the core. The grid in ``flow/power_grid.tcl``
gives M8 and M9 straps of 1.6 um with 1.6 um between the two nets, a pitch of
24.0 um for each net and an offset of 6.0 um from the core edge, and the core
starts 2.16 um inside the die. The first strap therefore lies at
2.16 + 6.0 = 8.16 um and the other net's at 8.16 + 1.6 + 1.6 = 11.36 um, as
the generated table shows.

Over the block the parent's M9 straps must lie exactly on these pins, 24.0 um
apart for each net, with ground at the block's x + 8.16 um and power at
x + 11.36 um, so the block is placed on the parent's M9 grid. The parent's M8
straps stop at the block's edge, because the block uses M8 for its own grid.

The block takes 3% of the supply on each rail for its own static IR drop,
measured from its M9 pins. Sign-off states it at the typical corner, 3% of
0.70 V or 21.0 mV ("Taveta-IRC specification", section Power grid). The
parent's drop up to the pins adds to it and must fit in what the chip's
budget leaves. The drop and the workload power are given under Figures as
estimates, because the SRAM model is typical-only and sign-off adds the
specification's 1.2 mW for each SRAM.


Clock
=====

``clk`` is the only clock. Its tree is built inside the block from the
``clk`` pin to every register and SRAM clock pin.

=============================  ==========  ==========
item                           func        shift
=============================  ==========  ==========
period                         1,000 ps    10,000 ps
setup uncertainty              30 ps       30 ps
hold uncertainty               8 ps        8 ps
derate on cells and wires      5%          5%
derate on the SRAMs' delays    10%         10%
=============================  ==========  ==========

Both derates apply early and late, and the SRAMs take the larger one because
their model is typical-only. The mean clock arrival and the skew of the
routed tree are given under Figures. The parent must balance the registers that
exchange data with the block against the block's mean clock arrival, which
the budgets below count from.


Port budgets
============

Every budget counts from the mean clock arrival at the block's registers.
An input budget of 450 ps means that data must be valid at the pin no later
than 450 ps after the clock edge reaches the registers on average, that is
450 ps plus the mean insertion delay after the edge at the ``clk`` pin. An
output budget of 650 ps is the parent's share of the cycle: the block drives
the pin at least 650 ps before the next such arrival. A minimum of 0 ps means
that data must not change before the mean arrival. The mode SDC files hold the budgets against a register whose
arrival is nearest the mean.

====================================  =========  ==========  ==========
ports                                 direction  func (ps)   shift (ps)
====================================  =========  ==========  ==========
``s_axis_tdata``, ``s_axis_tlast``,   in         0 to 450    0 to 450
``s_axis_tvalid``
``s_axis_tready``                     out        0 to 400    0 to 400
``m_axis_tdata``, ``m_axis_tuser``,   out        0 to 650    0 to 650
``m_axis_tlast``, ``m_axis_tvalid``
``m_axis_tready``                     in         0 to 650    0 to 650
``scan_in``                           in         0 to 500    0 to 5,000
``scan_out``                          out        0 to 500    0 to 5,000
``scan_en``                           in         held low    0 to 5,000
====================================  =========  ==========  ==========

``rst_n`` has no budget (see Reset).

Sign-off drives every input with a ``BUFx2_ASAP7_75t_L`` and loads every
output with 4 fF. The scan ports have
a functional budget because the first and last flop of each chain are
functional registers.


Reset
=====

``rst_n`` is active low. It is asserted asynchronously at the two flops of
the reset synchronizer and released through them, so the parent may release
it at any time relative to ``clk``. Inside the block the path from the pin
to the synchronizer is held under 500 ps, and ``rst_n`` has no hold check.
``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
least one clock cycle.

Counting the rising edges of ``clk`` with ``rst_n`` high from 1,
``s_axis_tready`` is high after edge 6, so a beat that waits at the input is
accepted on edge 7. ``s_axis_tready`` and ``m_axis_tvalid`` are low after the
second rising edge after ``rst_n`` falls, and a beat that is transferred on
the first two edges is dropped by the reset ("Taveta-IRC interface", section
Reset).


Configuration after reset
=========================

A reset returns every configuration register to its reset value:

===========  =============  ================  =========
register     releases 1.0   releases 1.2      release
             and 1.1        to 3.0            3.1
===========  =============  ================  =========
``FORGET``   4              4                 4
``SCALE``    5              5                 7
``LOADING``  16             180               224
``FLOOR``    12             9                 8
===========  =============  ================  =========

Release 1.0 has no ``FLOOR`` register and always uses setting 12. With the
values of release 3.1 a block whose firmware writes nothing keeps every
conforming stream of one to four DMRS symbols a slot unsaturated up to an
rms residual level of 836 sample LSBs on every antenna, its estimates in the
domain of the gain bound for up to five runs of a group in a slot, and
``FLOOR`` at its legal setting 8 ("Taveta-IRC specification", section Reset
values). Release 3.1 also holds every pivot floor at 2^-F of its loaded
diagonal, where releases 1.0 to 3.0 held it at no more than 8,191 in Q.4.
Both levels take the same change. No register reads back and the block has
no version register, so firmware cannot tell the releases apart and must
write what it relies on. The outputs that firmware gets from release 3.1 are
these:

==========================================  ================================================
firmware after every reset                  outputs of release 3.1
==========================================  ================================================
writes ``SCALE``, ``LOADING`` and           those of release 3.0 for the same values, except
``FLOOR`` as the first beats after reset    for a factor with a pivot on a floor above
                                            8,191 in Q.4 (``FLOOR`` 8 to 11 and a loaded
                                            diagonal of ``2^(F+9) - 2^(F-4)`` LSBs or more),
                                            where the floor is now 2^-F of the diagonal
writes ``SCALE`` 5, ``LOADING`` 16 and      those of release 1.1 bit for bit, since no
``FLOOR`` 12                                floor of setting 12 exceeds 8,191 in Q.4
writes ``FLOOR`` and ``LOADING`` only, as   ``SCALE`` stays 7, so the estimates of a slot of
a driver of release 3.0 for one DMRS        one DMRS symbol are four times smaller and the
symbol may                                  written ``LOADING`` a four times larger share
                                            of them. The outputs differ from those of
                                            release 3.0
never writes any of the three               every refresh takes the new reset values, so the
                                            outputs of refreshed groups differ from those
                                            of release 3.0
==========================================  ================================================

A driver of release 3.0 that writes its own ``SCALE``, ``LOADING`` and
``FLOOR`` therefore keeps everything it had, and at ``FLOOR`` 8 it gains
the bound on estimates whose diagonals lie near the field's limit. It must
write all three to keep the outputs of 3.0, since all three reset to new
values and firmware cannot tell the releases apart. A driver that writes
``FLOOR`` 9, the legal setting of 3.0, keeps setting 9, which now lies
outside the legal range with a listed estimate above the bound near the
field's limit, so it should write 8. A driver that writes nothing gets
setting 8, ``SCALE`` 7 and ``LOADING`` 224 where 3.0 gave 9, 5 and 180.
At one DMRS symbol its estimates then carry two bits less resolution and a
larger share of loading ("Taveta-IRC specification", section Release
3.1). The ``LOADING`` that the rule asks for depends on ``FORGET`` and on
the number of runs that a group ends in a slot, and "Taveta-IRC
interface", section Loading, lists it.

A configuration beat applies only to the beats after it, and a factor that
already exists is not computed again when a register changes. A run that
ends before the writes is therefore refreshed with the reset values, and its
group keeps that factor until its next refresh. Firmware that needs the
outputs of an earlier release must make the writes the first beats after
every reset, ahead of any residual ("Taveta-IRC interface", section Reset
values).

Scan
====

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``. Each
pair of pins lies under its sixteenth of the core, in chain order from west
to east. The chains shift with ``scan_en`` high at 100 MHz, and ``scan_en``
also opens every clock gate through its test enable, those that synthesis
inferred included. In functional mode ``scan_en`` is held low. In shift mode
it is timed as an input with the scan data's budget, so the shift, the
capture that follows it and the test enables of the clock gates are checked
at 100 MHz. The two synchronizer flops are outside the chains, and ``rst_n``
reaches only them.

The chains are first stitched by location after global placement, and cut
and stitched again by clock leaf as soon as the clock tree is built. Each
chain takes the leaves of its strip in turn, up the western half and down
the eastern half, so that both of its ends lie near its pins, and within a
leaf it steps to the nearest flop not yet taken. Most shift paths therefore
join flops of one leaf and need no hold buffer ("Taveta-IRC specification",
section Test).

``taveta_irc_scan_chains.txt`` gives each chain's ports, length and register
order from ``scan_in``, traced through the final database after every
repair. It also counts the inversions on the way, one for each register
(whose ``QN`` drives the next) and one for each inverter that repair put into
the chain, because they decide the pattern that the tester expects at
``scan_out``.

The chains hold 7,660 registers, 479 in chains 1 to 12 and 478 in chains 0
and 13 to 15. Release 3.1 adds the 12 floor registers
``u_factorize.floor_value[0..2][16:13]`` to the 7,648 of releases 2.0 and
3.0, whose chains held 478 each. Each new register went into a different
chain among the shortest, at the link nearest to it, and every other
register keeps its chain and its order. Positions count from ``scan_in``,
the first register at 0:

=====  ========  ==================================
chain  position  register
=====  ========  ==================================
1      326       ``u_factorize.floor_value[2][13]``
2      274       ``u_factorize.floor_value[0][16]``
3      241       ``u_factorize.floor_value[1][14]``
4      267       ``u_factorize.floor_value[2][15]``
5      425       ``u_factorize.floor_value[0][13]``
6      190       ``u_factorize.floor_value[1][16]``
7      121       ``u_factorize.floor_value[1][13]``
8      233       ``u_factorize.floor_value[2][16]``
9      242       ``u_factorize.floor_value[1][15]``
10     244       ``u_factorize.floor_value[0][14]``
11     123       ``u_factorize.floor_value[2][14]``
12     198       ``u_factorize.floor_value[0][15]``
=====  ========  ==================================

Each new register adds one inversion to its chain. The repair of the ECO put
two more inverters into the scan links of chain 12, which now holds 8, so
the chains hold 250 inverters, against 248 in release 3.0. Every chain holds
an even number of inverters, so the polarity at ``scan_out`` follows the
chain's length. Chains 0 and 13 to 15 give ``scan_in`` true at ``scan_out``
after 478 cycles, and chains 1 to 12 give it inverted after 479. In release
3.0 every chain gave it true after 478 cycles. The scan shift simulation of
the final netlist (own checks) measured these lengths and polarities on all
16 chains. Patterns of release 3.0 do not fit, and every pattern must be
generated again from the netlist and the chain file of release 3.1. The 72
spare flops are in no chain, and the chain file leaves them out.

The five configuration bits whose reset values release 3.1 changes by its
patch (``u_packet_decode.cfg_m[1]``, ``cfg_loading[2]``, ``[4]`` and
``[6]``, ``cfg_floor[0]``) keep the names that synthesis gave them in
release 3.0. The suffix of these names (``$_SDFFE_PP0P_`` or
``$_SDFFE_PP1P_``) therefore gives the reset value of release 3.0, not that
of 3.1, and test patterns must take the reset values of section
Configuration after reset.


Spare cells
===========

The block holds 720 spare cells in 36 clusters of 20 on a grid of 9 columns
by 4 rows over the core, so that a later change can be made in the metal
layers alone. The mix and the grid are those of release 1.1, and the cells
are those that release 2.0 placed, where releases 3.0 and 3.1 keep them. The
layout flow places them before global placement, so placement works around
them and they count in the block's utilization. A cluster holds two scan
flops and the usual small gates (NAND2, NOR2, INV, AO22 as a multiplexer,
AOI22, XOR2, XNOR2, buffers) with a TIEHI and a TIELO ("Taveta-IRC
specification", section Spare cells). Cells are named
``spare_<column>_<row>_<kind><n>``, column 0 at the west and row 0 at the
south.

Every input of a spare is tied to the TIELO of its own cluster, with two
exceptions. The clock pins of the flops are on the clock tree, which
balances them with the registers, so a change that uses a flop finds its
clock already in place. Input B of ``nand0`` is on the cluster's TIEHI, which
keeps the TIEHI in the netlist as a constant high for a later change. Every
output is open. The spare flops load the clock tree and are clocked in
every cycle, but their D, SI and SE are tied low, so their outputs never
change. Unused spares need no test patterns because they drive nothing. A
spare flop put into use must be put into a chain if it is to be tested,
which changes the chain file.

Release 3.1 uses no spare cell at one lane. Its patch takes a spare of the
same kind in place of a new gate only within 5 um of the gate's place, and
none stood near enough ("Taveta-IRC specification", section Release 3.1,
subsection Functional ECO). In the final DEF of the release run every output
of a spare is open, every input other than a flop's clock is on a tie net of
its own cluster, and the 72 spare flops are clocked by buffers of the tree
with D, SI and SE tied low (own checks). Every cell is therefore left:

=======  =======================  ======  ====  ====
kind     cell                     placed  used  left
=======  =======================  ======  ====  ====
flop     ``SDFHx1_ASAP7_75t_L``   72      0     72
xor      ``XOR2x1_ASAP7_75t_L``   36      0     36
xnor     ``XNOR2x1_ASAP7_75t_L``  36      0     36
aoi      ``AOI22x1_ASAP7_75t_L``  36      0     36
ao       ``AO22x1_ASAP7_75t_L``   72      0     72
nand     ``NAND2x1_ASAP7_75t_L``  108     0     108
nor      ``NOR2x1_ASAP7_75t_L``   108     0     108
buf      ``BUFx2_ASAP7_75t_L``    72      0     72
inv      ``INVx1_ASAP7_75t_L``    108     0     108
tiehi    ``TIEHIx1_ASAP7_75t_L``  36      0     36
tielo    ``TIELOx1_ASAP7_75t_L``  36      0     36
total                             720     0     720
=======  =======================  ======  ====  ====


SRAM model
==========

The platform provides ``fakeram_256x64`` as a typical-only Liberty view and
an abstract, but no layout. The SS and FF models of the block contain the
SRAMs' typical delays with the 10% derate of the block's constraints, and
the power and IR-drop figures rest on the typical model. The GDS holds each
of the nine SRAMs as an empty cell named ``fakeram_256x64``. DRC and LVS of
the block treat it as a black box, and the parent must merge a real memory
layout under that name before its own checks.


Rate and latency
================

With one lane the block takes one vector or column every 4 cycles, which is
250 M vectors/s or 50 M resource elements a second at four layers, about
half the 91.7 M RE/s of a full carrier. A vector or column that meets the
latency conditions of "Taveta-IRC interface" leaves at most 24 cycles after
its input handshake. Both figures are limits of the specification, and the
measured values are given under Figures.

A build at two or three lanes carries 100 or 150 M RE/s at four layers with
the same ports, budgets and protocol, and accepts a vector every 2 or
4/3 cycles. Each lane adds about 20,000 cells ("Taveta-IRC specification",
section Lane count), so the outline grows with it. The pin positions, the
number of supply straps, the chain lengths and every view then change. The
two-lane build is delivered as the derivative of section Two-lane
derivative, with its own views, and its latency bound is derived in the
specification. At three lanes the 24-cycle latency bound rests on
simulation alone, and no views exist.


Changes from release 3.0
========================

A chip that integrated release 3.0 of either level keeps its floorplan, its
routing around the block and its supply straps, because the outline, the
signal and supply pins, the abstract and the pin table of release 3.1 are
those of release 3.0 byte for byte. The patch changed cells and wires inside
the block, so every other file must be taken again from the level's hand-off
of release 3.1 (``make handoff``, or ``make handoff LEVEL=taveta_irc_2l``):

===================================================  =============================================
files                                                change in release 3.1
===================================================  =============================================
``taveta_irc.lef``, ``taveta_irc_pins.rst``          none, byte for byte those of release 3.0
``taveta_irc_ss.lib``, ``taveta_irc_ff.lib``         made again from the patched layout
``taveta_irc_func.sdc``, ``taveta_irc_shift.sdc``    the register named by ``-reference_pin``
                                                     alone
``taveta_irc_scan_chains.txt``                       the 12 new floor registers, one in each of 12
                                                     chains
``taveta_irc.v``                                     the patched netlist
``taveta_irc_ss.spef``, ``taveta_irc_ff.spef``       parasitics with the nets routed again
``taveta_irc.gds``                                   the cells and wires of the patch, and the
                                                     start cells swapped to their SLVT twins
===================================================  =============================================

Sign-off's frozen check compared each patched layout with the rebuilt layout
of release 3.0 and found no change of ports, pins, pin order, outline,
placement or clock tree beyond those that the ECO lists (the new floor
registers as sinks of the tree and the start gates that it removes). It
counts the changes to cells and nets as follows:

==================  ==========  ==========
item                one lane    two lanes
==================  ==========  ==========
cells added         805         1,202
cells removed       297         291
cells resized       568         409
cells moved         0           0
nets routed again   1,717       2,241
==================  ==========  ==========

The parent must time the block again with the new models, or with the new
netlist and SPEF, and balance its registers against the mean clock arrival
of release 3.1 (210.0 ps at SS at one lane and 209.9 ps at two lanes, +0.1
ps and +0.2 ps from release 3.0). Every scan pattern must be generated again
from the new netlist and chain file, with the new reset values. Each chain
that took a new register is one register longer, and so its polarity at
``scan_out`` turns: chains 1 to 12 of the one-lane block now give
``scan_in`` inverted after 479 cycles, and chains 3 to 14 of the derivative
give it true after 716 (section Scan and subsection Scan of section Two-lane
derivative).

Firmware must follow the new reset values (section Configuration after
reset). A driver of release 3.0 that writes ``SCALE``, ``LOADING`` and
``FLOOR`` as the first beats after every reset keeps its outputs, except for
a pivot on a floor above 8,191 in Q.4, and should write ``FLOOR`` 8 where it
wrote 9. A driver that writes none of them gets 8, 7 and 224 where release
3.0 gave 9, 5 and 180.


Changes from release 1.2
========================

A parent that integrated release 1.2 takes every file of the hand-off,
because release 2.0 placed and routed the block again and every mask is new.
At the pins nothing changed. The outline, the signal and supply pins, the
abstract and the pin table are those of 1.2 byte for byte, and release 2.0
kept the port budgets, drivers and loads of both mode SDC files and the
configuration after reset. What release 2.0 changed is listed below, with
figures of the whole sign-off run of the working tree at commit 4d66ef6,
which the release run of 2.0 (clean checkout of commit 367a3a3) repeated
with the same final DEF, and of the release run of 1.2 (clean checkout of
commit 6c0de11). The clock tree row gives the latest rising arc of the
models' clock tree path on ``clk`` at an input slew of 20 ps, and the budget
register is the one named by ``-reference_pin`` in both mode SDC files.

========================  ========================================  ========================================
item                      release 2.0                               release 1.2
========================  ========================================  ========================================
workload power, TT        28.15 mW                                  31.48 mW
mean clock arrival        209.9 ps at SS, 160.2 ps at TT, 133.5 ps  183.1 ps at SS, 139.4 ps at TT, 116.2 ps
                          at FF                                     at FF
clock tree in the models  214.5 ps at SS, 136.6 ps at FF            180.6 ps at SS, 117.9 ps at FF
models less routed block  -5.7 to +0.1 ps at SS, -14.4 to +0.1 ps   -13.4 to +2.4 ps at SS, -6.6 to +1.3 ps
                          at FF                                     at FF
budget register           ``u_stream_out.head_q[51]``               ``u_factorize.m_entry[4].value_re[17]``
scan chains               16 of 478, stitched again by clock leaf   seven of 478 and nine of 477, stitched
                          after the tree                            by location
spare cells               720 new cells, none used, flop clocks on  720 of release 1.1, five AO22 used, flop
                          the tree                                  clocks tied low
========================  ========================================  ========================================

The budgets counted from a mean clock arrival 26.8 ps later at SS than in
release 1.2, 20.8 ps at TT and 17.3 ps at FF, so every budget taken from the
edge at the ``clk`` pin moved by that much. Release 3.1 then brings the
changes of section Changes from release 3.0.


Figures
=======

Rows marked sign-off are from the whole sign-off run of the one-lane block
in the release run of 3.1 (commit 2f5e20e), rows marked own checks from the
project's own checks in the same run, rows marked read-back from ``make
handoff-check`` on its hand-off folder, and the comparator row from ``make
comparator-report`` on its final database. The sign-off run gave SIGNOFF
PASS (32 passed; not applicable: antenna, levels). The read-back passed 7 of
7 steps. The own checks passed 5 of 5, and the layout report and the final
target check list the routed utilization, 54.38% of the core against at most
54.22%, as the open item utilization-growth. Rows marked busy window are
from the run record "Power and IR drop in the busiest window", sign-off's
power and IR checks alone over 15,306 to 15,372 ns of the workload run (``-D
power_window=busy``), on the working build at commit e9a8113 for release
3.1, whose final DEF is that of the release run byte for byte, and on the
build of release 3.0 for that release. The column of release 3.0 gives the
figures of its release run (commit 6196c31), sign-off rows and own checks
alike, which equal those of release 2.0. Its read-back rows are those of
``make handoff-check`` on the hand-off of release 2.0 (working tree at
commit 4d66ef6, views stage of commit 0a8af06), whose text views release 3.0
built again byte for byte.

=====================================  ================================  ================================  ===========
figure                                 release 3.1                       release 3.0                       run
=====================================  ================================  ================================  ===========
die                                    207.360 um x 129.600 um           the same                          sign-off
cells after routing, utilization       47,790 cells, 54.38% of the core  47,282 cells, 54.18%              sign-off
synthesized cells, registers           42,482 cells, 7,662 registers     42,654 cells, 7,650 registers     sign-off
mean clock arrival at the registers    210.0 ps at SS, 160.3 ps at TT,   209.9 ps at SS, 160.2 ps at TT,   sign-off
                                       133.5 ps at FF                    133.5 ps at FF
clock skew over the registers          19.8 ps                           19.8 ps                           sign-off
port register skew from the mean, SS   7.8 ps in func, 11.4 ps in shift  7.9 ps in func, 11.3 ps in shift  sign-off
clock slew at the registers, TT        25.4 ps                           25.1 ps                           sign-off
worst setup slack, func                +23.4 ps at SS                    +23.4 ps at SS                    sign-off
worst hold slack, func                 +5.4 ps at FF                     +5.4 ps at FF                     sign-off
worst setup slack, shift               +3.81 ns at SS (``scan_en``)      +3.81 ns at SS (``scan_en``)      sign-off
``rst_n`` recovery slack               +257.5 ps at SS                   +257.3 ps at SS                   sign-off
worst output setup slack, SS           +179.6 ps (``m_axis_tdata[56]``)  +179.8 ps (``m_axis_tdata[56]``)  sign-off
worst output hold slack, FF            +41.6 ps (``m_axis_tdata[39]``)   +41.7 ps (``m_axis_tdata[39]``)   sign-off
worst input setup slack, SS            +49.1 ps (``m_axis_tready``),     +49.2 ps (``m_axis_tready``),     read-back
                                       flow's port report                flow's port report
flow's worst slack, func, SS           setup +20.0 ps, hold +19.6 ps     setup +20.0 ps, hold +19.6 ps     read-back
flow's worst slack, shift, SS          setup +260.5 ps (``rst_n``        setup +261.1 ps (``rst_n``        read-back
                                       recovery), hold +19.6 ps          recovery), hold +19.6 ps
netlist with SPEF, func, FF            setup +158.6 ps, hold +6.2 ps     hold +6.2 ps                      read-back
timing model less routed block, SS     -5.6 to +0.1 ps                   -5.7 to +0.1 ps                   read-back
timing model less routed block, FF     -14.4 to +0.1 ps                  -14.4 to +0.1 ps                  read-back
scan chains                            16 of 478 or 479 flops, 7,660 in  16 of 478 flops, 7,648 in all     read-back
                                       all
comparator path into ``d_value``, SS   +21.3 ps (``product_lo0[42]`` to  --                                comparator
                                       ``d_value[6]``)
cells added, removed, resized, moved   805, 297, 568, 0                  --                                sign-off
nets routed again                      1,717                             --                                sign-off
wire length                            382,673 um                        379,561 um                        sign-off
SLVT share                             4,104 of 47,790 cells, 8.6%       3,444 of 47,282 cells, 7.3%       own checks
layout's clock skew, insertion         23.0 ps, 213.8 ps at most         23.0 ps, 213.8 ps at most         own checks
static IR drop, TT (estimate)          2.30% on VDD (16.1 mV), 2.30% on  2.30% on VDD (16.1 mV), 2.30% on  sign-off
                                       VSS (16.1 mV)                     VSS (16.1 mV)
workload power, TT (estimate)          28.17 mW, 12.25 mW of it in the   28.15 mW, 12.25 mW of it in the   sign-off
                                       SRAMs                             SRAMs
busiest window, TT (estimate)          32.73 mW, 2.32% IR drop           32.59 mW, 2.31% IR drop           busy window
whitening rate                         50.000 RE/us at four layers       the same                          sign-off
latency                                23 cycles at most, 22 in the      the same                          sign-off
                                       workload run, 18 unloaded
=====================================  ================================  ================================  ===========

The clock arrivals lie midway between the early and late arrival with the 5%
derates, at the routed block's extracted wires, and the port budgets count
from the mean arrival. The port register skew is the largest distance from
the mean arrival of a register at a port, over 476 port registers in func
and 7,660 in shift. Sign-off reports no input slack at SS on its own, so
that row is the flow's timing of the routed block, which the read-back sets
beside the SS model. The comparator row is the worst setup path at SS into
``d_value``, the register of the pivot comparator that release 3.1 widens,
on the flow's extraction of the final layout.

Sign-off times both modes at every corner. The worst slacks of the release
run are these, setup and hold at register and macro pins, the output slacks
at the ports and the recovery of ``rst_n`` at the synchronizer:

=====  ======  =========  ========  ============  ===========  ==================
mode   corner  setup      hold      output setup  output hold  ``rst_n`` recovery
=====  ======  =========  ========  ============  ===========  ==================
func   SS      +23.4 ps   +19.1 ps  +179.6 ps     +81.8 ps     +257.5 ps
func   TT      +124.9 ps  +10.1 ps  +220.6 ps     +55.3 ps     +316.1 ps
func   FF      +165.4 ps  +5.4 ps   +243.5 ps     +41.6 ps     +347.6 ps
shift  SS      +3.81 ns   +19.1 ps  +4.69 ns      +81.8 ps     +257.5 ps
shift  TT      +4.14 ns   +10.1 ps  +4.77 ns      +55.3 ps     +316.1 ps
shift  FF      +4.30 ns   +5.4 ps   +4.82 ns      +41.6 ps     +347.6 ps
=====  ======  =========  ========  ============  ===========  ==================

The worst setup path at SS runs inside the lane's multiplier
(``gen_lane[0].u_lane.op_a_q[9][6]`` to ``prod_q[9][21]``), and at TT and FF
from ``m_axis_tready`` into ``u_stream_out``. The worst hold path at FF is a
scan link in ``u_stream_out``, from ``gen_row[2].row_q[111]`` to the SI pin
of ``head_q[127]``, and at SS and TT it is another scan link of that unit.
The worst setup path of shift mode runs from ``scan_en`` to the test enable
of the clock gate of factor SRAM 3. These are the paths of release 3.0. Into
``d_value``, whose logic the patch rebuilt, the worst setup path at SS on
the flow's extraction runs from ``u_factorize.product_lo0[42]`` to
``d_value[6]`` with +21.3 ps (comparator row).


Two-lane derivative
===================

``taveta_irc_2l`` is the RTL of the one-lane block at ``LANES`` = 2. Release
3.0 added it ("Taveta-IRC specification", section Release 3.0), and release
3.1 changes it by the same functional ECO as the one-lane block, on its own
routed layout of release 3.0. Its top module is named ``taveta_irc`` and has
the ports, clock, modes, port budgets, protocol, reset and configuration
registers of the one-lane block, so sections Port budgets, Reset,
Configuration after reset and Changes from release 3.0 hold for it
unchanged. Its outline, pins, layout, timing models, scan chains and spare
cells are its own, and it whitens twice as many resource elements a second.

Both abstracts name the cell ``taveta_irc``, with the same module name and
ports, so a chip instantiates one of them, not both. A chip with the
one-lane block takes its views from ``views/`` and the hand-off folder
``build/handoff`` (``make handoff``). A chip with the derivative takes them
from ``views_2l/`` and ``build_2l/handoff`` (``make handoff
LEVEL=taveta_irc_2l``). The files of both folders carry the same names and
name the same cell, so a file of one level mixed into the other's set is
not caught by its name. The manifest of each folder gives the commit it was
built from, and the LEF tells the two apart by its size.

The figures of release 3.1 in this section come from the derivative's level
of the release run named at the top of these notes, and each names one of
these runs:

* sign-off: the whole sign-off run of the derivative in the release run at
  commit 2f5e20e (``signoff run signoff/taveta_irc_2l.toml``). It gave
  SIGNOFF PASS (32 passed; not applicable: antenna, levels).

* read-back: ``make handoff-check LEVEL=taveta_irc_2l`` on the hand-off
  folder of that run. The read-back passed 7 of 7 steps. Its text views are
  those committed in ``views_2l/``, and the sign-off run found them equal to
  the folder's.

* own checks: ``make checks-final LEVEL=taveta_irc_2l`` in the release run
  (scan shift simulation, four-state reset simulation, layout report, slice
  check and the floorplan and scan targets) on the final netlist and DEF. 5
  of 5 passed. The layout report and the final target check list the routed
  utilization, 54.35% of the core against at most 54.10%, as the open item
  utilization-growth. The first release run of 3.1, at commit 57ea1a6,
  failed two of them: the share of SLVT cells was 7,212 of 68,626 or 10.5%
  against at most 10.0%, which the ECO's recovery of cells to LVT brought to
  9.5%, and the spare ties check still expected the spares that the patch
  uses on tie nets (subsection Spare cells).

* comparator: ``make comparator-report LEVEL=taveta_irc_2l`` on the final
  database of that run.

Figures of release 3.0 come from its release run (commit 6196c31), the
sign-off rows and the own checks alike, and the read-back rows from the
derivative's build at commit 8c248dc, whose final DEF that release run made
again byte for byte.

Outline and pins
----------------

The die is 231.552 um x 144.720 um (33,510.2 um2), 25% larger than the
one-lane die, with a core of 227.232 um x 138.510 um. The pins follow the
same plan as at one lane. The streams enter on the west edge and leave on
the east edge on M4, at the height of the two lane strips in the south
band. Clock, reset, scan enable and the 16 scan pairs are on the south edge
on M5, with ``clk`` at the midpoint. The north edge has no pins, and the
SRAMs lie along it. The abstract blocks M1 to M9 over the whole outline
except the pin shapes, so the parent routes no wire over the block.

The table below is the signal part of ``views_2l/taveta_irc_pins.rst``,
which ``flow/handoff_pin_table.py`` generated from the final DEF of release
3.0 (build at commit 8c248dc). The release run of 3.1 generated it again
byte for byte. Positions are pin centres in um from the die's lower left
corner, y on the west and east edges and x on the south edge.

=====  =======================  =====  =====  ================  =============
edge   pins                     count  layer  position (um)     shape (um)
=====  =======================  =====  =====  ================  =============
west   ``s_axis_tdata[127:0]``  128    M4     31.884 to 44.076  0.084 x 0.024
west   ``s_axis_tlast``         1      M4     31.788            0.084 x 0.024
west   ``s_axis_tready``        1      M4     31.692            0.084 x 0.024
west   ``s_axis_tvalid``        1      M4     31.596            0.084 x 0.024
east   ``m_axis_tdata[127:0]``  128    M4     23.436 to 46.476  0.084 x 0.024
east   ``m_axis_tlast``         1      M4     37.452            0.084 x 0.024
east   ``m_axis_tready``        1      M4     30.348            0.084 x 0.024
east   ``m_axis_tuser[39:0]``   40     M4     22.764 to 46.956  0.084 x 0.024
east   ``m_axis_tvalid``        1      M4     22.476            0.084 x 0.024
south  ``clk``                  1      M5     115.788           0.024 x 0.084
south  ``rst_n``                1      M5     113.772           0.024 x 0.084
south  ``scan_en``              1      M5     117.756           0.024 x 0.084
=====  =======================  =====  =====  ================  =============

Each scan pair lies under its sixteenth of the core, in chain order from
west to east, with ``scan_in`` about 1 um to the west of ``scan_out``. The
pair of chain 0 is at x = 8.748 and 9.756 um and that of chain 15 at 221.772
and 222.780 um, about 14.2 um apart. The pin table in ``views_2l/`` gives
every position, and the pin shapes of the LEF lie at the same positions. The
read-back found 131 signal pins on the west edge, 171 on the east edge and
35 on the south edge in the LEF, 337 in all, each matching a port of the
netlist.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the M9 straps of the core grid, as at one lane, and
the grid keeps its widths, pitches and offsets. The LEF gives 10 straps of
each net, one more than at one lane:

=======  =====  ======  ==========  ====================  ==========  ================
net      layer  straps  width (um)  first centre x (um)   pitch (um)  y (um)
=======  =====  ======  ==========  ====================  ==========  ================
``VDD``  M9     10      1.600       11.360                24.000      4.041 to 142.569
``VSS``  M9     10      1.600       8.160                 24.000      4.041 to 142.569
=======  =====  ======  ==========  ====================  ==========  ================

The parent's M9 straps must lie on these pins, with ground at the block's
x + 8.16 um and power at x + 11.36 um every 24.0 um, so one parent grid
serves either level. The straps start 4.041 um above the die's south edge,
where the one-lane block's start at 2.961 um, because the core of the
derivative begins 15 rows above the die edge.

The derivative takes the same share of the supply as the one-lane block, 3%
on each rail measured from its M9 pins, or 21.0 mV at the typical corner,
and the parent's drop up to the pins adds to it. Sign-off reads a static
drop of 2.36% on ``VDD`` (16.5 mV) and 2.37% on ``VSS`` (16.6 mV), both at
``clkbuf_leaf_17_gen_lane_0__u_lane__02768_`` near x = 116 um, y = 22 um.
The figure is an estimate for the reasons given under Supply, and leaves
0.63 points of the share, against 0.70 at one lane.

Clock
-----

``clk`` is the only clock, and the tree is built inside the block, as at one
lane, with the periods, uncertainties and derates of section Clock. The
budgets count from the mean clock arrival at the registers. Both mode SDC
files name ``u_factorize.first_re[0][1]$_DFF_P_/CLK`` as ``-reference_pin``,
where release 3.0 named ``u_stream_out.gen_row[1].row_q[145]$_DFF_P_/CLK``.
In the sign-off run its arrival lies within 1.6 ps of the mean at every
corner:

======  =============================  =========================================  ========================
corner  mean clock arrival (sign-off)  arrival of the budget register (sign-off)  port register skew, func
======  =============================  =========================================  ========================
SS      209.9 ps                       211.1 ps                                   7.9 ps
TT      161.5 ps                       163.0 ps                                   6.2 ps
FF      136.1 ps                       137.7 ps                                   5.4 ps
======  =============================  =========================================  ========================

The skew over the 11,547 register clock pins is 24.7 ps, the clock slew at
the registers 28.5 ps at TT, and the port register skew in shift mode 12.5
ps at SS over the 11,455 scan registers, all from the sign-off run. The
timing models carry the tree as at one lane. At an input slew of 20 ps their
latest rising arc (``max_clock_tree_path``) is 220.6 ps at SS and 143.0 ps
at FF, and their earliest (``min_clock_tree_path``) 183.3 ps and 121.5 ps.

The read-back moves each budget by the arrival of the register that the
views stage found nearest the mean at that corner, in a session without the
input drivers: at SS ``u_cov_store.g_bank[1].u_sram.u_macro/clk`` (185.1 to
213.9 ps, mean arrival 197.1 ps) and at FF ``u_factorize.first_im[2][12]``
(120.8 to 139.6 ps, mean arrival 128.9 ps). The views stage times without
the drivers, and its mean arrivals lie 12.8 ps at SS and 7.2 ps at FF under
those of the sign-off run.

Port budgets
------------

The budgets, drivers, loads and exceptions are those of section Port
budgets. Both mode SDC files in ``views_2l/`` equal those in ``views/``
line for line except for the register named by ``-reference_pin``. The
worst port slacks of the derivative are these:

==============================  ===================================  =========
figure                          value                                run
==============================  ===================================  =========
worst output setup slack, SS    +118.1 ps (``m_axis_tlast``)         sign-off
worst output hold slack, FF     +37.7 ps (``m_axis_tdata[37]``)      sign-off
``m_axis_tready`` setup, SS     +45.1 ps without the driver, flow's  read-back
                                port report
==============================  ===================================  =========

Compared with the routed block at the same corner, the SS model lies within
0.1 ps of it at every input, and its outputs are pessimistic by 5.9 to 10.9
ps, most at ``m_axis_tuser``. The FF model lies within 0.1 ps at the inputs
and is 3.9 to 7.2 ps pessimistic at the outputs, most at ``m_axis_tuser``
(read-back).

Scan
----

The derivative has 16 scan chains, as at one lane, with the same pins, the
same shift mode and the same stitching by clock leaf after the tree. The
chains hold 11,455 registers, 716 in chains 0 to 14 and 715 in chain 15, so
a chain loads in 716 cycles, 7.16 us at 100 MHz. Release 3.1 adds the 12
floor registers to the 11,443 of release 3.0, whose chains held 716 in
chains 0 to 2 and 715 in chains 3 to 15. Each went into one of the 12
shorter chains, at the link nearest to it, and every other register keeps
its chain and its order:

=====  ========  ==================================
chain  position  register
=====  ========  ==================================
3      403       ``u_factorize.floor_value[0][14]``
4      367       ``u_factorize.floor_value[2][16]``
5      266       ``u_factorize.floor_value[1][13]``
6      296       ``u_factorize.floor_value[0][15]``
7      363       ``u_factorize.floor_value[2][13]``
8      254       ``u_factorize.floor_value[1][15]``
9      287       ``u_factorize.floor_value[1][16]``
10     261       ``u_factorize.floor_value[0][16]``
11     343       ``u_factorize.floor_value[2][15]``
12     373       ``u_factorize.floor_value[2][14]``
13     298       ``u_factorize.floor_value[1][14]``
14     559       ``u_factorize.floor_value[0][13]``
=====  ========  ==================================

The synchronizer flops and the 90 spare flops are in no chain. The chain
file ``views_2l/taveta_irc_scan_chains.txt`` gives each chain's ports,
length, register order and inversions, traced through the final database.

Repair put inverters on 14 of the chains, 672 in all, from none in chains 1
and 15 to 356 in chain 6, among them a ``CKINVDCx20``, and the patch added
none. Each chain has an even number of them, so the polarity at ``scan_out``
follows the chain's length. Chains 0 to 14 give ``scan_in`` true at
``scan_out`` after 716 cycles, and chain 15 gives it inverted after 715. In
release 3.0 chains 0 to 2 gave it true after 716 cycles and chains 3 to 15
inverted after 715. The scan shift simulation of the final netlist (own
checks) measured these lengths and polarities on all 16 chains. Patterns of
release 3.0 and of the one-lane block do not fit, and the derivative's
patterns must be generated from its own netlist and chain file of release
3.1. The five configuration bits that the patch changes keep the names of
release 3.0, as at one lane (section Scan).

Spare cells
-----------

The derivative holds 900 spare cells in 45 clusters of 20, on a grid of 9
columns by 5 rows, against 720 in 36 clusters at one lane. Each cluster
holds the mix of section Spare cells, with the same naming, ties and
clocking, so 90 of the spares are flops on the clock tree. Every point of
the rows lies within 18.86 um of a cluster centre (own checks).

Release 3.1 uses four spare gates of cluster 3_2 in place of new patch
gates, each within 5 um of the gate's place, and leaves 896:

====================  =======================  ===============================
spare                 cell                     serves
====================  =======================  ===============================
``spare_3_2_inv0``    ``INVx1_ASAP7_75t_L``    ``u_factorize.eco_gate_cone_115``
``spare_3_2_inv1``    ``INVx1_ASAP7_75t_L``    ``u_factorize.eco_gate_cone_113``
``spare_3_2_inv2``    ``INVx1_ASAP7_75t_L``    ``u_factorize.eco_gate_cone_117``
``spare_3_2_nand1``   ``NAND2x1_ASAP7_75t_L``  ``u_factorize.eco_gate_cone_141``
====================  =======================  ===============================

The four keep their names and places, and their pins now lie on nets of the
patch, so cluster 3_2 has no spare inverter and two spare NAND2 gates left.
The own check of the spare ties failed in the first release run, at commit
57ea1a6, on the five inputs of these four cells, which nets of the patch
drive (``spare_3_2_inv0/A`` on ``u_factorize.eco_tap_net_20`` among them),
because the check still expected every spare input on a tie net. Commit
d2c463e leaves the spares that the ECO lists out of that check, and it
passed in the release run. Every other input of a spare is on its cluster's ties, and
the 90 spare flops are clocked by buffers of the tree with D, SI and SE tied
low (own checks).


Rate, latency and output buffer
-------------------------------

The two lanes take one vector or column every 2 cycles, 500 M vectors/s or
100 M resource elements a second at four layers, which covers the
91.7 M RE/s of a full carrier. The workload run of the bench at two lanes
measured 100.02 RE/us (``bench_re_per_us`` in the sign-off run).

A vector or column that meets the latency conditions of "Taveta-IRC
interface" leaves at most 22 cycles after its input handshake, by the
derivation of the specification (section Latency at two lanes), against the
limit of 24. In the sign-off run the largest latency over the bench's runs
was 22 cycles, the workload run's 21 and the unloaded latency 18. The last
group's factor was refreshed 82 cycles after the last residual.

The output buffer holds 11 beats (the head register and 10 rows), where
the one-lane block holds 5. The detector may hold ``m_axis_tready`` low for
up to 4 cycles at a time without the block losing rate, as long as it
accepts at least half the cycles ("Taveta-IRC specification", section
Output buffer at two lanes). Longer pauses, and random pauses that string
together, can cost dispatch slots for good. While the ready is low no
result is lost and no lane stalls.

Power
-----

Sign-off reads a workload power of 41.94 mW at TT over the data symbols of
the workload run (5,485 ns), against the specification's budget of 44.6 mW
(section Release 3.0, Power budget), with 2.66 mW to spare. Of it 12.53 mW
is in the SRAMs, 10.8 mW of that the 1.2 mW for each SRAM that sign-off
adds, and 1.36 mW is leakage. The figure is an estimate, because the SRAM
model is typical-only. At 100.02 RE/us it is 0.419 nJ per resource element,
against 0.563 nJ at one lane.

Differences from the one-lane block
-----------------------------------

Both columns are from the release run of 3.1.

========================  ========================================  ========================================
item                      ``taveta_irc_2l``                         ``taveta_irc``
========================  ========================================  ========================================
lanes, rate               2, 100.02 RE/us                           1, 50.000 RE/us
latency bound, bench      22 cycles, 22 at most in the bench        23 cycles, 23 at most in the bench
output buffer             11 beats, ready low for up to 4 cycles    5 beats
die                       231.552 um x 144.720 um                   207.360 um x 129.600 um
signal pins               west 31.596 to 44.076 um, east 22.476 to  west 15.276 to 31.404 um, east 13.068 to
                          46.956 um, ``clk`` at x = 115.788 um      34.284 um, ``clk`` at x = 103.692 um
supply pins               10 straps of each net on M9               9 straps of each net on M9
cells after routing       68,626, 54.35% of the core                47,790, 54.38% of the core
mean clock arrival        209.9 ps at SS, 161.5 ps at TT, 136.1 ps  210.0 ps at SS, 160.3 ps at TT, 133.5 ps
                          at FF                                     at FF
clock tree in the models  220.6 ps at SS, 143.0 ps at FF            214.5 ps at SS, 136.6 ps at FF
budget register           ``u_factorize.first_re[0][1]``            ``u_packet_decode.pending[120]``
models less routed block  -10.9 to 0.0 ps at SS, -7.2 to +0.1 ps    -5.6 to +0.1 ps at SS, -14.4 to +0.1 ps
                          at FF                                     at FF
scan chains               16 of 715 or 716, 11,455 registers        16 of 478 or 479, 7,660 registers
spare cells               900 in 45 clusters, 9 by 5, four used     720 in 36 clusters, 9 by 4, none used
workload power, TT        41.94 mW                                  28.17 mW
static IR drop, TT        2.37% (16.6 mV)                           2.30% (16.1 mV)
========================  ========================================  ========================================

Figures
-------

Rows marked sign-off, read-back, own checks and comparator are from the runs
named at the top of this section, the row marked busy window from the run
record named under Figures at one lane, and the column of release 3.0 from
the runs of release 3.0 named at the top of this section.

=====================================  ================================  ================================  ===========
figure                                 release 3.1                       release 3.0                       run
=====================================  ================================  ================================  ===========
die                                    231.552 um x 144.720 um           the same                          sign-off
cells after routing, utilization       68,626 cells, 54.35% of the core  67,715 cells, 54.05%              sign-off
synthesized cells, registers           61,521 cells, 11,457 registers    61,724 cells, 11,445 registers    sign-off
mean clock arrival at the registers    209.9 ps at SS, 161.5 ps at TT,   209.7 ps at SS, 161.4 ps at TT,   sign-off
                                       136.1 ps at FF                    136.0 ps at FF
clock skew over the registers          24.7 ps                           24.7 ps                           sign-off
port register skew from the mean, SS   7.9 ps in func, 12.5 ps in shift  8.0 ps in func, 12.4 ps in shift  sign-off
clock slew at the registers, TT        28.5 ps                           25.7 ps                           sign-off
worst setup slack, func                +23.3 ps at SS                    +23.3 ps at SS                    sign-off
worst hold slack, func                 +5.5 ps at FF                     +5.5 ps at FF                     sign-off
worst setup slack, shift               +3.83 ns at SS (``scan_en``)      +3.83 ns at SS (``scan_en``)      sign-off
``rst_n`` recovery slack               +259.0 ps at SS                   +259.3 ps at SS                   sign-off
worst output setup slack, SS           +118.1 ps (``m_axis_tlast``)      +117.8 ps (``m_axis_tlast``)      sign-off
worst output hold slack, FF            +37.7 ps (``m_axis_tdata[37]``)   +38.2 ps (``m_axis_tdata[37]``)   sign-off
worst input setup slack, SS            +45.1 ps (``m_axis_tready``),     +45.2 ps (``m_axis_tready``),     read-back
                                       flow's port report                flow's port report
flow's worst slack, func, SS           setup +20.0 ps, hold +19.9 ps     setup +20.0 ps, hold +19.9 ps     read-back
flow's worst slack, shift, SS          setup +260.8 ps (``rst_n``        setup +260.4 ps (``rst_n``        read-back
                                       recovery), hold +19.9 ps          recovery), hold +19.9 ps
netlist with SPEF, func, FF            setup +165.4 ps, hold +6.2 ps     setup +163.2 ps, hold +6.2 ps     read-back
timing model less routed block, SS     -10.9 to 0.0 ps                   -10.9 to 0.0 ps                   read-back
timing model less routed block, FF     -7.2 to +0.1 ps                   -7.2 to +0.1 ps                   read-back
scan chains                            16 of 715 or 716 flops, 11,455    16 of 715 or 716 flops, 11,443    read-back
                                       in all                            in all
comparator path into ``d_value``, SS   +20.3 ps (``cterm_target[7]`` to  --                                comparator
                                       ``d_value[5]``)
cells added, removed, resized, moved   1,202, 291, 409, 0                --                                sign-off
nets routed again                      2,241                             --                                sign-off
wire length                            578,504 um                        574,205 um                        sign-off
SLVT share                             6,512 of 68,626 cells, 9.5%       5,932 of 67,715 cells, 8.8%       own checks
layout's clock skew, insertion         26.9 ps, 220.2 ps at most         27.0 ps, 220.2 ps at most         own checks
static IR drop, TT (estimate)          2.36% on VDD (16.5 mV), 2.37% on  2.36% on VDD (16.5 mV), 2.37% on  sign-off
                                       VSS (16.6 mV)                     VSS (16.6 mV)
workload power, TT (estimate)          41.94 mW, 12.53 mW of it in the   41.93 mW, 12.53 mW of it in the   sign-off
                                       SRAMs                             SRAMs
busiest window, TT (estimate)          46.31 mW, 2.30% IR drop           46.14 mW, 2.32% IR drop           busy window
whitening rate                         100.02 RE/us at four layers       the same                          sign-off
latency                                22 cycles at most, 21 in the      the same                          sign-off
                                       workload run, 18 unloaded
=====================================  ================================  ================================  ===========

The layout's skew and insertion are the layout report's, on its own
extraction, and differ from sign-off's figures. Sign-off times both modes
at every corner:

=====  ======  =========  ========  ============  ===========  ==================
mode   corner  setup      hold      output setup  output hold  ``rst_n`` recovery
=====  ======  =========  ========  ============  ===========  ==================
func   SS      +23.3 ps   +19.3 ps  +118.1 ps     +74.8 ps     +259.0 ps
func   TT      +120.4 ps  +11.3 ps  +176.4 ps     +51.3 ps     +314.2 ps
func   FF      +166.7 ps  +5.5 ps   +206.4 ps     +37.7 ps     +345.4 ps
shift  SS      +3.83 ns   +19.3 ps  +4.68 ns      +74.8 ps     +259.0 ps
shift  TT      +4.15 ns   +11.3 ps  +4.76 ns      +51.3 ps     +314.2 ps
shift  FF      +4.31 ns   +5.5 ps   +4.81 ns      +37.7 ps     +345.4 ps
=====  ======  =========  ========  ============  ===========  ==================

The worst setup path at SS runs inside a multiplier of lane 0
(``gen_lane[0].u_lane.op_a_q[14][1]`` to ``prod_q[14][20]``), and at TT and
FF from ``m_axis_tready`` to ``u_stream_out.wr_q[2]``. The worst hold path
at FF is a scan link in ``u_stream_out``, from ``gen_row[9].row_q[158]`` to
the SI pin of ``gen_row[7].row_q[158]``, and at SS a scan link in
``u_cov_accum``. The worst setup path of shift mode runs from ``scan_en`` to
the test enable of a clock gate of ``u_packet_decode``. These are the paths
of release 3.0. Into ``d_value`` the worst setup path at SS on the flow's
extraction runs from ``u_factorize.cterm_target[7]`` to ``d_value[5]`` with
+20.3 ps (comparator row).