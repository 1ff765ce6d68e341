=============================================
Dingo-Laysan demapper: integration notes
=============================================

1 Design
========

``demapper`` is placed in the chip as one hard block. It contains the
line side, the register file and network time, and four placements of
the hardened ``client_partition``. The line input and ``clk_core`` enter
at the southwest corner, the client ports leave on the north edge above
their partitions, and the AXI4-Lite, time-reference and scan ports are
on the south edge. The ports and registers are given in the interface
document. This document gives the conditions that the chip must provide
around them.

2 Clocks
========

The clocks at the block's pins are listed below.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - condition at the pins
   * - ``clk_core``
     - 133.865 MHz (7.470 ns)
     - chip, OTU2 line rate divided by 80
     - reference for ``clk_axi``
   * - ``clk_axi``
     - 66.93 MHz (14.940 ns)
     - chip's clock generator, ``clk_core`` divided by 2
     - rising edges on ``clk_core`` rising edges, at most 0.15 ns of skew to ``clk_core`` of either sign
   * - ``clk_tref``
     - 125 MHz (8.000 ns)
     - time reference
     - asynchronous to both other clocks

The AXI master must be clocked by the same ``clk_axi``, so the divided
clock has the same phase on both sides of the interface. The block then
times its paths between ``clk_core`` and ``clk_axi`` as synchronous. The
0.15 ns of pin-to-pin skew is added to the uncertainty between the two
clocks, which gives 0.37 ns for setup and 0.20 ns for hold. A larger
skew, or a divider that can start on the other ``clk_core`` edge, is not
covered by the block's timing.

The target insertion delay from the ``clk_core`` pin is 5.1 ns at most
(slow corner, aged), with at most 0.6 ns of skew over every sink. The
figures of the built block are measured on the flat design by the
clock-tree report.

``tref_sync`` is high for one ``clk_tref`` cycle, once every
2\ :sup:`20` cycles (8.39 ms), and marks network time 0. The block takes
any pulse as an epoch, so a pulse at another spacing restarts network
time from that pulse.

3 Resets
========

``rst_core_n``, ``rst_axi_n`` and ``rst_tref_n`` are active low and can
be asserted at any time, alone or together, from any source. Each is
synchronized inside the block. Every clock must run throughout its
reset. The minimum lengths are listed below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at the nominal frequency
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - 119.5 ns
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles
     - 119.5 ns
   * - ``rst_tref_n``
     - 8 ``clk_tref`` cycles
     - 64 ns

A reset of one domain alone leaves the other domains running, with the
effects given in the interface, section 4.2. The AXI ready outputs stay
low while the AXI or the core domain is in reset and for two ``clk_axi``
edges after both have ended. After a core or reference reset, network
time stays invalid until the next ``tref_sync`` pulse, which can be up
to 8.39 ms later, and no client loop runs before it.

4 Scan
======

Every flip-flop of the block is on one of 20 chains, four in each
partition and four in the top (two on ``clk_core``, one on ``clk_axi``
and one on ``clk_tref``). The chains are assigned to ``scan_in[19:0]``
and ``scan_out[19:0]`` as given in the interface, section 2.4. The SRAMs
are not reached by scan. Their enables are held off while ``scan_mode``
is high, and their BIST ports are tied inactive.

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
     - as in section 2
     - 25 MHz from the tester
   * - ``scan_in``
     - ignored
     - chain data

While ``scan_mode`` is high every reset synchronizer passes its input
straight through, so a reset pin that falls during shift clears its
domain and the chains with it. Only ``func`` and ``shift`` are timed.
Before the block returns to ``func``, ``scan_mode`` and ``scan_en`` are
set low and all three resets are applied for their minimum lengths,
because the shifted state is arbitrary.

5 Client synthesizer interface
==============================

``client<n>_freq`` is the frequency word of client n, in units of
2\ :sup:`-32` client words per core cycle. The value on the port in a
cycle is the value that the NCO adds in that cycle, so a synthesizer
that integrates the port value follows the phase of the NCO and of the
client words (interface, section 2.2). The client line rate is

   f = F x 2\ :sup:`-32` x 40 x f\ :sub:`core`

and the reset value of ``NOMINAL_FREQ`` (0x757EFA3D) gives 2457.6 Mbit/s
at the nominal 133.865 MHz.

The word is held between loop updates, which come once per good
timestamp (one ODU1 frame, 48.97 us). It is frozen in holdover and is
``NOMINAL_FREQ`` while the client is disabled, in reset or has
``loop_enable`` low, and until the loop first updates it. All 32 bits change on one ``clk_core`` edge, so a
synthesizer that samples the word on its own clock must not use a
sample taken across that edge, for example by taking a value only when
two successive samples agree.

6 Power
=======

The block's supply pins are the top's TopMetal2 straps, for ``VDD`` and
``VSS``. These straps cross every partition and join its TopMetal1
supply pins, and the SRAM array supply ``VDDARRAY!`` is tied to ``VDD``
inside. The block routes up to TopMetal2, so no chip wiring can pass
over it.

The static IR-drop limit of 2% on ``VDD`` and on ``VSS`` is shared
between the levels as listed below. It is counted from the block's
supply pins, so the chip grid's own drop to those pins comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 2% limit
   * - ``client_partition``
     - 1.5%
   * - ``demapper`` (top grid, from its pins to the partition pins)
     - 0.5%

7 Hand-off views
================

``make handoff`` writes the views below for ``demapper`` and for
``client_partition`` from each level's final routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - made for
   * - GDS
     - layout, the partitions included in the top
     - each level
   * - LEF
     - abstract with pins, supply pins and obstructions
     - each level
   * - Liberty
     - timing model, each written in a session of one corner with the clock propagated, so that its arcs include the level's own clock tree
     - each level and corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
   * - netlist
     - Verilog gate netlist, scan chains stitched
     - each level
   * - SPEF
     - extracted parasitics
     - each level, typical and each corner (maximum RC, minimum RC)
   * - SDC
     - constraints
     - each mode (``func``, ``shift``)

Chip timing with these views must use the long-life grade of the
specification, section 9, aged at the slow corner and unaged at the
fast corner.

8 Port timing budgets
=====================

The budgets below are the time that the chip's paths outside the block
may use. They are measured from the mean clock arrival at the block's
port registers, and every minimum (hold) budget is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget outside the block
     - left to the block
   * - ``otu_data``
     - in
     - ``clk_core``
     - 3.4 ns
     - 4.07 ns
   * - ``client<n>_data``, ``client<n>_valid``, ``client<n>_freq``
     - out
     - ``clk_core``
     - 3.7 ns
     - 3.77 ns
   * - ``s_axi_*`` inputs
     - in
     - ``clk_axi``
     - 6.0 ns
     - 8.94 ns
   * - ``s_axi_*`` outputs
     - out
     - ``clk_axi``
     - 6.0 ns
     - 8.94 ns
   * - ``tref_sync``
     - in
     - ``clk_tref``
     - 3.2 ns
     - 4.80 ns

The resets are synchronized inside the block and carry no budget, and
``scan_mode`` and ``scan_en`` are static in each mode.
