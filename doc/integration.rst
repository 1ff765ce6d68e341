=============================================
Dingo-Laysan demapper: integration notes
=============================================

1 Design
========

``demapper`` is placed in the chip as one hard block. It contains the
line side, the register file and network time, and four placements of
the hardened ``client_partition`` (``u_client0`` to ``u_client3`` from
west to east) in a row along its north edge. The ports and registers are
given in the interface document, and the function in the specification.
This document gives what the chip must provide around the block. The
outlines, pins, supply grid, scan chains and measured figures are those
of run R9, which built the partition of release 1.1 with ``LOOP_WIDTH``
at 20 bits, and of run R10, which built the top on R9's partition views.
Sign-off passed at the partition in run R9 and at the top in run R10.
Each table or paragraph names the run of its figures.

The outlines are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - ``demapper`` outline
     - 5159.52 x 1307.88 um
     - R10
   * - ``client_partition`` outline
     - 1257.12 x 1115.10 um
     - R9
   * - partition origins in the top (orientation N)
     - x 20.16, 1307.52, 2594.88 and 3882.24 um, y 162.54 um
     - R10

The partition origins lie on the top's 0.48 um routing grid, at
x = 20.16 + k x 1287.36 um for ``u_client<k>``, so every partition pin
does as well.

The top routes its signals no higher than Metal5 and its supply on
TopMetal1 and TopMetal2. Its abstract obstructs Metal1 to TopMetal2 over
the whole outline, so no chip wiring can pass over the block. The
partition routes its signals no higher than Metal5 and its supply on
Metal5 and TopMetal1, and its abstract obstructs Metal1 to TopMetal1.

2 Pins
======

The pin groups are listed below by level, edge and layer. Every signal
pin is 0.80 um deep and 0.20 um wide, except the clock pins, which are
0.40 um wide (section 3.2). The pins of a bus stand at one pitch in bit
order.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - pins
   * - ``demapper``
     - west, south end
     - Metal5
     - ``clk_core``
   * - ``demapper``
     - west, south end
     - Metal3
     - ``rst_core_n``, ``otu_data``
   * - ``demapper``
     - south
     - Metal4
     - ``clk_axi``, ``rst_axi_n``, ``s_axi_*``, ``clk_tref``, ``rst_tref_n``, ``tref_sync``, ``scan_*``
   * - ``demapper``
     - north, above each partition
     - Metal4
     - ``client<n>_data``, ``client<n>_freq``, ``client<n>_valid``
   * - ``client_partition``
     - south
     - Metal4
     - every pin except the client port
   * - ``client_partition``
     - north
     - Metal4
     - ``client_data``, ``client_freq``, ``client_valid``
   * - both
     - see section 7
     - TopMetal1, TopMetal2
     - ``VDD``, ``VSS``

The coordinates of every pin and supply pin of both levels are in the
document "Dingo-Laysan demapper: pin tables" (``doc/pins.rst``). It is
generated from the LEF abstracts and is written again after every
change of an outline or a pin by::

   python3 scripts/pin_table.py --run demapper=R10 --run client_partition=R9

with the run names of the new abstracts. The present tables are those of
runs R10 (top) and R9 (partition).

3 Clocks
========

3.1 Frequencies
---------------

The clocks at the block's pins are listed below.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - source
     - relation
   * - ``clk_core``
     - 7.470 ns (133.865 MHz)
     - 40.000 ns
     - chip, OTU2 line rate divided by 80
     - reference of ``clk_axi``
   * - ``clk_axi``
     - 14.940 ns (66.93 MHz)
     - 40.000 ns
     - chip's clock generator, ``clk_core`` divided by 2
     - synchronous to ``clk_core``, rising edges on ``clk_core`` rising edges
   * - ``clk_tref``
     - 8.000 ns (125 MHz)
     - 40.000 ns
     - time reference
     - asynchronous to both other clocks

The AXI master must be clocked by the same ``clk_axi``, so the divided
clock has the same phase on both sides of the interface. The block times
the paths between ``clk_core`` and ``clk_axi`` as synchronous paths. The
chip must deliver the two clocks to the block's pins with at most
0.15 ns of skew of either sign. The functional SDC adds that skew to the
uncertainty between the two clocks, which gives 0.37 ns for setup and
0.20 ns for hold. A larger skew, or a divider that can start on the
other ``clk_core`` edge, is not covered by the block's timing.

In ``shift`` mode all three clock pins run at 25 MHz from the tester.
The shift SDC times them as three clocks of one 40 ns source, with no
allowance for skew between the pins, and each scan chain runs on one
clock.

``tref_sync`` is high for one ``clk_tref`` cycle, once every
2\ :sup:`20` cycles (8.39 ms), and marks network time 0. The block takes
any pulse as an epoch, so a pulse at another spacing restarts network
time from that pulse.

