=================================================
P6 and P7: partition synthesis and the RTL match
=================================================

1 Runs
======

R1 is a clean clone of commit 4a0bb5a built by ``make signoff`` from an
empty build folder on four threads. Its partition reproduced run P5
within 9 ps, and its top stopped in global routing (see
``t4_t5_top_route.rst``). P6 and P7 are the partition built from an empty
build folder with the synthesis changes below. P6 was judged by a full
``signoff run`` in a copy of the project, P7 by the full run recorded in
``p7_t6_signoff.rst``.

The table gives the final figures of the partition, at the slow corner
aged for setup and the fast corner for hold, from sign-off where it ran
and from the flow's final report for R1.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - setup WNS (ns)
     - setup TNS (ns)
     - endpoints
     - hold (ns)
     - cell area (um2)
     - rtl check
   * - P5
     - as before
     - -0.186
     - -0.227
     - 2
     - +0.062
     - 463,204
     - 724 of 3766 registers differ
   * - R1
     - as before, clean rebuild
     - -0.195
     - -0.241
     - -
     - +0.052
     - -
     - not run
   * - P6
     - registers kept
     - -0.242
     - -1.729
     - 12
     - +0.051
     - 487,820
     - passes
   * - P7
     - registers kept, one mapping
     - see ``p7_t6_signoff.rst``
     -
     -
     -
     -
     -

2 Registers kept
================

The comparison with the RTL pairs registers by name. Synthesis had merged
equal registers and dropped constant ones, and some of the merged
registers took the names of others (``data_count[1]`` of the netlist was
another counter's bit). The check then reported 295 registers of the RTL
and 106 of the netlist without a partner, and 724 next states as
different. The same result came from the synthesized netlist alone in
3 minutes, so the variants were tried on that netlist:

.. list-table::
   :header-rows: 1

   * - variant
     - synthesized area (um2)
     - rtl check
   * - as before
     - 361,702
     - 724 of 3766 differ
   * - state machines in their own encoding
     - 360,939
     - 724 of 3768 differ
   * - every register kept, own encoding
     - 380,794
     - passes (2 of 13,147 points on random cycles)

With every register kept, P6 passes the comparison on its final netlist
too, and its pending row was reported stale::

   FAIL  rtl  7 of 8 items passed, 1514 s
         fail pending/registers: nothing fails under the pending row
         client_partition:rtl:registers: remove the row
         note: not a full proof: 2 of 13147 compare points rest on 20000
         random cycles (u_detector.headroom_words[41], u_detector.target_words[24])

P6 also kept the triplicated copies 12.96 um apart. Global-route repair
now locks them while it legalizes, where P5 had moved one reset
synchronizer copy to 6.24 um of its neighbour.

3 One Liberty mapping
=====================

P6 missed setup by more than P5, on a 35-bit sum through about 30
``sg13g2_nand3_1`` stages::

   fail setup/func/slow_1p08V_125C: -0.24248 ns (at least 0),
        u_loop.partial_sum[0]$_DFFE_PP_/Q to u_loop.frequency_sum[34]$_DFFE_PP_/D;
        12 of 8140 endpoints miss, by 1.729 ns in all

Yosys maps the sum with a Brent-Kung carry tree, but the generic ABC pass
of its fine step, which maps for area with no delay target, rebuilt it as
a ripple chain before the Liberty mapping ran. A delay target for the
Liberty mapping (5.5 and 4.5 ns) changed nothing. With the generic pass
left out, the slack of the synthesized netlist with ideal clocks changed
as follows:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - registers kept
     - and one mapping
   * - ``u_gmp.accumulator``
     - +0.227
     - +1.209
   * - ``u_loop.frequency_sum``
     - +1.155
     - +3.012
   * - ``u_loop.integral_sum``
     - +1.047
     - +3.189
   * - synthesized area (um2)
     - 380,794
     - 390,799

The comparison with the RTL passes on that netlist too. P7 reads
+0.043 ns after placement, +0.030 ns after the tree and -0.027 ns at
global route, against -0.173, +0.042 and -0.875 ns for P5.

After detailed routing, extraction read -0.403 ns on
``enable_q`` to ``u_buffer.write_data[31]``, through a chain of
``sg13g2_buf_1`` fanout buffers that placement repair had built. The
first ECO round sized 50 drivers, and the second round read +0.012 ns
and +0.049 ns of hold. That run was stopped there and finished again
with its timing views written with propagated clocks
(``t4_t5_top_route.rst``).
