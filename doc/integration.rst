==============================
Taveta-IRC integration notes
==============================

Taveta-IRC is delivered as a flat hard block on ASAP7, built from one RTL at
two lane counts. The one-lane block ``taveta_irc`` (``LANES`` = 1) dates
from release 2.0, release 3.0 added the two-lane derivative
``taveta_irc_2l`` (``LANES`` = 2), release 3.1 changed the function of both,
and release 4.0 changes how both take their input. Both run at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C) and hold nine ``fakeram_256x64`` SRAMs.
Their ports, transfers and reset behaviour are specified in "Taveta-IRC
interface", and their function in "Taveta-IRC specification". These notes
give what the parent needs to place, supply, time and test the block of
release 4.0. The sections from Views to Figures describe the one-lane block,
and section Two-lane derivative gives the derivative with what differs from
it.

In release 4.0 residuals and run ends no longer wait for the covariance
accumulator in the input stream, which is in order. Until release 3.1 a
vector or column waited behind them also when they belonged to other
groups, so the latency conditions of release 3.1 left out nearly every
vector of a data symbol that followed a DMRS symbol. ``packet_decode`` now
holds residuals and run ends in a covariance command queue, with the data of
one residual at one lane and of two at two and three lanes, and
``stream_in`` admits a beat only while the queue has room for it. A vector
or column that waits on no ordering rule therefore leaves within 24 cycles
also behind residuals and run ends (section Rate and latency, and
"Taveta-IRC specification", section Release 4.0). Ports, transfers,
register addresses, ordering rules, outputs and the order of outputs are
those of release 3.1, and so is the function that release 3.1 introduced
(section Configuration after reset). The cycles in which ``s_axis_tready``
is high and in which the outputs leave change.

Both levels are placed and routed again by the flow from the RTL, where
release 3.1 was a functional ECO on the routed layout of release 3.0. The
outline, the pins, the abstract and the pin table of each level are still
those of release 3.0 byte for byte, because the floorplan places every pin
as the released abstract has it. The timing models, both mode SDC files,
the scan chain files and the large views are new, and the spare cells and
scan chains are as the flow placed and stitched them (section Changes from
release 3.1).

Release 3.1 held the pivot floor of the factorization in 17 bits, so that
it is 2^-F of every loaded diagonal, reset ``FLOOR``, ``SCALE`` and
``LOADING`` to 8, 7 and 224, and made 8 the only legal ``FLOOR`` setting
("Taveta-IRC specification", section Release 3.1). It was made at each level
as a functional ECO on the routed layout of release 3.0. The one-lane block
of release 3.0 is that of release 2.0, the block synthesized, placed and
routed again from its RTL. Its function was that of release 1.2 bit for
bit, and its outline, ports, pins and abstract are those of 1.2. It drew
less power, and its timing models, the register from which the port budgets
count, the order of its scan chains and its spare cells were new
("Taveta-IRC specification", section Release 2.0). Release 1.1 had added the
``FLOOR`` register (address 0x03) and 720 spare cells to release 1.0 as a
functional ECO, and release 1.2 reset ``FLOOR`` to setting 9 and
``LOADING`` to 180, where 1.0 and 1.1 reset them to 12 and 16, as a
metal-only ECO on the routed database of 1.1.

Every figure of release 4.0 in these notes is from its release run, unless
its row names another run. The release run was ``make signoff`` at 8
threads in a clean checkout of commit cb3ab4c with empty build folders for
both levels (77 min 21 s in all). At each level it synthesized, placed and
routed ``rtl/``, made the hand-off and ran the whole sign-off and the
project's own checks (``make checks-final``). Its final DEFs are byte for
byte those of the working build of commit 3e3cb14's RTL, from which the
committed views were made and on whose hand-off folders the read-back
(``make handoff-check``) ran. Sign-off gave SIGNOFF PASS at both levels,
with 31 checks passed at each, among them ``record``, and the frozen,
antenna and levels checks not applicable. The own checks
passed 5 of 5 at both levels, with the derivative's routed utilization
listed as an open item (section Two-lane derivative). The read-back passed
7 of 7 steps at both levels. The one-lane pin table is generated from the
final DEF of that build. The same ``make signoff`` in a clean checkout of
commit 33a8263, with the testbench of commit c4e198b, gave SIGNOFF PASS at
both levels with 31 checks each and own checks 5 of 5 (78 min 1 s), with
the same final DEFs and the same recorded figures; the latency figures by
bench run are from it. Figures of release 3.1 are from its release run,
``make signoff`` in a clean checkout of commit 2f5e20e. The figures are
collected in the section Figures.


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
The committed views are those of release 4.0, and the sign-off run found
all seven equal to those that it had built. The LEF and
the pin table are equal byte for byte to those of releases 3.1 and 3.0, and
so to those of releases 2.0 and 1.2, because the floorplan places every pin
as the released abstract has it. Both mode SDC files keep every budget,
driver, load and exception and differ from those of release 3.1 only in the
register named by ``-reference_pin``, which is now
``u_stream_out.gen_row[3].row_q[134]`` in both modes, where it was
``u_packet_decode.pending[120]`` in release 3.1, ``u_stream_out.head_q[51]``
in releases 2.0 and 3.0 and ``u_factorize.m_entry[4].value_re[17]`` in 1.2.
The register named is one whose arrival lies nearest the mean clock
arrival, and on the new layout that is another register. The timing models
and the chain file are made from the new layout. The GDS (93.3 MB), the
netlist (9.8 MB) and the two SPEF files (60.4 MB each) are new as well, are
too large to commit and come from ``make handoff``.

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
same corner. On the release 4.0 build the inputs of both models lie within
0.1 ps of the block. The outputs are pessimistic, by 3.1 to 3.7 ps at SS and
by 2.0 to 2.4 ps at FF, and ``scan_out`` by up to 11.9 ps at SS and 11.1 ps
at FF. The netlist read with its SPEF gives the same worst slacks at SS as
the flow, to 0.1 ps, in both modes. The flow times on the router's extraction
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
release run of 4.0 (clean checkout of commit cb3ab4c). The die is 207.360 um x 129.600 um. Positions are pin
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

