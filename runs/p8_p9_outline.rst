=====================================================
P8, P9 and T7: outline at 52% with the final cells
=====================================================

1 Changes
=========

Run P8 is the first partition built with ``LOOP_WIDTH`` at 20 and a core
sized for the final cells: the synthesized area (431,493 um2) times a
growth of 1.153 at 52% of the free core. The partition became 1251.36 x
1115.10 um (1,395,400 um2), where P7 was 1196.64 x 1062.18 um. Fanout
repair at placement may no longer use ``sg13g2_buf_1``, the clock pin is
0.40 um wide, and the triplicated copies are spread 22 um apart. With 16
um, one copy was legalized 6.9 um towards its neighbour and the
floorplan check failed at 9.1 um. Run T7 is the top on P8's views, with
clock ports 0.40 um wide and the added TopMetal1 pairs in the strip.
Run P9 repeats P8 with trunk buffers of at most seven loads.

2 Fanout trees at placement
===========================

In P7 the enable tree into ``u_buffer.write_data`` ran through ten
stages of ``sg13g2_buf_1`` that placement repair had built. The path met
timing when placed and missed by 0.403 ns once routed. The same placed
database (P7's ``detour_place.odb``) was repaired again with the buffer
set limited in three ways. The figures are placed timing at the slow
corner aged.

.. list-table::
   :header-rows: 1

   * - fanout repair
     - ``enable_q`` to ``write_data[31]``
     - worst slack
     - standard-cell area
   * - as in P7, ``sg13g2_buf_1`` allowed
     - +0.326 ns (10 stages, 8 of them ``buf_1``)
     - +0.043 ns
     - 462,287 um2
   * - ``sg13g2_buf_2`` and up
     - +1.112 ns (10 stages of ``buf_2``)
     - +0.008 ns
     - 468,915 um2
   * - gain-based buffering (``-buffer_gain 4``)
     - +2.487 ns (6 stages, ``buf_2`` to ``buf_8``)
     - +0.825 ns
     - 491,701 um2

Gain-based buffering mended most of all, but it touched 5,878 nets and
took 6.4% more area, which would have pushed the final cells past the
locked die area at 52%. The flow therefore takes ``sg13g2_buf_2`` and
up, for 1.4% of area.

3 Results
=========

The figures below are the flow's own final reports (slow corner aged,
extracted), with sign-off's where it ran.

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - hold
     - insertion, skew (slow)
     - standard-cell area
     - trunk segments off the rule
   * - P7
     - +0.061 ns
     - +0.058 ns
     - 1.322 ns, 0.210 ns
     - 493,704 um2 (59.2%)
     - 855 on 174 nets
   * - P8
     - +0.072 ns (sign-off +0.072)
     - +0.039 ns (sign-off +0.050)
     - 1.567 ns, 0.461 ns
     - 498,013 um2 (52.0%)
     - 1053 on 189 nets
   * - P9
     - +0.071 ns
     - +0.038 ns
     - 1.301 ns, 0.189 ns
     - 497,839 um2
     - not measured
   * - T7
     - +0.548 ns
     - +0.042 ns
     - 2.994 ns (flat own check 3.124 ns)
     - 314,887 um2
     - 911 on 167 nets

P8 passed every sign-off check but the record, whose outline figures
moved on purpose, and the pending row of the die area, which no longer
fails (SIGNOFF FAIL on those two only). Setup at global route read
-0.566 ns, where P7 read -0.027 ns, after hold repair's legalization
moved cells up to 93 um, and the first routed repair round started from
-0.647 ns extracted and ended at +0.072 ns after three rounds.

4 Skew from an antenna diode
============================

P8's skew of 0.461 ns came from one net. Antenna repair had hung a diode
on ``clock_trunk_0_1_net``, which drove eight delay buffers, and the
routed repair counted the diode as a ninth load:

::

    route_eco: 3 nets over the fanout limit split
         6    0.080    0.148    0.234    0.908 ^ eco_fanout_12544/X (sg13g2_buf_4)
         1    0.011    0.056    0.201    1.108 ^ clock_delay_12094/X (sg13g2_buf_2)

The buffer in front of six taps made their sinks 0.26 ns late. P9 tried
trunk buffers of seven loads, which held the skew at 0.189 ns, but a
second diode would have split the net again. Sign-off's fanout check
leaves diodes aside, so the routed repair now counts loads the same way,
and the trunk buffers drive eight loads again.

5 Top
=====

T7 routed with no router violation and met setup by 0.548 ns. Its four
trunk width failures were 0.84 um Metal4 jogs at ``u_client0`` and
``u_client2``, whose origins lay 0.32 um off the 0.48 um Metal4 grid, so
no partition pin met a top track. The partitions now stand on the grid
(20.16 um from the west edge, pitch 1281.60 um). The run was not signed
off in full: its sign-off ran beside P8's, before the partition had been
signed off, so ``lvs`` stopped on the unproven macro and the power check
read the partitions at 0 W.
