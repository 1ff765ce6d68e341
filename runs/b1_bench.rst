===========================
B1: first testbench results
===========================

1 Run
=====

The ten bench runs were taken on the RTL of commit fae008e with the
bench of commit ce206bc (``signoff run signoff/demapper.toml --only
bench``). They took 31 s together.

2 Result
========

Only the ``axi`` run passed. Every other run failed on the output
latency, which the bench measures from the SRAM read edge to the first
client word that carries the buffer word. The tool's own line is shown
below.

::

   fail run/test=workload: BENCH FAIL 156240110 ps: client 3: buffer word
   of bits 285728.. reached the port 7 cycles after its read

The workload figures, apart from the failing one, were within their
bounds, as listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - ``input_words_per_cycle``
     - 1.000000
     - 1.0 at least
   * - ``client_cycles_per_word``
     - 2.178869
     - 2.17 to 2.19
   * - ``latency_in_cycles``
     - 13
     - 14 at most
   * - ``latency_out_cycles``
     - 15
     - 6 at most
   * - ``phase_error_ns``
     - 2.105
     - 8.0 at most

3 Diagnosis and fix
===================

The read gearbox issued a read whenever fewer than three words were
ahead, so a read word waited in the gearbox for up to two words' worth
of client words. The fix reads each word just in time, with a second NCO
accumulator that runs four cycles ahead of the one that paces the port.
The ``resets`` run also showed an access lost after a core reset and
SLVERR answers 13 to 16 ``clk_axi`` cycles late, and the ``holdover`` run
a ``loop_locked`` that came about 14 frames after recentering, because
the 4 ns lock rule sat inside the detector's own 4 ns scatter. The lock
rule became 8 ns. Each failing run stands in ``tb/pending`` until its fix
has passed.
