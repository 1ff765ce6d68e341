=================================================
P2 and T2: both levels placed on the fixed RTL
=================================================

1 Run
=====

Both levels were rebuilt from a clean checkout of commit 324f480 with
``make -C flow partition top``. The RTL holds the just-in-time gearbox,
the lookahead NCO and the split detector chains. The flow keeps
``scan_mode`` at its functional value and times the free ``scan_en``
against ``clk_core`` only while it repairs.

2 Cause and fix
===============

A first rebuild of the top on commit 696f5f8 read -0.750 ns. Repair had
stopped on paths it could not mend, as its own lines show.

::

   final |  4 |  42 |  7 | 0 | 0 | +0.0% | -4.046 | ... | reference_captured\[9\]$_DFFE_PN0P_/SCE
   [WARNING RSZ-0062] Unable to repair all setup violations.

With the scan enable free and timed from a ``clk_core`` input, the
enables of the ``clk_tref`` and ``clk_axi`` flops read as -4 ns
crossings, and before that ``scan_mode`` did the same through the reset
bypass muxes. Repair gave up on them and left the aligner's barrel shift
(``frame_offset[1]`` to ``aligned_data[72]``, -0.750 ns) and the client
banks' bus (-0.475 ns) unrepaired. In shift mode those enables are timed
at 40 ns by the shift SDC, so the flow now leaves them out of repair.

The same rebuild showed 250 tie cells of the row under ``sram0``'s halo
counted as inside it. The row's top edge and the halo's bottom edge are
both at 234.36 um and differed only in float rounding, so the floorplan
check now treats touching edges as apart.

3 Result
========

The figures before and after the fix are listed below, at the slow corner
aged with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - P1/T1 (RTL fae008e)
     - 696f5f8
     - P2/T2 (324f480)
   * - ``client_partition`` WNS / TNS
     - -0.312 / -2.859 ns
     - -0.213 / -0.391 ns
     - -0.051 / -0.390 ns
   * - ``demapper`` WNS / TNS
     - +0.160 / 0 ns
     - -0.750 / -26.178 ns
     - +0.110 / 0 ns

The partition synthesizes to 25,569 cells (362,000 um2) and places
26,628 cells (429,209 um2) in 1174.08 x 1031.94 um at 52.0% utilization
(55.4% placed). The top synthesizes to 11,242 cells and places 13,297 in
4826.40 x 1224.72 um (3.94:1). Both floorplan checks pass, with four
chains of 932 flops in the partition and the 58 triplicated bits at
13.5 um or more centre to centre. The named paths are listed below.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - partition worst, ``u_reset_core.stage2_n`` to ``sts_frequency_disagree``
     - -0.051
   * - SRAM read, ``u_buffer.sram2`` to ``read_data[40]``
     - +1.030
   * - NCO lookahead, ``frequency_ahead[0]`` to ``u_nco.ahead_next[31]``
     - +0.017
   * - top worst, ``u_reset_core.stage2_n`` to ``request_address[6]``
     - +0.110
   * - top line side, ``row_word[3]`` to ``g_link[3].u_trib_link.d[18]``
     - +0.139

4 Not checked
=============

The partition's worst paths are now the synchronized reset's fan-out,
which the clock tree and its buffering will change. Hold was not
repaired (ideal clocks). The top was timed against the partition's
placement-stage view.