===========  =============  ================  ============
register     releases 1.0   releases 1.2      releases 3.1
             and 1.1        to 3.0            and 4.0
===========  =============  ================  ============
``FORGET``   4              4                 4
``SCALE``    5              5                 7
``LOADING``  16             180               224
``FLOOR``    12             9                 8
===========  =============  ================  ============

Release 1.0 has no ``FLOOR`` register and always uses setting 12. With the
values of release 3.1 and later a block whose firmware writes nothing keeps every
conforming stream of one to four DMRS symbols a slot unsaturated up to an
rms residual level of 836 sample LSBs on every antenna, its estimates in the
domain of the gain bound for up to five runs of a group in a slot, and
``FLOOR`` at its legal setting 8 ("Taveta-IRC specification", section Reset
values). From release 3.1 on every pivot floor is also held at 2^-F of
its loaded diagonal, where releases 1.0 to 3.0 held it at no more than 8,191
in Q.4. Both levels take the same change. No register reads back and the
block has no version register, so firmware cannot tell the releases apart
and must write what it relies on. The outputs that firmware gets from
release 3.1 on are these:

==========================================  ================================================
firmware after every reset                  outputs of release 3.1 and later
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

The chains hold 7,686 registers, 481 in chains 0 to 5 and 480 in chains 6
to 15, so a chain loads in 481 cycles, 4.81 us at 100 MHz. Repair put 110
inverters into the scan links of 10 chains, from none in chains 0 to 2, 4,
14 and 15 to 50 in chain 6. Every chain holds an even number of inverters,
so the polarity at ``scan_out`` follows the chain's length. Chains 0 to 5
give ``scan_in`` inverted at ``scan_out`` after 481 cycles, and chains 6 to
15 give it true after 480. The scan shift simulation of the final netlist
(own checks) measured these lengths and polarities on all 16 chains. The 72
spare flops are in no chain, and the chain file leaves them out.

The flow stitched the chains of release 4.0 anew. In release 3.1 they held
7,660 registers, 479 in chains 1 to 12 and 478 in the others, with 250
inverters, so patterns of release 3.1 do not fit, and every pattern must be
generated again from the netlist and the chain file of release 4.0. The
configuration registers carry the names that synthesis gives them, and the
suffix of a name (``$_SDFFE_PP0P_`` or ``$_SDFFE_PP1P_``) gives its reset
value of release 3.1 and later. In release 3.1 five of them kept the names
of release 3.0, whose suffix gave the reset values of 3.0.


Spare cells
===========

The block holds 720 spare cells in 36 clusters of 20 on a grid of 9 columns
by 4 rows over the core, so that a later change can be made in the metal
layers alone. The mix and the grid are those of release 1.1, and release 4.0
places the cells again with the rest of the layout, as release 2.0 did. The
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

Release 4.0 uses no spare cell. In its final DEF every input of a spare
other than a flop's clock is on a tie net of its own cluster, the 72 spare
flops are clocked by buffers of the tree with D, SI and SE tied low, and
every point of the rows lies within 19.36 um of a cluster centre (own
checks). Every cell is therefore left:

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
half the 91.7 M RE/s of a full carrier. Residuals and run ends wait for the
covariance accumulator in the covariance command queue, which holds the data
of one residual at one lane. The input admits a beat only while the queue
has room for it as a residual, because its kind is decoded only after the
handshake, so at one lane ``s_axis_tready`` is low in the cycle after every
handshake. Vectors and columns offered back to back
are accepted every 4 cycles after the first two, which are 2 cycles apart.
Configuration and discarded beats are accepted every other cycle, and
residuals as the accumulator takes them, every 4 cycles and 16 after a run
end. While four refreshes wait for the factorization no residual is
accepted. At two and three lanes the queue holds the data of two residuals,
so the input takes one beat a cycle while no residual waits in the queue
and fewer than ``LANES`` vectors wait for dispatch ("Taveta-IRC interface",
section Input admission).

