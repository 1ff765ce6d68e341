=====================================================
T4 and T5: top routing on the P5 and P6 partitions
=====================================================

1 Runs
======

T4 is the top rebuilt on the partition views of run P5, first with the
committed flow of run T3 and then with the fixes below, ending at commit
3860cf3. T5 is the top on the views of run P6, whose partition is
1189.44 x 1054.62 um against P5's 1174.08 x 1031.94 um. R1, the clean
rebuild of commit 4a0bb5a, stopped at the same place as T4a.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stopped at
     - result
   * - T4a, R1
     - T3's flow
     - global route, incremental pass after repair
     - GRT-0232, 232 overflowed edges in the north channel
   * - T4b
     - client nets kept out of repair, second route in the same session
     - global route
     - GRT-0116, 174 edges, 2.51 m of wire against 1.81 m
   * - T4c
     - second route in a session of its own
     - global route
     - GRT-0116, 188 edges
   * - T4d
     - whole client paths kept out of repair
     - GDS and views
     - no overflow, setup +0.301 ns, hold +0.010 ns extracted
   * - T5a
     - P6 views
     - power grid
     - PSM-0069, grid in pieces
   * - T5b
     - supply pairs in the channels
     - global route, first pass
     - 27 edges in front of the north pin fields
   * - T5c
     - pairs clear of the pin fields
     - global route, first pass
     - 1 edge, capacity 20 and usage 21
   * - T5d
     - Metal3 and Metal5 reserves 30% and 5%
     - first ECO round
     - GRT-0232 after 183 hold buffers on client ports

2 North channel
===============

The T3 flow repaired the top at global route with the incremental router.
On the P5 views that pass ran for 20 minutes and ended with::

   [ERROR GRT-0232] Routing congestion too high.
   violation type: Horizontal congestion
       srcs: net:client2_freq[29]
       comment: capacity:0 usage:1 overflow:1

The overflowed client nets ran inside the partitions' outlines, where
every routing layer is blocked, because the north channel in front of
each pin field was full. P5's timing views are written one corner a
session, and their fast clock-to-output is shorter than P3's, so the
repair's hold margin of 0.1 ns added a second ``sg13g2_dlygate4sd3_1`` to
204 client nets, and the legalizer pushed port buffers and antenna diodes
up to 90 um along the 30 um channel. A second route in the same session
kept the first route's usage, so the stage now runs in two sessions: the
first repairs and legalizes, the second routes the repaired placement
from scratch in 6 seconds.

In T4d the three nets of every client path (partition pin, delay cell,
port buffer, port) are kept out of that repair. Their hold stood at
+0.066 ns on placement estimates after the tree stage, and the routed
rounds mend what extraction finds. Slew repair now reads Metal5 at
0.24 fF/um, since the strip's bus wires extract at about 0.20 fF/um
against the platform's 0.086. T4d then needed no ECO change::

   route_eco: extracted setup 0.301 ns, hold 0.010 ns, 0 pins over an electrical limit
   route_eco: nothing to repair

A sign-off run of slack, electrical, clocks, SDC, grid and routing on
T4d (``build/signoff_t4``) passed slack in all 36 items (setup
+0.301 ns, hold +0.007 ns), and electrical reported the pending slew row
of run T3 as stale. DRC, LVS and the other checks were not run on T4.

3 Supply grid and reserves
==========================

On the wider P6 partition, the power-grid check found every TopMetal2
strap unconnected::

   [WARNING PSM-0039] Unconnected instance u_client0/VDD at location (605.400um, 690.090um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The straps over the partitions reach the strip only through TopMetal1
stripes in the 30 um channels between partitions. At the fixed pitch of
75.6 um the channels beside P5 happened to hold both nets' stripes, and
those beside P6 did not. The stripes now come in VDD and VSS pairs 8 um
apart, at a pitch that divides the partitions' pitch, with one pair
centred in every channel. At about 76 um the pairs' via stacks blocked
Metal2 to Metal5 inside the partitions' north pin fields and 27 edges
overflowed there, so the pitch is the smallest that keeps them clear
(174.21 um on P6, seven pairs a partition). One edge was still one track
short in front of a pin field, and the reserves of Metal3 and Metal5 went
from 40% and 10% to 30% and 5%. Global routing of T5 then had no overflow
before and after repair.

4 Client port hold
==================

The first ECO round of T5 found hold short on 183 client ports after
extraction (-0.017 ns at the fast corner) and added a delay cell to each,
which the north channel could not route. The cause was the partition's
timing views, not the ports. They were written with ideal clocks, so
each arc counted from the partition's clock pin without the partition's
own clock tree. ``client_data[0]`` read 0.21 ns after the clock pin at
the fast corner, against 0.70 ns with the clock propagated::

   ideal clocks       values("0.21172,0.26253,0.29052,0.33642,0.41301,0.54039,0.75257");
   propagated clocks  values("0.70384,0.75466,0.78264,0.82855,0.90513,1.03251,1.24469");

The top therefore read the client outputs and the partition's input
checks early by the partition's insertion delay (0.41 to 0.50 ns fast),
which made its hold at the client ports look short and its hold into the
partitions look better than it is. The figures of T3 and T4 at the
partition boundary rest on those views, and only the own flat timing of
T3 timed them as built. The views are now written with propagated
clocks.
