===========================================
P1: first placement of the client partition
===========================================

1 Run
=====

The partition was synthesized (24,964 cells, 350,112 um2, with 1,674
buffers and 4,606 ties), its 3,586 flops were swapped to scan flops and
1,676 ABC buffers removed, and it was placed in a 1162.08 x 1020.60 um
outline at 52.0% utilization (55.5% after repair). The flow was that of
commit c215a65 and the RTL that of commit fae008e. Timing used ideal
clocks.

2 Result
========

Global placement with timing-driven repair left 1,075 setup endpoints
failing, and repair then took the worst slack from -3.69 ns to -0.31 ns.
The report's own lines are shown below.

::

   worst setup slack                -0.312 ns
   total negative slack             -2.859 ns
   worst hold slack (ideal)         -0.666 ns
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths are in the phase detector's constant multipliers, which
are RTL paths, and not in the SRAM read or the NCO. The named paths are
listed below.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``u_detector.u_time_to_bits.multiplier[0]`` to ``u_detector.lead_bits[43]``
     - -0.312
   * - ``u_detector.u_time_to_words.multiplier[0]`` to ``u_detector.headroom_words[40]``
     - -0.276
   * - ``u_detector.due_time[1]`` to ``u_detector.lead[25]``
     - -0.245
   * - SRAM read, ``u_buffer.sram0`` to ``read_data[116]``
     - +0.731
   * - NCO, ``frequency_ahead[1]`` to ``u_nco.phase_next[31]``
     - +0.292

3 Diagnosis and next step
=========================

The first placement without repair read -3.69 ns on the write packer's
word index, which repair recovered. The remaining misses sit in single
cycles of the detector's multiply and compare chains. The detector runs
once per 6,555 cycles, so one more register stage in each chain costs
nothing, and that change goes into the RTL. The result is within the
-0.37 ns allowed before the first full pass, but it is a miss. Hold was
not repaired, since clocks were ideal.
