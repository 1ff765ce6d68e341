=========================
Dingo-Laysan: run records
=========================

1 Runs
======

Every run that decided something is listed below, with the stage it
reached and its figures. Timing is at the slow corner (1.08 V, 125 C)
with the aged derates of the long-life grade, OCV and uncertainty, and
with ideal clocks before the clock tree. Area is the standard-cell area
without fill. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - ``client_partition``
     - c215a65 (RTL fae008e)
     - detailed placement
     - -0.312
     - -2.859
     - -0.666 (ideal)
     - -
     - -
     - 416,310
   * - T1
     - ``demapper``
     - c215a65 (RTL fae008e)
     - detailed placement
     - +0.160
     - 0
     - +0.292 (ideal)
     - -
     - -
     - 255,569
   * - B1
     - bench
     - ce206bc
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - P2
     - ``client_partition``
     - 324f480
     - detailed placement
     - -0.051
     - -0.390
     - -0.654 (ideal)
     - -
     - -
     - 429,209
   * - T2
     - ``demapper``
     - 324f480
     - detailed placement
     - +0.110
     - 0
     - +0.291 (ideal)
     - -
     - -
     - 254,047
   * - B2
     - bench, coverage, mutants
     - 55e737d
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -

The records are ``p1_partition_place.rst``, ``t1_top_place.rst``,
``b1_bench.rst``, ``p2_t2_place.rst`` and ``b2_bench.rst``.
