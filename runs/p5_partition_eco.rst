======================================
P5: routed ECO rounds on the partition
======================================

1 Run
=====

P5 is the partition rebuilt on commit 7742295 and judged by a full
``signoff run signoff/client_partition.toml --record`` in
``build/signoff/client_partition``. The tap-balance delay buffers stand
20 um apart along the row toward their driver, and the single ECO stage
of P4 became three rounds (``route_eco_1`` to ``route_eco_3``) between
detailed routing and the final stage. Rounds 1 and 2 of the database
were made with the script before its last change (a fanout split that
skips ports), so a clean rebuild reruns them with the committed script.

2 Cause and fix
===============

In the ECO session the parasitics come from the SPEF, and a net that the
resizer creates or touches loses its extracted wire. ``repair_design``
therefore put ``sg13g2_buf_1`` buffers on nets of about 245 fF and 700 to
900 um, and the resizer's own setup estimate read +0.052 ns where
extraction gave -0.655 ns. The rounds now mend slew and capacitance by
swapping the driver in place (``replace_cell`` keeps the wire), add a
``sg13g2_buf_4`` beside a driver that has no stronger cell, size along
the failing paths only where the total negative slack improves, and
split nets over the fanout limit of 8, antenna diodes included. After
round 1 the session estimated -0.205 ns and extraction gave -0.218 ns.

::

   fail setup/func/slow_1p08V_125C: -0.18554 ns (at least 0),
        u_gmp.accumulator[0]$_SDFFE_PN0P_/Q to u_gmp.accumulator[13]$_SDFFE_PN0P_/D;
        2 of 7664 endpoints miss, by 0.2275 ns in all
   SIGNOFF FAIL client_partition (not signed off): 27 passed; failed: rtl, slack

3 Result
========

The sign-off figures of P4 and P5 are listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - P4 (6d5af4c)
     - P5 (7742295)
   * - setup WNS / TNS, slow aged (ns)
     - -0.655 / -6.39
     - -0.186 / -0.227
   * - endpoints missing setup
     - 23
     - 2
   * - hold WNS, fast (ns)
     - +0.048
     - +0.062
   * - slew pins over 1.0 ns
     - 26
     - 0
   * - cell area (um2)
     - 462,960
     - 463,204
   * - hold buffers
     - 1.45%
     - 1.46%
   * - trunk segments off Metal4 and Metal5 (own check)
     - 153 on 52 nets
     - 72 on 26 nets
   * - TMR outline gap (own check)
     - 13.92 um
     - 6.24 um (miss)
   * - sign-off checks passed
     - 26
     - 27

P5 passes DRC, LVS, routing, antenna, grid, IR drop, electrical,
parasitics, gatesim, equivalence with the synthesized netlist,
crossings, structure, bench, coverage and mutants. The remaining setup
path runs through about 40 levels of short wires in the GMP accumulator,
launched 0.15 ns after its capture, and sizing alone cannot mend it. The
comparison with the RTL still reports 724 registers. The traced causes
are registers that it cannot pair (``landing[0]`` merged into
``u_buffer.read_request``, ``data_count`` named after its top net) and
the recoded ``u_control`` state machine. An own sequential proof with
ABC (``dprove``, 600 s limit) stayed undecided after 811 s, so
equivalence is not shown either way.
