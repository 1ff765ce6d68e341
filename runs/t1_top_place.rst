====================================
T1: first placement of the top level
====================================

1 Run
=====

The top was synthesized with the partition as a black box (11,238 cells,
191,291 um2), its 2,335 flops swapped to scan flops, and placed in a
4778.40 x 1213.38 um outline (3.94:1) with the four partitions as blocks
from P1's abstract and slow timing view. The strip along the south edge
is 159 um high and runs at 30% utilization.

2 Result
========

Timing meets with ideal clocks. The report's own lines are shown below.

::

   worst setup slack                 0.160 ns
   total negative slack              0.000 ns
   worst hold slack (ideal)          0.292 ns
   standard cells                    13294

The worst path runs from the overhead unit's ``row_word[0]`` to the
tributary link register ``g_link[3].u_trib_link.d[25]``, the longest wire
of the strip, and the aligner's barrel shift (``frame_offset[1]`` to
``aligned_data[28]``) follows at +0.170 ns.

3 Caveats
=========

The partition's view came from its placement stage, not from a routed
database, so these figures are estimates. Clocks were ideal, and the
channel rows and port buffers were not built yet.
