First synthesis and the lane count
==================================

The first synthesis of the complete RTL (commit 744b8c4, ``make synth``, SS Liberty, LVT and
SLVT, 1.0 ns) gave 82,620 cells with ``LANES = 2``. The count by unit, from
``flow/cell_report.py``:

=====================  =======  =========  ========  =====================
unit                   cells    registers  SLVT %    estimate in the plan
=====================  =======  =========  ========  =====================
``gen_lane[0]``        23,171   2,828      19.8      16,000 with caches
``gen_lane[1]``        23,487   2,828      20.6      16,000 with caches
``u_cov_accum``        12,760   1,873      5.4       4,000
``u_factorize``        12,270   1,349      15.1      7,000
``u_stream_out``       5,624    1,534      0.9       5,000 with the rest
``u_packet_decode``    1,957    565        0.7
``u_stream_in``        544      263        0.4
``u_factor_fetch``     499      138        0.0
``u_dispatch``         353      155        0.0
top level and SRAMs    1,955    14
total                  82,620   11,547     14.6      52,000
=====================  =======  =========  ========  =====================

Nearly every register brings an inverter, because the kit's flip-flop with a scan twin
(DFFHQN) has only an inverted output. That alone accounts for about 11,000 of the cells.

Area was then recovered where a unit was far above its estimate, without changing any
function: the lane shares its multipliers over the four-cycle slot and keeps only the factor
fields read after the first step, the output buffer gates its rows instead of holding them
through multiplexers, and the covariance accumulator updates one field a cycle. At commit
7dbf139 the same synthesis gives 62,125 cells:

=====================  =======  =========
unit                   cells    registers
=====================  =======  =========
each lane              17,400   2,767
``u_factorize``        11,499   1,371
``u_cov_accum``        7,619    1,474
``u_stream_out``       2,970    1,535
rest                   5,237    1,136
total                  62,125   11,050
=====================  =======  =========

Lane count
----------

Each lane is 17,400 cells and the rest of the block 27,300, so one lane would give about
44,700 cells, two 62,100 and three 79,500. One lane comes nearest the 52,000 of the
specification, and ``LANES`` is 1 from commit 1b1c1ed. The same synthesis (``make synth``) of
that commit gives 41,946 cells, less than the estimate of 44,700 because the output buffer
holds 5 entries at one lane against 9 at two:

=====================  =======  =========  ========  =====================
unit                   cells    registers  SLVT %    estimate in the plan
=====================  =======  =========  ========  =====================
``gen_lane[0]``        17,319   2,767      8.3       16,000 with caches
``u_factorize``        11,082   1,371      14.9      7,000
``u_cov_accum``        7,310    1,474      9.3       4,000
``u_packet_decode``    1,831    565        0.4       5,000 with the rest
``u_stream_out``       1,767    857        0.8
``u_stream_in``        540      263        0.0
``u_factor_fetch``     514      138        1.0
``u_dispatch``         178      146        0.0
top level and SRAMs    1,405    14
total                  41,946   7,595      9.1       52,000
=====================  =======  =========  ========  =====================

One lane whitens 250 M vectors/s, 50 M RE/s at five vectors an RE, about half of a 100 MHz
carrier at four layers ("Taveta-IRC specification", section Whitening rate). The locked
limits hold ``re_per_us`` at 50 or more, 50 for each lane, and the planned size at 44,700
cells (89,400 in the limits, twice the planned size). The size check of sign-off holds the
synthesized netlist to 1.5 times that, so it passes at one lane. No logic was added or
removed to move the count.

Second freeze
-------------

The RTL frozen at commit 2c10d06 (input admission, the dispatch fix and the pivot floor) gives
43,405 cells and 7,638 registers by the same synthesis. From commit 7afd6c8 synthesis keeps every
unit inside its ports, so that each unit can be proved alone against its RTL, which moves the
count by less than 3%. The layout's outline is derived from this netlist ("Taveta-IRC
specification", section Outline).

=====================  =======  =========
unit                   cells    registers
=====================  =======  =========
``gen_lane[0]``        17,604   2,767
``u_factorize``        11,687   1,410
``u_cov_accum``        7,633    1,474
``u_packet_decode``    2,208    565
``u_stream_out``       1,899    857
``u_stream_in``        967      267
``u_factor_fetch``     840      138
``u_dispatch``         314      146
rest                   253      14
total                  43,405   7,638
=====================  =======  =========