A vector or column that waits on no ordering rule and sees
``m_axis_tready`` high from its input handshake to its output handshake
leaves at most 24 cycles after its input handshake, at any input load and
also behind residuals, run ends and refreshes of other groups. A vector or
column that is held by ordering rule 2, 4 or 5, or that enters before a
vector or column so held has left, is covered by the refresh bound of the
specification instead. "Taveta-IRC interface", section Latency and
throughput, states both conditions and the run ends and configuration beats
that count. The derivation in
"Taveta-IRC specification", section Latency, reaches the 24 cycles at one
lane. The measured values are given under Figures.

A build at two or three lanes carries 100 or 150 M RE/s at four layers with
the same ports, budgets and protocol, and accepts a vector every 2 or
4/3 cycles. Each lane adds about 20,000 cells ("Taveta-IRC specification",
section Lane count), so the outline grows with it. The pin positions, the
number of supply straps, the chain lengths and every view then change. The
two-lane build is delivered as the derivative of section Two-lane
derivative, with its own views, and its latency bound is derived in the
specification. At three lanes the 24-cycle latency bound rests on
simulation alone, and no views exist.


Changes from release 3.1
========================

A chip that integrated release 3.1 of either level keeps its floorplan, its
routing around the block and its supply straps, because the outline, the
signal and supply pins, the abstract and the pin table of release 4.0 are
those of releases 3.1 and 3.0 byte for byte. Release 4.0 placed and routed
the block again, so every other file must be taken again from the level's
hand-off of release 4.0 (``make handoff``, or ``make handoff
LEVEL=taveta_irc_2l``):

===================================================  =============================================
files                                                change in release 4.0
===================================================  =============================================
``taveta_irc.lef``, ``taveta_irc_pins.rst``          none, byte for byte those of releases 3.1 and
                                                     3.0
``taveta_irc_ss.lib``, ``taveta_irc_ff.lib``         made from the new layout
``taveta_irc_func.sdc``, ``taveta_irc_shift.sdc``    the register named by ``-reference_pin``
                                                     alone
``taveta_irc_scan_chains.txt``                       chains stitched anew, with new lengths, orders
                                                     and polarities
``taveta_irc.v``                                     the new netlist, with the covariance command
                                                     queue
``taveta_irc_ss.spef``, ``taveta_irc_ff.spef``       parasitics of the new layout
``taveta_irc.gds``                                   the new layout
===================================================  =============================================

The parent must time the block again with the new models, or with the new
netlist and SPEF, and balance its registers against the mean clock arrival
of release 4.0, 192.5 ps at SS at one lane and 221.7 ps at two lanes,
where release 3.1 gave 210.0 ps and 209.9 ps. Every budget taken from the
edge at the ``clk`` pin therefore moves by -17.5 ps at one lane and +11.8 ps
at two at SS. Every scan pattern must be
generated again from the new netlist and chain file (section Scan and
subsection Scan of section Two-lane derivative). The spare cells are placed
again on the same grid, and none is used (section Spare cells).

The detector and firmware see the transfers, register addresses, ordering
rules, outputs and output order of release 3.1, and the configuration after
reset is that of release 3.1. A sender must still follow ``s_axis_tready``
in every cycle, which now falls at other cycles than in release 3.1: at one
lane for a cycle after every handshake, and at every lane count while the
covariance command queue has no room for a residual (section Rate and
latency). The outputs leave at other cycles than in release 3.1 but in the
same order, and a vector or column behind residuals, run ends or refreshes
of other groups no longer waits for them.