3.2 Clock pins
--------------

The clock pins are drawn at twice the minimum width on the layers of the
block's clock trunk, as listed below, so a chip clock route of the
trunk rule's width lands on them without narrowing. Every input, the
clock pins included, was timed driven by an ``sg13g2_buf_4``, and the
grade limits the transition on clock nets to 0.6 ns.

.. list-table::
   :header-rows: 1

   * - level
     - pin
     - edge
     - layer
     - width
   * - ``demapper``
     - ``clk_core``
     - west
     - Metal5
     - 0.40 um
   * - ``demapper``
     - ``clk_axi``, ``clk_tref``
     - south
     - Metal4
     - 0.40 um
   * - ``client_partition``
     - ``clk_core``
     - south
     - Metal4
     - 0.40 um

3.3 Insertion delay
-------------------

The insertion delay of the block, from each clock pin to the register
and SRAM clock pins, is listed below for balancing at chip level. In runs
R9 and R10 each tap drives its leaf buffers without the tree builder's root
buffer between them, and the trunk is routed alone before the signal
nets and held. The flat figures come from the own clock-tree check on
the flat design of run R10 with the parasitics of both levels. The mean
arrival is the average of the early and late arrival at a sink, the
range is that of the sinks, and the latest arrival is the late arrival
of the last sink. The sign-off figure is the mean arrival over the
registers that the sign-off of run R10 times, with the partitions read as
their Liberty views. The slow corner is aged, and the typical and fast
corners are unaged. The ``shift`` mode gives the same figures. The
``clk_tref`` registers are outside the skew limit.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - mean arrival, flat (ns)
     - latest arrival, flat (ns)
     - mean arrival, sign-off (ns)
     - run
   * - slow, aged
     - ``clk_core``
     - 18,421
     - 2.340 to 2.558
     - 2.731
     - 2.454
     - R10
   * - slow, aged
     - ``clk_axi``
     - 159
     - 2.298 to 2.419
     - 2.586
     - 2.346
     - R10
   * - slow, aged
     - ``clk_tref``
     - 43
     - 2.402 to 2.471
     - 2.641
     - 2.431
     - R10
   * - typical
     - ``clk_core``
     - 18,421
     - 1.486 to 1.637
     - 1.719
     - 1.550
     - R10
   * - typical
     - ``clk_axi``
     - 159
     - 1.416 to 1.478
     - 1.552
     - 1.440
     - R10
   * - typical
     - ``clk_tref``
     - 43
     - 1.468 to 1.527
     - 1.603
     - 1.499
     - R10
   * - fast
     - ``clk_core``
     - 18,421
     - 1.034 to 1.148
     - 1.206
     - 1.072
     - R10
   * - fast
     - ``clk_axi``
     - 159
     - 0.963 to 0.999
     - 1.049
     - 0.977
     - R10
   * - fast
     - ``clk_tref``
     - 43
     - 0.995 to 1.047
     - 1.099
     - 1.025
     - R10

The same figures for the partition alone, from its own clock-tree check
and its sign-off, are listed below for a reuse of its abstract.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - mean arrival, own check (ns)
     - latest arrival, own check (ns)
     - mean arrival, sign-off (ns)
     - run
   * - slow, aged
     - ``clk_core``
     - 4,022
     - 0.937 to 1.112
     - 1.186
     - 0.999
     - R9
   * - typical
     - ``clk_core``
     - 4,022
     - 0.587 to 0.720
     - 0.756
     - 0.641
     - R9
   * - fast
     - ``clk_core``
     - 4,022
     - 0.400 to 0.503
     - 0.528
     - 0.445
     - R9

The skew and the worst clock transition are listed below. Skew is the
spread of the mean arrivals over the ``clk_core`` sinks and, at the top,
the ``clk_axi`` registers. The top's transition is taken over every pin
of the flat tree, the partitions' trees included. The specification
allows 5.1 ns of insertion delay and 0.6 ns of skew and of clock
transition.

.. list-table::
   :header-rows: 1

   * - corner
     - skew, top (ns)
     - skew, partition (ns)
     - worst clock transition, top (ns)
     - worst clock transition, partition (ns)
     - run
   * - slow, aged
     - 0.260
     - 0.175
     - 0.185
     - 0.185
     - R10 (top), R9 (partition)
   * - typical
     - 0.222
     - 0.133
     - 0.151
     - 0.152
     - R10 (top), R9 (partition)
   * - fast
     - 0.185
     - 0.103
     - 0.130
     - 0.130
     - R10 (top), R9 (partition)

The slow corner unaged was not measured by the clock-tree check.

4 Port timing budgets
=====================

4.1 Top level
-------------

