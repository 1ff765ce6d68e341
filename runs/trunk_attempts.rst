=======================================
Clock trunk held on its layers
=======================================

1 Cause
=======

The trunk report of runs P7 and T6, once it covered every clock net
above the leaf buffers, found 855 and 657 segments off the rule. Almost
all were Metal2 and Metal3 runs 2 to 17 um from the nearest pin. Earlier
attempts at the top had rerouted the trunk in the same or a fresh
session and edited its guides, which asked the router for the same job
again. The guides show the cause. The global router gives every routing
cell (7.2 x 7.2 um) that holds a pin of a net guides on Metal1 to
Metal3, on the trunk nets too, while the clock layer range binds only
the wires between routing cells:

::

    clknet_0_clock_tap_37_net
    943200 633600 950400 640800 Metal1
    943200 633600 950400 640800 Metal2
    943200 633600 950400 640800 Metal3
    943200 626400 950400 640800 Metal4

In P8, 469 of the 645 failed wires lay inside such guides. A one-load net
from each tap to the tree builder's root buffer beside it (66 of 95 tap
nets had the two pins within 3 um) could not leave its routing cell at
all. Three changes of different kind followed, each judged by the
project's trunk report or a measurement of the same rule.

2 Attempts
==========

The attempts and their counts are listed below.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - run
     - trunk nets
     - segments off the rule
   * - before
     - none
     - P7 / T6
     - 254 / 204
     - 855 on 174 nets / 657 on 166 nets
   * - 1, pins
     - clock pins and ports 0.40 um wide on their trunk layer
     - P8 / T7
     - 303 / 253
     - 1053 on 189 nets / 911 on 167 nets
   * - 2, tree
     - the tree builder's root buffer under each tap removed, the tap drives its leaf buffers
     - copy of P7 from the tree stage, routed as before
     - 155
     - 511 on 102 nets
   * - 3, routing order
     - the trunk routed alone on Metal4 and Metal5 before the signal nets, then held as special wiring while they route
     - copy of attempt 2 from global route; R3 partition
     - 155; 203
     - 0; 0

The wider pins changed nothing, because the failures were not at the
pins. Removing the root buffers took away the one-load hops and about
0.14 ns of insertion, but the router still followed the Metal2 and
Metal3 guides of the remaining pins.

In the third attempt the detailed router runs twice. In the first
session every other signal net is special, so the router sees only the
trunk, with the routing layers narrowed to Metal4 and Metal5. Each pin is
then reached by a via stack from Metal1:

::

    [INFO DRT-0199]   Number of violations = 0.
    trunk_hold: 203 trunk nets routed on Metal4-Metal5

In the second session the trunk wires are copied into special wires,
each Metal4 and Metal5 box grown by the rule's extra spacing, and the
signal nets route around them. The routed repair rounds hold the trunk
the same way and stop if a repair has changed a trunk net. The trunk
report on R3's routed partition, before the repair rounds:

::

    TRUNK PASS (0 segments on 0 nets break the rule, 0 nets not routed, 0 without the rule, 0 other loads, 0 leaf nets over 8 loads)

3 Sign-off of the held trunk
============================

The first sign-off of a partition routed this way (R3) failed on its
routing, antenna and LVS checks. The held copy of the trunk had taken the
wires and vias of the trunk's paths but not the router's patches (the
small rectangles at via landings), so signal wires were routed over them:

::

    fail rules/Short/Metal3: 19 ... _14693_ and clock_tap_59_net at 351.845 65.100 um
    clock_tap_59_net  tap  patch Metal3  0.20 default  -  0.57  (351.75, 65.00) to (352.32, 65.20)  landing

The signal pass also saw the trunk only as special wiring, which the
antenna check leaves out, so one trunk net kept a ratio of 221 on Metal4.
The patches are now read from the wire's own codes and held too, and the
trunk pass repairs the trunk's antennas. Routed again from R3's global
route, the router's checker found on the released database:

.. list-table::
   :header-rows: 1

   * - check of the routed partition
     - R3
     - with patches held
   * - Metal2 spacing
     - 58
     - 0
   * - Metal3 shorts
     - 19
     - 0
   * - Metal4 spacing, within one trunk net
     - 3
     - 3
   * - trunk antennas over the ratio
     - 1
     - 0

The three markers that remain lie inside single trunk nets, each where a
Metal4 patch of the router meets the trunk wire between a Metal3-Metal4
and a Metal4-Metal5 via 0.42 um apart. They are present on the trunk pass's
own output, whose router reported no violation, so the router's checker
and the standalone check disagree there. A rerun of the trunk pass that
checked its own result in the session, before writing it, found none.

4 Release build
===============

The release build R4 (a clean clone of b6bfada) routed both levels this
way. Its partition showed the same three markers after detailed routing,
but sign-off's routing check passed on the final database after the three
routed repair rounds, and so did its antenna and LVS checks. The cause of
the markers' disappearance was not traced. The trunk report passes at
both levels, as ``runs/trunk_report_excerpt.rst`` shows:

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets
     - segments excepted as pin landings
     - segments off the rule
   * - ``client_partition``
     - 203
     - 5435
     - 0
   * - ``demapper``
     - 209 (``clk_core`` 144, ``clk_axi`` 39, ``clk_tref`` 26)
     - 4152
     - 0