Release 3.1 had changed the function of both levels against release 3.0, by
a functional ECO on the routed layout of 3.0 that kept its outline, pins
and abstract (section Configuration after reset, and "Taveta-IRC
specification", section Release 3.1). A chip that integrated release 3.0
takes the same files of release 4.0, and its firmware must follow the reset
values of release 3.1. A driver of release 3.0 that writes ``SCALE``,
``LOADING`` and ``FLOOR`` as the first beats after every reset keeps its
outputs, except for a pivot on a floor above 8,191 in Q.4, and should write
``FLOOR`` 8 where it wrote 9. A driver that writes none of them gets 8, 7
and 224 where release 3.0 gave 9, 5 and 180.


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
edge at the ``clk`` pin moved by that much. The later releases bring the
changes of section Changes from release 3.1.


Figures
=======

Rows marked sign-off are from the whole sign-off of the one-lane block in
the release run of 4.0, rows marked
own checks from the project's own checks on the same final layout, and rows
marked read-back from ``make handoff-check`` on its hand-off folder. The
sign-off gave SIGNOFF PASS (31 passed; not applicable: frozen, antenna,
levels), and the level took 33 min 0 s with its build and own checks. The read-back passed 7 of 7 steps. The own
checks passed 5 of 5, with the routed utilization at 54.15% of the core,
1.88 points over the floorplan's 52.27% against at most 2.0. The row
marked busy window is from sign-off's power and IR checks alone on the same
final layout, over 15,306 to 15,372 ns of the workload run, the window in
which the run record "Power and IR drop in the busiest window" found a
refresh beside full data traffic. That window was found on the RTL of
releases 3.0 and 3.1, and it holds the whole refresh of group 136 on the
RTL of release 4.0 too (same run record, section Release 4.0 layouts).
The column of release 3.1 gives the figures of its release run (commit
2f5e20e), sign-off rows, own checks and read-back alike, and its
busy-window row is from the run record "Power and IR drop in the busiest
window", on the working build at commit e9a8113, whose final DEF is that
of the release run of 3.1 byte for byte.

=====================================  ================================  ================================  ===========
figure                                 release 4.0                       release 3.1                       run
=====================================  ================================  ================================  ===========
die                                    207.360 um x 129.600 um           the same                          sign-off
cells after routing, utilization       47,022 cells, 54.15% of the core  47,790 cells, 54.38%              sign-off
synthesized cells, registers           42,754 cells, 7,688 registers     42,482 cells, 7,662 registers     sign-off
mean clock arrival at the registers    192.5 ps at SS, 145.5 ps at TT,   210.0 ps at SS, 160.3 ps at TT,   sign-off
                                       120.2 ps at FF                    133.5 ps at FF
clock skew over the registers          19.4 ps                           19.8 ps                           sign-off
port register skew from the mean, SS   7.6 ps in func, 10.9 ps in shift  7.8 ps in func, 11.4 ps in shift  sign-off
clock slew at the registers, TT        26.5 ps                           25.4 ps                           sign-off
worst setup slack, func                +22.1 ps at SS                    +23.4 ps at SS                    sign-off
worst hold slack, func                 +5.7 ps at FF                     +5.4 ps at FF                     sign-off
worst setup slack, shift               +3.97 ns at SS (``scan_en``)      +3.81 ns at SS (``scan_en``)      sign-off
``rst_n`` recovery slack               +282.9 ps at SS                   +257.5 ps at SS                   sign-off
worst output setup slack, SS           +180.0 ps (``m_axis_tuser[28]``)  +179.6 ps (``m_axis_tdata[56]``)  sign-off
worst output hold slack, FF            +38.7 ps (``scan_out[14]``)       +41.6 ps (``m_axis_tdata[39]``)   sign-off
worst input setup slack, SS            +24.4 ps (``m_axis_tready``),     +49.1 ps (``m_axis_tready``),     read-back
                                       flow's port report                flow's port report
flow's worst slack, func, SS           setup +19.2 ps, hold +19.0 ps     setup +20.0 ps, hold +19.6 ps     read-back
flow's worst slack, shift, SS          setup +285.2 ps (``rst_n``        setup +260.5 ps (``rst_n``        read-back
                                       recovery), hold +19.0 ps          recovery), hold +19.6 ps
netlist with SPEF, func, FF            setup +150.6 ps, hold +6.3 ps     setup +158.6 ps, hold +6.2 ps     read-back
timing model less routed block, SS     -11.9 to +0.1 ps                  -5.6 to +0.1 ps                   read-back
timing model less routed block, FF     -11.1 to +0.1 ps                  -14.4 to +0.1 ps                  read-back
scan chains                            16 of 480 or 481 flops, 7,686 in  16 of 478 or 479 flops, 7,660 in  read-back
                                       all                               all
wire length                            373,423 um                        382,673 um                        sign-off
SLVT share                             3,630 of 47,022 cells, 7.7%       4,104 of 47,790 cells, 8.6%       own checks
hold buffers                           107                               124                               own checks
layout's clock skew, insertion         22.1 ps, 181.1 ps at most         23.0 ps, 213.8 ps at most         own checks
static IR drop, TT (estimate)          2.26% on VDD (15.8 mV), 2.35% on  2.30% on VDD (16.1 mV), 2.30% on  sign-off
                                       VSS (16.4 mV)                     VSS (16.1 mV)
workload power, TT (estimate)          28.27 mW, 12.25 mW of it in the   28.17 mW, 12.25 mW of it in the   sign-off
                                       SRAMs                             SRAMs
busiest window, TT (estimate)          32.24 mW, 2.31% IR drop           32.73 mW, 2.32% IR drop           busy window
whitening rate                         50.000 RE/us at four layers       the same                          sign-off
latency                                22 cycles at most, 22 in the      23 cycles at most, 22 in the      sign-off
                                       workload run, 18 unloaded         workload run, 18 unloaded
=====================================  ================================  ================================  ===========

