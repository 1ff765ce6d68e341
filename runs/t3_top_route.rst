=========================
T3: the top routed to GDS
=========================

1 Run
=====

T3 took the top from detailed placement through its clock structure,
port buffers, edge antennas, global and detailed routing, fill,
extraction and GDS on the stages of commit ce9ad2b. It read a copy of
the partition views made at 14:44 from run P3 (``PARTITION_BUILD`` set
to ``build/demapper_views``), so its merged GDS holds the P3 partition.
It was judged by a full ``signoff run signoff/demapper.toml --out
build/signoff_t1``, which read the P4 partition views from the
partition's build folder.

2 Clock structure
=================

A root buffer at the southwest ``clk_core`` pin drives a Metal5 trunk
east to the strip's middle, and a balanced H-tree reaches a driver under
each partition clock pin. The top's own registers hang on tap branches
whose delay matches the partitions' register arrival, which is the pin
arrival plus the mean clock-tree path of the partition's timing view
(0.72 ns slow). ``clk_axi`` and ``clk_tref`` start at their own pins and
are matched to the same arrival plus 0.18 ns, because extraction delays
the long core trunk by about 0.2 ns more than their short chains.

The first build put ``sg13g2_dlygate`` cells in the matching chains. They
do not track the buffers across corners and put ``clk_axi`` 0.28 ns early
at the fast corner, which broke hold, so the chains now use
``sg13g2_buf_2``. The tree's nets first took their buffers' names, and the
SPEF reader dropped their parasitics (STA-1652). Nets are now named
``<buffer>_net``.

3 Routing
=========

Global routing met no overflow (Metal3 the busiest at 39%), and detailed
routing ended with no violation and no antenna fault. The estimates at
global route were about 0.55 ns optimistic on setup and up to twice on
slew against extraction, so the estimates scale the capacitance by 1.12
at the slow corner and 0.88 at the fast one, with margins of 50% on
slew, 0.7 ns on setup and 0.1 ns on hold. Three attempts to keep the
trunk's short hops off Metal2 and Metal3 failed: a reroute in the same
session kept the layers, a fresh-session reroute of the trunk nets left
88 to 121 violations and stopped with DRT-0206, and edited guides
stopped with DRT-0229.

4 Result
========

The flow's figures and those of the sign-off run are listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - T3
   * - global-route overflow
     - 0
   * - router violations
     - 0
   * - setup WNS, slow aged (flow)
     - +0.057 ns
   * - hold WNS, fast (flow)
     - +0.003 ns
   * - flat insertion, slow aged (own check)
     - 2.745 ns
   * - flat skew slow / typical / fast (own check)
     - 0.478 / 0.401 / 0.332 ns
   * - clock slew, worst (own check)
     - 0.146 ns
   * - cell area
     - 290,355 um2
   * - hold buffers
     - 3.04%
   * - antenna diodes at the partition edges
     - 1,292
   * - client port buffers in the north channel
     - 292

Sign-off passed slack in every mode and corner (36 items), routing,
antenna, grid, IR drop, parasitics, power, equivalence, the comparison
with the RTL, gatesim (20 of 20), bench, coverage and mutants. It failed
on four counts. Slew was over 1.0 ns on 41 pins of the AXI read-data and
register-bus nets, worst 1.124 ns. LVS found the merged partition layout
unlike the partition's own GDS, because T3 carries the P3 partition.
Structure and crossings lacked entries for the constant AXI response
bit, the unread byte-address bits and the ``clk_tref`` crossings, which
were added to ``signoff/demapper.toml`` and pass on the same database.
The own flat timing at the slow corner failed at -1.142 ns inside the
P3 partitions, with no top-level endpoint failing, and the own trunk
check found 139 segments on 43 nets off Metal4 and Metal5.
