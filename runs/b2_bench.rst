===================================================
B2: bench, coverage and mutants after the RTL fixes
===================================================

1 Run
=====

The bench, coverage and mutants checks ran on commit 55e737d with
``signoff run signoff/demapper.toml --only bench,coverage,mutants`` and
the same for the partition.

2 Faults found and fixed
========================

Once the bench drove ``tref_sync`` 1 ps after the reference edge, as the
hardware does, network time read 8 ns late and five runs missed the 8 ns
phase bound (9.16 to 11.3 ns). The reference domain captured
``gray_next``, one count past the count held during the pulse. It now
captures ``gray_count``, and the phase error is 2.37 ns again.

The mutants check first stopped with no client data on the RTL as Yosys
reads it. The timestamp byte write used a variable part-select base,
which a simulator reads back as zero from the Yosys netlist. The write
now uses constant part-selects.

3 Result
========

All ten runs pass in about 26 s of run time. The figures are listed
below.

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - B2
     - bound
   * - ``input_words_per_cycle``
     - 1.000000
     - 1.000000
     - 1.0 at least
   * - ``client_cycles_per_word``
     - 2.178869
     - 2.1789
     - 2.17 to 2.19
   * - ``latency_in_cycles``
     - 13
     - 13
     - 14 at most
   * - ``latency_out_cycles``
     - 15
     - 4
     - 6 at most
   * - ``phase_error_ns``
     - 2.105
     - 2.37
     - 8.0 at most

Coverage passes its 90% bar for lines and branches. The top's mutants
went from 24 to 27 of 30 caught (26 needed), with 18 of 20 in control
logic. The new tests are a client 6.5% slow (Cm 14,066) in the justify
run and a line outage that moves the frame in the align run. The
partition's draw catches 23 of 30 (26 needed) and 15 of 20 in control
logic, and stands in ``signoff/pending``.

4 Left open
===========

The top's survivors are a lost reset on partition 0's time pins and on
the buffer's read request (both reload every cycle and no port sees
them) and an error-sign compare that is equivalent in practice. A
clearing write that meets an event in the same core cycle cannot be seen
at the ports.