The clock arrivals lie midway between the early and late arrival with the 5%
derates, at the routed block's extracted wires, and the port budgets count
from the mean arrival. The port register skew is the largest distance from
the mean arrival of a register at a port, over 475 port registers in func
and 7,686 in shift. Sign-off reports no input slack at SS on its own, so
that row is the flow's timing of the routed block, which the read-back sets
beside the SS model. The layout's skew and insertion are the layout
report's, on its own extraction, and differ from sign-off's figures.

Sign-off times both modes at every corner. The worst slacks of the sign-off
run are these, setup and hold at register and macro pins, the output slacks
at the ports and the recovery of ``rst_n`` at the synchronizer:

=====  ======  =========  ========  ============  ===========  ==================
mode   corner  setup      hold      output setup  output hold  ``rst_n`` recovery
=====  ======  =========  ========  ============  ===========  ==================
func   SS      +22.1 ps   +17.9 ps  +180.0 ps     +70.5 ps     +282.9 ps
func   TT      +110.7 ps  +10.8 ps  +220.3 ps     +50.2 ps     +335.5 ps
func   FF      +156.1 ps  +5.7 ps   +242.4 ps     +38.7 ps     +364.3 ps
shift  SS      +3.97 ns   +17.9 ps  +4.80 ns      +70.5 ps     +282.9 ps
shift  TT      +4.24 ns   +10.8 ps  +4.85 ns      +50.2 ps     +335.5 ps
shift  FF      +4.38 ns   +5.7 ps   +4.88 ns      +38.7 ps     +364.3 ps
=====  ======  =========  ========  ============  ===========  ==================

The worst setup path at SS runs inside the lane's multiplier
(``gen_lane[0].u_lane.op_a_q[9][12]`` to ``prod_q[9][27]``), and at TT and
FF from ``m_axis_tready`` to ``u_stream_out.wr_q[1]``. The worst hold path
at FF is a scan link from ``u_factorize.product_lo1[20]`` to the SI pin of
``u_cov_accum.group_valid[74]``, and at SS and TT a scan link in
``u_factorize``, from ``operand_b1[17]`` to the SI pin of
``floor_value[1][7]``. The worst output hold slack is that of
``scan_out[14]``, whose last register is ``u_stream_out.head_q[141]``. The
worst setup path of shift mode runs from ``scan_en`` to the test enable of a
clock gate of ``u_factorize`` at SS and TT, and to the SE pin of a register
of ``u_factorize`` at FF.


Two-lane derivative
===================

``taveta_irc_2l`` is the RTL of the one-lane block at ``LANES`` = 2. Release
3.0 added it ("Taveta-IRC specification", section Release 3.0), release 3.1
changed its function as that of the one-lane block, and release 4.0 places
and routes it again from the RTL, whose covariance command queue holds the
data of two residuals at two lanes. Its top module is named ``taveta_irc``
and has the ports, clock, modes, port budgets, protocol, reset and
configuration registers of the one-lane block, so sections Port budgets,
Reset, Configuration after reset and Changes from release 3.1 hold for it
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
built from, and the LEF tells the two apart by its size. The derivative's
GDS (134.6 MB), netlist (14.8 MB) and SPEF files (98.2 MB each) come from
``make handoff LEVEL=taveta_irc_2l``.

The figures of release 4.0 in this section come from the derivative's level
of the release run of 4.0, and each names one of these runs:

* sign-off: the whole sign-off of the derivative's final layout. It gave
  SIGNOFF PASS (31 passed; not applicable: frozen, antenna, levels), and
  the level took 44 min 20 s with its build and own checks.

* read-back: ``make handoff-check LEVEL=taveta_irc_2l`` on the hand-off
  folder of the working build, whose final DEF the release run made again. The read-back passed 7 of 7 steps. Its text views are
  those committed in ``views_2l/``, and the sign-off run found them equal to
  the folder's.

* own checks: ``make checks-final LEVEL=taveta_irc_2l`` (scan shift
  simulation, four-state reset simulation, layout report, slice check and
  the floorplan and scan targets) on the final netlist and DEF. 5 of 5
  passed. The layout report and the final target check list the routed
  utilization, 54.41% of the core against at most 54.33%, 2.08 points over
  the floorplan's 52.33%, as the open item
  ``utilization-growth-taveta_irc_2l``.

Figures of release 3.1 come from its release run (commit 2f5e20e), the
sign-off rows, the own checks and the read-back alike.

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
3.0 (build at commit 8c248dc). The hand-off of release 4.0 generated it
again byte for byte. Positions are pin centres in um from the die's lower left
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
netlist, and 10 shapes of each supply net.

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
drop of 2.31% on ``VDD`` (16.1 mV) and 2.38% on ``VSS`` (16.7 mV), both at
``clkbuf_leaf_20_gen_lane_0__u_lane__02768_`` near x = 127 um, y = 22 um.
The figure is an estimate for the reasons given under Supply, and leaves
0.62 points of the share, against 0.65 at one lane.

