===========================================
P7 and T6: both levels at full sign-off
===========================================

1 Runs
======

P7 is the partition built from an empty build folder with every register
kept and one Liberty mapping, and its timing views written with
propagated clocks. T6 is the top built on P7's views. Both were built on
eight threads from the content of commit 43d799f and judged by a full
``signoff run ... --record``; the partition run is in
``build/signoff/client_partition``, the top run in
``build/signoff/demapper``.

2 Partition
===========

``client_partition`` signs off::

   PASS  slack        30 of 30 items passed, 76 s
   PASS  rtl          7 of 7 items passed, 426 s
         note: not a full proof: 2 of 13147 compare points rest on 20000
         random cycles (u_detector.headroom_words[41], u_detector.target_words[24])
   PASS  drc          3 of 3 items passed, 813 s
   SIGNOFF PASS client_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path after detailed routing was no longer the GMP
accumulator but ``enable_q`` to ``u_buffer.write_data[31]``, through a
chain of ``sg13g2_buf_1`` fanout buffers from placement repair (-0.403 ns
extracted). The first ECO round sized 50 drivers, the second read
+0.012 ns, and the third had nothing to repair.

The figures of the partition are compared with run P5 below.

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - P7
   * - setup slack, slow aged (ns)
     - -0.186 (2 endpoints)
     - +0.061
   * - hold slack (ns)
     - +0.062
     - +0.066
   * - registers differing from the RTL
     - 724 of 3766
     - none
   * - synthesized cells
     - 25,565
     - 27,736
   * - cell area without fill (um2)
     - 463,204
     - 493,700
   * - outline (um)
     - 1174.08 x 1031.94
     - 1196.64 x 1062.18
   * - power, workload, typical (mW)
     - 39.3
     - 41.2
   * - TMR copies, closest (um)
     - 6.24
     - 12.48
   * - trunk segments on Metal2 or Metal3
     - 72 on 26 nets
     - 61 on 20 nets

3 Top
=====

The top's floorplan follows the wider partition: 4916.64 x 1254.96 um
(3.92:1), with the TopMetal1 supply pairs at a pitch of 175.23 um, seven
to a partition, clear of the north pin fields (900.38 to 1004.26 um).
Global routing had no overflow in either session. The first ECO round
read -0.022 ns of hold and mended it, and the second had nothing to
repair::

   route_eco: extracted setup 0.540 ns, hold -0.022 ns, 0 pins over an electrical limit
   route_eco: extracted setup 0.534 ns, hold 0.070 ns, 0 pins over an electrical limit
   route_eco: nothing to repair

The sign-off result of the top is given in section 4.

4 Sign-off of the top
=====================

``demapper`` signs off, with the levels check reading the partition's
passing run::

   PASS  slack        36 of 36 items passed, 56 s
   PASS  drc          3 of 3 items passed, 1525 s
         note: black boxes, not checked inside: client_partition (passed in
         build/signoff/client_partition/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS demapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures are compared with run T3 below. T3 was built on the P3
views written with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - T3
     - T6
   * - setup slack, slow aged (ns)
     - +0.057
     - +0.534
   * - hold slack, worst mode and corner (ns)
     - +0.004
     - +0.016 (shift, fast)
   * - pins over the slew limit
     - 41
     - 0
   * - cell area without fill (um2)
     - 290,355
     - 295,041
   * - hold buffers, share of cell area
     - 3.04%
     - 1.24%
   * - static IR drop (limit 0.5%)
     - 0.12%
     - 0.46%
   * - power, workload, typical (mW)
     - 187.9
     - 196.0
   * - outline (um)
     - 4826.40 x 1224.72
     - 4916.64 x 1254.96

The own checks on P7 and T6 pass, except the trunk report. Flat timing
of the top with its four partitions and their parasitics reads setup
+0.057 ns and hold +0.185 ns at the slow corner, setup +1.496 ns and hold
+0.069 ns at the fast corner in the functional mode, and hold +0.158 and
+0.016 ns in shift mode. The flat clock-tree check reads an insertion of
2.867 ns, skew of 0.247, 0.246 and 0.225 ns at the slow, typical and fast
corners, and a worst clock slew of 0.187 ns over 27,758 pins. The trunk
report finds 61 segments on 20 nets of the partition and 251 on 68 nets
of the top off the trunk rule, on Metal2 and Metal3 and, for 12 segments
of the top, on Metal4 at minimum width.

The top's static drop rose from 0.12% to 0.46%, against its share of
0.5%, because the TopMetal1 pairs now stand 175 um apart where the
stripes stood 37.8 um apart. The worst point is a hold buffer at the
strip's west end.

5 Release rebuild
=================

R2 is a clean clone of commit f13e635, whose build inputs equal those of
43d799f, built and judged by ``make signoff`` on eight threads from an
empty build folder in 99 minutes. Both levels reached SIGNOFF PASS, and
the record check of each found its figures within 2% of
``runs/signoff.csv``. The own checks gave the figures above, and
``make signoff`` failed on the trunk report alone::

   SIGNOFF PASS client_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS demapper: 30 passed; not applicable: lock, frozen, rebuilt, faults
   CHECKS FAIL: trunk,client_partition trunk,demapper

The lock check had no locked limits to compare in that clone's folder.