The budgets below are the time that the chip's paths outside the block
may use, as the block was signed off with them (run R10). They count from
the mean clock arrival at the block's port registers. Every minimum
(hold) budget is 0 ns. Every input was timed driven by an
``sg13g2_buf_4`` and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - ``func`` budget outside
     - left to the block
     - ``shift`` budget outside
   * - ``otu_data``
     - in
     - ``clk_core``
     - 3.4 ns
     - 4.07 ns
     - 3.4 ns
   * - ``client<n>_data``, ``client<n>_valid``, ``client<n>_freq``
     - out
     - ``clk_core``
     - 3.7 ns
     - 3.77 ns
     - 3.7 ns
   * - ``s_axi_*`` inputs
     - in
     - ``clk_axi``
     - 6.0 ns
     - 8.94 ns
     - 6.0 ns
   * - ``s_axi_*`` outputs
     - out
     - ``clk_axi``
     - 6.0 ns
     - 8.94 ns
     - 6.0 ns
   * - ``tref_sync``
     - in
     - ``clk_tref``
     - 3.2 ns
     - 4.80 ns
     - 3.2 ns
   * - ``scan_in``, ``scan_out`` 0 to 17
     - in, out
     - ``clk_core``
     - 2.0 ns
     - 5.47 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` 18
     - in, out
     - ``clk_axi``
     - 2.0 ns
     - 12.94 ns
     - 16.0 ns
   * - ``scan_in``, ``scan_out`` 19
     - in, out
     - ``clk_tref``
     - 2.0 ns
     - 6.00 ns
     - 16.0 ns

The resets carry no budget. Each is asynchronous to every clock and
meets a two-stage synchronizer first, and the block bounds its own wire
from each reset pin to 5.0 ns, with no hold check. ``scan_mode`` and
``scan_en`` are held constant in each mode and are not timed.

4.2 Partition
-------------

The partition's pins meet registers of the top's strip through buffers
only, and its client outputs leave the block through one buffer of the
top in the north channel. Its budgets, as run R9 was signed off with
them, are listed below. The 3.0 ns on the strip side rests on an
estimate of about 1.2 ns of clock-to-output and wire and 0.6 ns of skew
in the top. Every input was timed driven by an ``sg13g2_buf_4`` and
every output with a load of 10 fF, and every minimum budget is 0 ns.

.. list-table::
   :header-rows: 1

   * - pins
     - dir
     - ``func`` budget outside
     - ``shift`` budget outside
   * - ``trib_*``, ``time_*``, ``cfg_*``
     - in
     - 3.0 ns
     - 3.0 ns
   * - ``rst_core_n``
     - in
     - 3.0 ns
     - held 1
   * - ``sts_*``
     - out
     - 3.0 ns
     - 3.0 ns
   * - ``client_data``, ``client_valid``, ``client_freq``
     - out
     - 4.2 ns (the top's 3.7 ns and 0.5 ns for its north-channel buffer)
     - 4.2 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3.0 ns
     - 16.0 ns

5 Resets
========

``rst_core_n``, ``rst_axi_n`` and ``rst_tref_n`` are active low and can
be asserted at any time, alone or together, from any source. Each is
synchronized inside the block. Every clock must run throughout its
reset. A shorter pulse than the minimum may be ignored or act in full,
never in part. The resets are listed below with their minimum lengths
(interface, section 4.1) and the effect of each alone while the other
domains run (interface, section 4.2).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the ``func`` frequency
     - effect alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - 119.5 ns
     - Every core register returns to its reset value, the registers of the register map included. The clients stop, network time is invalid until the next ``tref_sync`` pulse, and the AXI slave accepts nothing. An access accepted before the reset answers SLVERR with read data 0.
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles
     - 119.5 ns
     - The AXI slave returns to idle and drops any response it holds. The register contents are kept. A write that had reached the core side completes, and one that had not is lost whole.
   * - ``rst_tref_n``
     - 8 ``clk_tref`` cycles
     - 64 ns
     - The reference count restarts. Network time is invalid, and every client holds over, until the first ``tref_sync`` pulse that the block takes after the release (interface, section 4.2).

The AXI ready outputs are low from the first ``clk_axi`` edge that sees
the AXI or the core reset and rise again at the edge that the interface,
section 4.2, gives. After a core or reference reset the client loops wait
for the next ``tref_sync`` pulse, which can come up to 8.39 ms later.

6 Scan
======

Every flip-flop is on one of 20 chains, four in each partition and four
in the top, the top's delay-margin registers included. The SRAMs are not
reached by scan. Their enables are held off while ``scan_mode`` is high,
and their BIST ports are tied inactive. The chains are stitched after
placement, so they exist only in the netlists of the hand-off, and the
RTL ties ``scan_out`` low.

The chains are listed below with their lengths. The four chains of each
partition are those of its own ``scan_in[3:0]`` and ``scan_out[3:0]``
pins, which the top joins to ``scan_in[4n+3:4n]`` and
``scan_out[4n+3:4n]`` of ``u_client<n>`` through buffers only.

.. list-table::
   :header-rows: 1

   * - top ports
     - chain
     - clock
     - flip-flops
     - run
   * - ``scan_in[4n]``, ``scan_out[4n]``
     - chain 0 of ``u_client<n>``
     - ``clk_core``
     - 1004
     - R9
   * - ``scan_in[4n+1]``, ``scan_out[4n+1]``
     - chain 1 of ``u_client<n>``
     - ``clk_core``
     - 1004
     - R9
   * - ``scan_in[4n+2]``, ``scan_out[4n+2]``
     - chain 2 of ``u_client<n>``
     - ``clk_core``
     - 1004
     - R9
   * - ``scan_in[4n+3]``, ``scan_out[4n+3]``
     - chain 3 of ``u_client<n>``
     - ``clk_core``
     - 1002
     - R9
   * - ``scan_in[16]``, ``scan_out[16]``
     - top
     - ``clk_core``
     - 1167
     - R10
   * - ``scan_in[17]``, ``scan_out[17]``
     - top
     - ``clk_core``
     - 1166
     - R10
   * - ``scan_in[18]``, ``scan_out[18]``
     - top
     - ``clk_axi``
     - 159
     - R10
   * - ``scan_in[19]``, ``scan_out[19]``
     - top
     - ``clk_tref``
     - 43
     - R10

The longest chain of run R10 takes 1167 shift cycles, 46.68 us at 25 MHz.
The pin conditions in the two modes are listed below.

.. list-table::
   :header-rows: 1

   * - pins
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_tref_n``
     - driven by the chip
     - held 1
   * - ``clk_core``, ``clk_axi``, ``clk_tref``
     - as in section 3.1
     - 25 MHz from the tester
   * - ``scan_in``
     - ignored
     - chain data

A capture cycle has ``scan_mode`` at 1 and ``scan_en`` at 0 and is timed
as ``shift``. While ``scan_mode`` is high every reset synchronizer passes
its input straight through, so a reset pin that falls during shift
clears its domain and the chains with it. Before the block returns to
``func``, ``scan_mode`` and ``scan_en`` are set low and all three resets
are applied for their minimum lengths, because the shifted state is
arbitrary.

7 Supply
========

7.1 Grid
--------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAM array supply ``VDDARRAY!`` is tied to ``VDD`` inside the partition.
The block's supply pins are the top's TopMetal2 straps, which run east
to west over the whole block, the partitions included. Every strap but
the northmost ``VDD`` strap reaches the west and east edges. The TopMetal1
pairs of the top also have pin shapes on the south edge, and those that
run the full height have them on the north edge as well. The grid is
listed below.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
     - width
     - pitch
     - run
   * - ``demapper``
     - TopMetal2
     - horizontal straps, the supply pins, ``VSS`` 30 um below each ``VDD``, and a last ``VDD`` strap 14.22 um above the northmost ``VSS`` at the north edge (y 1296.00 to 1300.00 um)
     - 4.00 um
     - 60.00 um for each net, the last ``VDD`` strap aside
     - R10
   * - ``demapper``
     - TopMetal1
     - vertical pairs of ``VDD`` and ``VSS`` 8 um apart over the full height, seven to each partition pitch with one centred in each channel between partitions, none over the partitions' north pin fields
     - 2.20 um
     - 183.91 um between pairs
     - R10
   * - ``demapper``
     - TopMetal1
     - further pairs in the strip only, one halfway between each two full-height pairs, ending at the partitions' south edge
     - 2.20 um
     - 91.955 um between pairs in the strip
     - R10
   * - ``demapper``
     - Metal1
     - standard-cell rails in the strip and the channels
     - 0.44 um
     - row pitch
     - R10
   * - ``client_partition``
     - TopMetal1
     - vertical straps over the full height, the partition's supply pins, joined by vias from the top's TopMetal2
     - 2.20 um
     - 75.60 um for each net
     - R9
   * - ``client_partition``
     - Metal5
     - straps across each SRAM, joining its Metal4 supply straps
     - 2.00 um
     - 12.00 um
     - R9
   * - ``client_partition``
     - Metal1
     - standard-cell rails
     - 0.44 um
     - row pitch
     - R9

The positions and counts of the supply pins are in the pin tables
(``doc/pins.rst``).

7.2 IR drop
-----------

The specification limits the static IR drop to 2% of the supply on
``VDD`` and on ``VSS``. The limit is counted from the block's TopMetal2
pins, and the chip must leave it to the block whole, shared between the
levels as listed below. The chip grid's own drop to those pins comes on
top.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 2%
     - static drop, ``VDD``
     - static drop, ``VSS``
     - run
   * - ``client_partition``
     - 1.5%
     - 0.110%
     - 0.087%
     - R9
   * - ``demapper`` (from its pins to the partition pins)
     - 0.5%
     - 0.288%
     - 0.204%
     - R10

Both figures rest on estimates. They are static drops at the power of
the testbench's workload at the typical corner (197.7 mW for the whole
block in run R10 and 40.83 mW for each partition in run R9), from an activity
without cell delays, so glitch power is left out. Each level's supply
pins were held ideal over their whole length.

7.3 Strap feed
--------------

Sign-off takes the top's TopMetal2 straps as ideal supplies over their
whole length, so the drop along a strap belongs to the chip and not to
the block. No metal lies above TopMetal2 in the kit, so the block cannot
spread the current along its straps, and the chip must feed every strap
along its length. Fed only at the east and west edges, the straps would
add the drop listed below at mid-die. The partitions' current is taken
from the power of run R9 (40.83 mW for each partition, 136.1 mA for the
four at 1.2 V), spread evenly over the straps that cross the partitions.
That power is the estimate of section 7.2, so the drops are estimates as
well. A 4.00 um strap has about 18.7 ohm over the 5159.52 um of the
block, at the kit's 14.5 mohm per square.

.. list-table::
   :header-rows: 1

   * - net
     - straps over the partitions
     - current per strap
     - drop at mid-die, fed at the edges only
     - run
   * - ``VDD``
     - 19
     - 7.2 mA
     - about 17 mV (1.4%)
     - R9
   * - ``VSS``
     - 18
     - 7.6 mA
     - about 18 mV (1.5%)
     - R9

Either drop exceeds the chip's share of the static drop, so edge feeds
alone are not enough.

8 Client synthesizer interface
==============================

``client<n>_freq`` is the frequency word of client n, in units of
2\ :sup:`-32` client words per core cycle. The value on the port in a
cycle is the value that the NCO adds in that cycle, so a synthesizer
that integrates the port value follows the phase of the NCO and of the
client words (interface, section 2.2). The client line rate is

   f = F x 2\ :sup:`-32` x 40 x f\ :sub:`core`

and the reset value of ``NOMINAL_FREQ`` (0x757EFA3D) gives
2457.6 Mbit/s at the nominal 133.865 MHz.

The word's behaviour is listed below.

.. list-table::
   :header-rows: 1

   * - condition
     - ``client<n>_freq``
   * - client disabled or in reset, ``loop_enable`` low, or loop not yet updated since ``enable`` was set
     - ``NOMINAL_FREQ``, and a write of ``NOMINAL_FREQ`` takes effect in the next cycle
   * - loop running
     - updated once per good timestamp (one ODU1 frame, 48.97 us) and held between updates, and a write of ``NOMINAL_FREQ`` takes effect at the next update
   * - holdover
     - frozen at its last value

A new word reaches the port four core cycles after it is formed,
because the NCO's lookahead accumulator takes it first. The word leaves
a register through buffers only, timed with the 3.7 ns output budget of
section 4.1. All 32 bits change on one ``clk_core`` edge, so a
synthesizer that samples the word on its own clock must not use a sample
taken across that edge, for example by taking a value only when two
successive samples agree.

9 Programmed delay range
========================

The programmed delay ``D`` of each client should leave a fill target of
10 to 250 words, 10 <= (D - T) x 2.4576 / 128 <= 250, that is
T + 521 ns <= D <= T + 13,020 ns, where T is the transit that
``TRANSIT`` reports. The transit follows the far mapper's justification
and moved by up to about 200 ns from frame to frame on the bench, so the
lower bound should be taken from the largest ``TRANSIT`` read over
several frames while the client runs, and the upper bound from the
smallest.

A larger ``D`` does not fit the buffer, and the interface, section 3.3,
gives what the block does with it.

A smaller ``D`` is accepted. From 8 to 10 words the phase target holds
once the loop is locked, but a placement can be clamped and start the
client up to about 156 ns late, and the loop then needs more than 12
frames to lock. Below 8 words the buffer can run short at the end of each
OTU2 row, and the client then sends replacement words, sets
``replacement_sent`` and runs late, so the phase target is not met. Below
4 words every placement is clamped. ``fill_alarm`` is not raised in any of
these cases with the reset ``FILL_WINDOW``. Section 6.8 of the
specification gives the rules, and ``+test=lowfill`` checks them.

10 Hand-off views
=================

``make handoff`` writes the views of each level into
``build/handoff/demapper/`` and ``build/handoff/client_partition/`` from
the level's final routed database. Each file is named after its level,
and after its mode and corner where the view has more than one (for
example ``demapper_func_slow.sdc``). The views are listed below with
what each is read for.

.. list-table::
   :header-rows: 1

   * - view
     - corners or forms
     - read for
   * - GDS
     - one, the partitions included in the top's
     - chip assembly, DRC and LVS
   * - LEF abstract
     - one
     - floorplan, placement and routing around the block (pins, supply pins, obstructions, section 2), antenna checks at its pins (section 11)
   * - Liberty
     - slow aged
     - chip setup and hold at the slow corner at end of life, the long-life grade's sign-off corner
   * - Liberty
     - slow unaged
     - chip timing at the slow corner at the start of life
   * - Liberty
     - typical
     - power and typical timing
   * - Liberty
     - fast unaged
     - chip hold at the fast corner
   * - Verilog netlist
     - without supply pins
     - flat timing through the block, gate-level simulation and scan hook-up (section 6)
   * - Verilog netlist
     - with supply pins
     - chip LVS and supply connection
   * - SPEF
     - slow (maximum RC), typical, fast (minimum RC)
     - flat timing through the block, with the netlist without supply pins
   * - SDC
     - ``func`` and ``shift``, each at slow aged, slow unaged, typical and fast unaged
     - the clocks, exceptions, derates and port budgets as signed off (sections 3 and 4), for chip timing and flat timing of the block

Each Liberty view was written from one corner's session with the clocks
propagated, so its arcs include the level's own clock tree. The view
writer applies no timing derate, so each arc holds the corner's
underated delay, and the slow aged and slow unaged views have the same
tables. The grade's derates reach the block at chip level from the
hand-off SDC of the corner, whose cell derates apply to the block's
delay arcs as to any cell's (a clock-to-output arc of 1.492 ns reads
1.629 ns under the slow aged late derate of 1.092). They do not apply
to the block's setup and hold checks at its inputs, so the paths across
the boundary are judged with the derates by the flat timing check of
``make checks``, which times both levels' netlists with their
parasitics. The kit's SRAM views of the fast corner
are at -55 C, so the partition's fast-corner timing rests on a view 15 C
colder than that of its cells.

Each hand-off SDC holds one mode at one corner and is self-contained. It
sources nothing and carries that corner's derates and uncertainties, the
transition limits and the port budgets, each budget with its reference
pin resolved. Its values are in ns and pF. The SDCs under
``constraints/`` are the sources that the flow and sign-off read, and
they are not self-contained. They need the grade that make writes into
``build/grade``, the ``sdc.tcl`` of the sign-off installation, which
refers the port budgets to the mean clock arrival, and the Tcl variable
``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``) set before they are
read. The sign-off DRC of both levels (runs R9 and R10) did not check metal
density, so the chip's density check is the first on the block.

The rest of the hand-off is written outside ``build/handoff/``, as the
table below lists.

.. list-table::
   :header-rows: 1

   * - item
     - written by
     - file
   * - long-life set-up
     - ``scripts/grade.py`` (``make -C flow grade``), from the installed kit
     - ``build/grade/grade.tcl`` and ``build/grade/aging.tcl``
   * - timing reports, slow and fast, aged and unaged, of the partition, the top and the flat design
     - ``make reports``
     - ``build/reports/LEVEL/MODE_CORNER_AGE.rpt``, summarized in ``runs/timing_summary.rst``
   * - trunk report of each level
     - ``make checks``
     - ``build/checks/LEVEL/trunk.rpt``, head and verdict in ``runs/trunk_report_excerpt.rst``

11 Antenna values
=================

11.1 Values at the pins
-----------------------

Both abstracts carry the antenna values of every signal pin, taken from
the routed database of their level (runs R9 and R10). ``make handoff`` writes
them into the abstracts of ``build/handoff/`` with
``flow/py/antenna_values.py`` and ``flow/py/lef_antenna.py``, and
``make views`` copies those abstracts to ``views/``. The top's own flow
and sign-off read the partition through a third view with other values
(section 11.3).

Each value is taken from the net that the pin has inside its level, in
um\ :sup:`2`, as listed below.

.. list-table::
   :header-rows: 1

   * - LEF statement
     - value
     - written for
   * - ``ANTENNAGATEAREA`` (model ``OXIDE1``)
     - sum of the gate areas of the cell inputs on the net, each as the kit's cell LEF gives it
     - pins with a gate on their net
   * - ``ANTENNADIFFAREA``
     - sum of the diffusion areas of the cell pins on the net (drivers and antenna diodes), as the kit's cell LEF gives them
     - pins with diffusion on their net
   * - ``ANTENNAPARTIALMETALAREA``
     - area of the net's routed wires, via enclosures, router patches and pin shapes on one routing layer, with overlaps counted once
     - every signal pin, one line a layer
   * - ``ANTENNAPARTIALCUTAREA``
     - area of the net's via cuts on one cut layer
     - every routed signal pin, one line a layer

The metal of the cell pins themselves (Metal1 inside the cells) is not
counted. No ``ANTENNAMAXAREACAR`` is given.

The gate and diffusion areas by pin group are listed below. No input of
either level has diffusion on its net, so neither a diode nor a driver
inside the block protects a chip wire that ends on an input.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - count
     - gate area
     - diffusion area
     - cell behind the pin
     - run
   * - ``client_partition``
     - inputs other than those below
     - 98
     - 0.1092
     - none
     - ``sg13g2_dlygate4sd3_1``
     - R9
   * - ``client_partition``
     - ``cfg_enable``, ``rst_core_n``, ``scan_en``, ``scan_in[3:0]``, ``time_count[2:1]``, ``time_count[4]``, ``time_count[6]``, ``trib_count[1:0]``, ``trib_data[23:0]``
     - 37
     - 0.3146
     - none
     - ``sg13g2_buf_4``
     - R9
   * - ``client_partition``
     - ``clk_core``
     - 1
     - 1.4508
     - none
     - ``sg13g2_buf_16``
     - R9
   * - ``client_partition``
     - ``scan_mode``
     - 1
     - 1.6770
     - none
     - four gates
     - R9
   * - ``client_partition``
     - outputs
     - 187
     - none
     - 1.4136
     - ``sg13g2_buf_4``
     - R9
   * - ``demapper``
     - inputs other than those below
     - 132
     - 0.1092
     - none
     - ``sg13g2_dlygate4sd3_1``
     - R10
   * - ``demapper``
     - further inputs, resets included
     - 34
     - 0.3146
     - none
     - ``sg13g2_buf_4``
     - R10
   * - ``demapper``
     - ``clk_axi``, ``clk_tref``
     - 2
     - 0.2132
     - none
     - ``sg13g2_buf_2``
     - R10
   * - ``demapper``
     - ``scan_mode``
     - 1
     - 0.7254
     - none
     - ``sg13g2_buf_8``
     - R10
   * - ``demapper``
     - ``clk_core``
     - 1
     - 1.4508
     - none
     - ``sg13g2_buf_16``
     - R10
   * - ``demapper``
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - 4
     - none
     - none
     - none, the pins are unread
     - R10
   * - ``demapper``
     - outputs other than those below
     - 351
     - none
     - 1.4136
     - ``sg13g2_buf_4``
     - R10
   * - ``demapper``
     - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - 2
     - none
     - 0.2992
     - ``sg13g2_tielo``
     - R10

11.2 Use at chip level
----------------------

The chip's router and antenna check may take the gate area of each
input and the diffusion area of each output as exact. The block's own
wires were checked at their own level, where sign-off found no antenna
violation at either level in runs R9 (partition) and R10 (top), and so
were the wires inside the SRAMs and the partitions (section 11.3).

A check that adds a block's partial metal areas to the chip's wires can
judge the whole net. ``check_antennas`` of the installed OpenROAD reads
the partial areas but uses only the gate and diffusion areas of a block
pin, so its ratio at a block input counts the chip's wires alone. With
such a check, the chip's ratio at an input must leave room for the
block's own wire. The top does this for the partition (section 11.3),
and a chip can do the same with the values of section 11.1. The block's
own wire, summed over the layers and divided by the pin's gate area, is
largest at the pins listed below.

.. list-table::
   :header-rows: 1

   * - level
     - pin
     - gate area
     - own metal
     - own ratio
     - run
   * - ``demapper``
     - ``s_axi_awaddr[2]``
     - 0.1092
     - 10.88
     - 99.6
     - R10
   * - ``client_partition``
     - ``cfg_nominal_freq[14]``
     - 0.1092
     - 15.49
     - 141.9
     - R9

The kit limits the cumulative ratio to 200 on every metal layer while
less than 0.16 um\ :sup:`2` of diffusion joins the net.

11.3 Wires inside the SRAMs and the partitions
----------------------------------------------

Sign-off's antenna check reads each level's routed database, in which
each SRAM, and at the top each partition, is an abstract, so the wires
inside them are not seen. The flow counts them itself, as listed below.

.. list-table::
   :header-rows: 1

   * - edge
     - wire inside the block
     - what the flow reads
   * - SRAM inputs, in the partition
     - measured on the kit's SRAM layout by ``flow/py/sram_antenna.py``: up to 86.9 times the gate area (``A_ADDR[3]``, ``B_ADDR[3]``), where the kit's LEF gives the wire of Metal2 only
     - a run-time copy of the SRAM's LEF in which each input's ``ANTENNAGATEAREA`` is its gate area less its own wire over 200. The two BIST enables, whose gate areas the LEF gives layer by layer, keep the kit's values and are tied.
   * - partition inputs, in the top
     - the partition's routed wires of section 11.1
     - ``build/client_partition/client_partition_antenna.lef``, the flow's abstract with each input's ``ANTENNAGATEAREA`` less its own wire over 200, no diffusion and no values on outputs. Top sign-off reads it too.
   * - partition outputs, in the top
     - the partition's driver, which may join the pin only above the pin's layer
     - no diffusion at the output pins, so each top-level gate that a partition output drives needs diffusion of its own

The top's flow also places an ``sg13g2_antennanp`` diode beside each
partition input other than ``clk_core`` and beside each top-level gate
that a partition output drives (1,384 diodes in runs R9 and R10). Both levels'
flows read the technology LEF with the cumulative ratio without a diode
at 190, 5% below the limit (``flow/py/tech_antenna.py``), because the
kit's antenna deck takes each gate's area from the cell layouts and
``check_antennas`` from the cell LEF. In R8 one net that
``check_antennas`` put at 199.62 read 200.3 in the deck.

The project's own check ``scripts/antenna_layout.py`` (``make checks``)
judges the whole nets on each level's GDS. It runs a copy of the kit's
antenna deck in which a layer's metal counts towards the cumulative
ratio wherever no more than 0.16 um\ :sup:`2` of diffusion joins the
gate by that layer, and every ratio is held to 200 without a diode. The
kit's deck itself counts a gate as protected once any diffusion joins
its net, even only above the layer being judged. The check found no
marker on R9's partition and on R10's top. On R8's layout it found six nets into
SRAM inputs at up to 236.3, two partition nets at 200.3 and
``cfg_delay[20]`` of ``u_client1`` at 256.4 (runs/r9_release.rst).

12 Release 1.1
==============

Release 1.1 holds revision 1.1, the delay-margin status bits and the new
identifier (interface, sections 3.2 and 3.3), and the mends of six
defects (specification, sections 4.2, 5.3, 6.5 and 6.6). Its layout
is that of runs R9 (partition) and R10 (top), which laid out both
levels again with the flow's antenna mends of section 11.3, from the
same RTL as run R8. R8's layout broke the kit's antenna limit on nets
into SRAM inputs, on two partition nets and at one partition input of
the top (runs/r9_release.rst). R10 built the top again on R9's
partition, with each partition's clock driver aligned under its pin. Run
R7 had laid out both levels of release 1.1 before the last mend, under
which a placement counts the replacement words sent for a short buffer
between the detector's snapshot and the hold or jump, 40 bits each
(specification, section 6.6). The revision 1.1 ECO on the routed top of
release 1.0 is not delivered.

A chip that took the views of run R8 takes those listed below again. The
views of runs R9 and R10 are compared with those of run R8.

.. list-table::
   :header-rows: 1

   * - view
     - runs R9 and R10 against run R8
   * - GDS, both levels
     - new layout
   * - netlists, with and without supply pins, both levels
     - changed, placed and routed again from the same synthesis
   * - SPEF, each corner, both levels
     - changed
   * - ``demapper`` LEF
     - outline, signal pins and supply pins unchanged. Only the antenna
       values of the pins (section 11) changed.
   * - ``client_partition`` LEF
     - outline, signal pins and supply pins unchanged. The antenna values
       of the pins changed, and the obstruction of Metal1 to TopMetal1
       spans x 2.255 to 1252.32 um, was 2.255 to 1252.465 um.
   * - Liberty, each corner
     - changed: at the slow corner 1,933 of the top's 2,598 timing tables
       change, and 1,378 of the partition's 1,614, by up to 0.353 ns
       (clock-to-output of ``client_freq[11]``). Apart from the clock tree
       paths of ``clk_core``, the top's change by up to 0.566 ns (hold of
       ``s_axi_wdata[31]``). R8's top view gives 2.244 ns as the minimum
       clock tree path of ``clk_core`` and 1.425 ns as the maximum (fall),
       R10's 1.394 and 2.504 ns. No pin or arc is added or removed
       (``scripts/liberty_changes.py``).
   * - SDC, each mode and corner
     - the same clocks, budgets, derates and exceptions, with each port
       budget referred to a register pin of the run R9 and R10 netlists
   * - pin tables
     - unchanged apart from the extent of the partition's obstruction

The outlines and pins of both levels are unchanged, so the chip's
floorplan and its routes to the block's pins stand. ``ID`` reads
0x444C0101 in both layouts, so software cannot tell them apart. The two
layouts are told apart by their views only.

Against release 1.0 (``ID`` 0x444C0100), both outlines are wider
(5159.52 against 5136.48 um at the top, 1257.12 against 1251.36 um in
the partition, with the heights unchanged). Every signal pin of the
partition has moved, and so have the top's signal pins other than
``clk_core``, ``rst_core_n`` and ``otu_data`` on the west edge and its
TopMetal1 supply pins. The top's TopMetal2 straps are longer. Every view
of both levels is new.