Clock
-----

``clk`` is the only clock, and the tree is built inside the block, as at one
lane, with the periods, uncertainties and derates of section Clock. The
budgets count from the mean clock arrival at the registers. Both mode SDC
files name ``u_stream_out.gen_row[3].row_q[153]$_DFF_P_/CLK`` as
``-reference_pin``, where release 3.1 named
``u_factorize.first_re[0][1]$_DFF_P_/CLK``. The mean arrival and the port
register skew of the sign-off run are these:

======  =============================  ========================
corner  mean clock arrival (sign-off)  port register skew, func
======  =============================  ========================
SS      221.7 ps                       11.2 ps
TT      171.0 ps                       7.5 ps
FF      143.9 ps                       5.5 ps
======  =============================  ========================

The skew over the 11,697 register clock pins is 23.4 ps, the clock slew at
the registers 26.3 ps at TT, and the port register skew in shift mode 11.5
ps at SS over the 11,605 scan registers, all from the sign-off run. The
timing models carry the tree as at one lane. At an input slew of 20 ps their
latest rising arc (``max_clock_tree_path``) is 227.9 ps at SS and 149.3 ps
at FF, and their earliest (``min_clock_tree_path``) 193.7 ps and 127.6 ps.

The read-back moves each budget by the arrival of the register that the
views stage found nearest the mean at that corner, in a session without the
input drivers: at SS ``u_factorize.last_re[29]`` (188.4 to 220.7 ps, mean
arrival 205.8 ps) and at FF ``u_cov_accum.estimate[12][10]`` (124.8 to
144.1 ps, mean arrival 135.3 ps). The views stage times without the
drivers, and its mean arrivals lie 15.9 ps at SS and 8.6 ps at FF under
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
worst output setup slack, SS    +114.3 ps (``m_axis_tuser[19]``)     sign-off
worst output hold slack, FF     +39.5 ps (``m_axis_tdata[10]``)      sign-off
``m_axis_tready`` setup, SS     +48.9 ps without the driver, flow's  read-back
                                port report
==============================  ===================================  =========

Compared with the routed block at the same corner, the SS model lies within
0.1 ps of it at every input, and its outputs are pessimistic by 6.3 to 6.8
ps, most at ``m_axis_tuser``. The FF model lies within 0.1 ps at the inputs
and is 4.2 to 7.9 ps pessimistic at the outputs, most at ``s_axis_tready``
and ``scan_out`` (read-back).

Scan
----

The derivative has 16 scan chains, as at one lane, with the same pins, the
same shift mode and the same stitching by clock leaf after the tree. The
chains hold 11,605 registers, 726 in chains 0 to 4 and 725 in chains 5 to
15, so a chain loads in 726 cycles, 7.26 us at 100 MHz. In release 3.1 they
held 11,455 registers, 716 in chains 0 to 14 and 715 in chain 15. The
synchronizer flops and the 90 spare flops are in no chain. The chain file
``views_2l/taveta_irc_scan_chains.txt`` gives each chain's ports, length,
register order and inversions, traced through the final database.

Repair put inverters on 13 of the chains, 786 in all, from none in chains
0, 14 and 15 to 382 in chain 6. Each chain has an even number of them, so
the polarity at ``scan_out`` follows the chain's length. Chains 0 to 4 give
``scan_in`` true at ``scan_out`` after 726 cycles, and chains 5 to 15 give
it inverted after 725. The scan shift simulation of the final netlist (own
checks) measured these lengths and polarities on all 16 chains. Patterns of
release 3.1 and of the one-lane block do not fit, and the derivative's
patterns must be generated from its own netlist and chain file of release
4.0.

Spare cells
-----------

The derivative holds 900 spare cells in 45 clusters of 20, on a grid of 9
columns by 5 rows, against 720 in 36 clusters at one lane. Each cluster
holds the mix of section Spare cells, with the same naming, ties and
clocking, so 90 of the spares are flops on the clock tree. Release 4.0 uses
none of them, where release 3.1 used four spare gates of cluster 3_2 for its
patch. Every input of a spare other than a flop's clock is on its cluster's
ties, the 90 spare flops are clocked by buffers of the tree with D, SI and
SE tied low, and every point of the rows lies within 18.86 um of a cluster
centre (own checks).


Rate, latency and output buffer
-------------------------------

The two lanes take one vector or column every 2 cycles, 500 M vectors/s or
100 M resource elements a second at four layers, which covers the
91.7 M RE/s of a full carrier. The covariance command queue holds the data
of two residuals, so the input takes one beat a cycle while no residual
waits in it and one beat every other cycle while one waits ("Taveta-IRC
interface", section Input admission). The workload run of the bench at two
lanes measured 100.000 RE/us (``bench_re_per_us`` in the sign-off run).

A vector or column that waits on no ordering rule and sees
``m_axis_tready`` high leaves at most 22 cycles after its input handshake
by the derivation, and 23 when rule 1 holds it for a cycle because it ends
a run ("Taveta-IRC specification", sections Latency and Latency at two
lanes), against the limit of 24 ("Taveta-IRC interface", section Latency and
throughput). In the sign-off run at commit 33a8263 the largest latency
over the bench's runs was 22 cycles (run ``reset``), the workload run's 20
and the unloaded latency 18. The last
group's factor was refreshed 74 cycles after the last residual.

The output buffer holds 11 beats (the head register and 10 rows), where
the one-lane block holds 5. The detector may hold ``m_axis_tready`` low for
up to 4 cycles at a time without the block losing rate, as long as it
accepts at least half the cycles ("Taveta-IRC specification", section
Output buffer at two lanes). Longer pauses, and random pauses that string
together, can cost dispatch slots for good. While the ready is low no
result is lost and no lane stalls.

Power
-----

Sign-off reads a workload power of 42.77 mW at TT over the data symbols of
the workload run (5,476 ns), against the specification's budget of 44.6 mW
(section Release 3.0, Power budget), with 1.83 mW to spare. Of it 12.53 mW
is in the SRAMs, 10.8 mW of that the 1.2 mW for each SRAM that sign-off
adds, and 1.35 mW is leakage. The figure is an estimate, because the SRAM
model is typical-only. At 100.000 RE/us it is 0.428 nJ per resource
element, against 0.565 nJ at one lane.

Differences from the one-lane block
-----------------------------------

Both columns are from release 4.0.

========================  ========================================  ========================================
item                      ``taveta_irc_2l``                         ``taveta_irc``
========================  ========================================  ========================================
lanes, rate               2, 100.000 RE/us                          1, 50.000 RE/us
latency bound, bench      23 cycles, 22 at most in the bench        24 cycles, 22 at most in the bench
command queue             data of two residuals                     data of one residual, input closed for
                                                                    a cycle after every handshake
output buffer             11 beats, ready low for up to 4 cycles    5 beats
die                       231.552 um x 144.720 um                   207.360 um x 129.600 um
signal pins               west 31.596 to 44.076 um, east 22.476 to  west 15.276 to 31.404 um, east 13.068 to
                          46.956 um, ``clk`` at x = 115.788 um      34.284 um, ``clk`` at x = 103.692 um
supply pins               10 straps of each net on M9               9 straps of each net on M9
cells after routing       68,224, 54.41% of the core                47,022, 54.15% of the core
mean clock arrival        221.7 ps at SS, 171.0 ps at TT, 143.9 ps  192.5 ps at SS, 145.5 ps at TT, 120.2 ps
                          at FF                                     at FF
clock tree in the models  227.9 ps at SS, 149.3 ps at FF            180.9 ps at SS, 117.9 ps at FF
budget register           ``u_stream_out.gen_row[3].row_q[153]``    ``u_stream_out.gen_row[3].row_q[134]``
models less routed block  -6.8 to +0.1 ps at SS, -7.9 to +0.1 ps    -11.9 to +0.1 ps at SS, -11.1 to +0.1 ps
                          at FF                                     at FF
scan chains               16 of 725 or 726, 11,605 registers        16 of 480 or 481, 7,686 registers
spare cells               900 in 45 clusters, 9 by 5, none used     720 in 36 clusters, 9 by 4, none used
workload power, TT        42.77 mW                                  28.27 mW
static IR drop, TT        2.38% (16.7 mV)                           2.35% (16.4 mV)
========================  ========================================  ========================================

Figures
-------

Rows marked sign-off, read-back and own checks are from the runs named at
the top of this section. The row marked busy window is from sign-off's
power and IR checks alone on the same final layout, over the window of
section Figures at one lane. The column of release 3.1 gives the figures of
its release run, and its busy-window row is from the run record "Power and
IR drop in the busiest window" on the working build at commit 2f5e20e,
whose final DEF the release run of 3.1 made again byte for byte.

=====================================  ================================  ================================  ===========
figure                                 release 4.0                       release 3.1                       run
=====================================  ================================  ================================  ===========
die                                    231.552 um x 144.720 um           the same                          sign-off
cells after routing, utilization       68,224 cells, 54.41% of the core  68,626 cells, 54.35%              sign-off
synthesized cells, registers           61,856 cells, 11,607 registers    61,521 cells, 11,457 registers    sign-off
mean clock arrival at the registers    221.7 ps at SS, 171.0 ps at TT,   209.9 ps at SS, 161.5 ps at TT,   sign-off
                                       143.9 ps at FF                    136.1 ps at FF
clock skew over the registers          23.4 ps                           24.7 ps                           sign-off
port register skew from the mean, SS   11.2 ps in func, 11.5 ps in       7.9 ps in func, 12.5 ps in shift  sign-off
                                       shift
clock slew at the registers, TT        26.3 ps                           28.5 ps                           sign-off
worst setup slack, func                +22.9 ps at SS                    +23.3 ps at SS                    sign-off
worst hold slack, func                 +5.6 ps at FF                     +5.5 ps at FF                     sign-off
worst setup slack, shift               +3.93 ns at SS (``scan_en``)      +3.83 ns at SS (``scan_en``)      sign-off
``rst_n`` recovery slack               +245.9 ps at SS                   +259.0 ps at SS                   sign-off
worst output setup slack, SS           +114.3 ps (``m_axis_tuser[19]``)  +118.1 ps (``m_axis_tlast``)      sign-off
worst output hold slack, FF            +39.5 ps (``m_axis_tdata[10]``)   +37.7 ps (``m_axis_tdata[37]``)   sign-off
worst input setup slack, SS            +48.9 ps (``m_axis_tready``),     +45.1 ps (``m_axis_tready``),     read-back
                                       flow's port report                flow's port report
flow's worst slack, func, SS           setup +20.0 ps, hold +21.2 ps     setup +20.0 ps, hold +19.9 ps     read-back
flow's worst slack, shift, SS          setup +247.4 ps (``rst_n``        setup +260.8 ps (``rst_n``        read-back
                                       recovery), hold +21.2 ps          recovery), hold +19.9 ps
netlist with SPEF, func, FF            setup +156.1 ps, hold +6.2 ps     setup +165.4 ps, hold +6.2 ps     read-back
timing model less routed block, SS     -6.8 to +0.1 ps                   -10.9 to 0.0 ps                   read-back
timing model less routed block, FF     -7.9 to +0.1 ps                   -7.2 to +0.1 ps                   read-back
scan chains                            16 of 725 or 726 flops, 11,605    16 of 715 or 716 flops, 11,455    read-back
                                       in all                            in all
wire length                            588,393 um                        578,504 um                        sign-off
SLVT share                             5,582 of 68,224 cells, 8.2%       6,512 of 68,626 cells, 9.5%       own checks
hold buffers                           173                               124                               own checks
layout's clock skew, insertion         24.8 ps, 227.6 ps at most         26.9 ps, 220.2 ps at most         own checks
static IR drop, TT (estimate)          2.31% on VDD (16.1 mV), 2.38% on  2.36% on VDD (16.5 mV), 2.37% on  sign-off
                                       VSS (16.7 mV)                     VSS (16.6 mV)
workload power, TT (estimate)          42.77 mW, 12.53 mW of it in the   41.94 mW, 12.53 mW of it in the   sign-off
                                       SRAMs                             SRAMs
busiest window, TT (estimate)          46.75 mW, 2.35% IR drop           46.31 mW, 2.30% IR drop           busy window
whitening rate                         100.000 RE/us at four layers      100.02 RE/us at four layers       sign-off
latency                                22 cycles at most, 20 in the      22 cycles at most, 21 in the      sign-off
                                       workload run, 18 unloaded         workload run, 18 unloaded
=====================================  ================================  ================================  ===========

The layout's skew and insertion are the layout report's, on its own
extraction, and differ from sign-off's figures. Sign-off times both modes
at every corner:

=====  ======  =========  ========  ============  ===========  ==================
mode   corner  setup      hold      output setup  output hold  ``rst_n`` recovery
=====  ======  =========  ========  ============  ===========  ==================
func   SS      +22.9 ps   +20.4 ps  +114.3 ps     +74.9 ps     +245.9 ps
func   TT      +118.4 ps  +11.7 ps  +177.5 ps     +52.1 ps     +302.8 ps
func   FF      +158.3 ps  +5.6 ps   +207.9 ps     +39.5 ps     +335.3 ps
shift  SS      +3.93 ns   +20.4 ps  +4.75 ns      +74.9 ps     +245.9 ps
shift  TT      +4.23 ns   +11.7 ps  +4.82 ns      +52.1 ps     +302.8 ps
shift  FF      +4.39 ns   +5.6 ps   +4.85 ns      +39.5 ps     +335.3 ps
=====  ======  =========  ========  ============  ===========  ==================

The worst setup path at SS runs inside a multiplier of lane 1
(``gen_lane[1].u_lane.op_a_q[10][1]`` to ``prod_q[10][27]``), and at TT and
FF from ``m_axis_tready`` into ``u_stream_out`` (``count_q[2]`` at TT,
``head_q[31]`` at FF). The worst hold path at TT and FF is a scan link in
``u_stream_out``, from ``gen_row[9].row_q[122]`` to the SI pin of
``gen_row[7].row_q[122]``, and at SS a scan link from
``u_packet_decode.cfg_k[1]`` to the SI pin of
``u_cov_accum.estimate[2][16]``. The worst setup path of shift mode runs
from ``scan_en`` to the SE pin of a register, ``u_stream_out.gen_row[1].row_q[156]``
at SS and ``gen_lane[1].u_lane.gen_slot[0].z3_q[7]`` at TT and FF.
