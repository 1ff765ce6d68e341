==========================================
B3: bench checks of the release 1.1 mends
==========================================

1 What was run
==============

Five defects were found in the RTL shared by release 1.0 and revision
1.1: a recentering that finds the client early, a fill target beyond the
buffer, lock during the pull-in, a short core reset and the Gray-count
bound. The first four were mended in the RTL (b26f958 for the partition,
1228271 for the top) and the fifth in the SDC's comment and the
specification, section 4.2. Each mend got a check in the bench
(6b9c748). The new bench was run on the RTL of 403cadf, which has the
defects, and on the mended RTL, with
``signoff run signoff/demapper.toml --only lock,design,bench``.

2 Results
=========

Each check fails on the RTL before the mends and passes after them. The
first failing line of each run on 403cadf is listed below.

.. list-table::
   :header-rows: 1

   * - defect
     - run
     - line on 403cadf
     - mended RTL
   * - early recentering sends bits twice
     - ``holdover``
     - ``client 3: 15389 client bits sent a second time at the recentering``
     - BENCH PASS
   * - early recentering sends bits twice
     - ``align``
     - ``client 1: 207 client bits sent a second time after the line outage``
     - BENCH PASS
   * - ``fill_alarm`` blind above 255 words
     - ``tmr``
     - ``client 1: fill_alarm 0 in 8 reads for a fill target of 330 words, fill up to 252 words`` (and the same at 420 and 600 words)
     - BENCH PASS
   * - lock during the pull-in
     - ``offset``
     - ``client 3: phase error 9.825 ns within twelve frames of loop_locked at -55 ppm``
     - BENCH PASS, 1.762 ns
   * - lock during the pull-in
     - ``workload``
     - ``client 3: loop_locked 1 after e 3.4375 ns, the lock rule gives 0``
     - BENCH PASS
   * - short core reset acts in part
     - ``resets``
     - ``LOOP_GAIN write answered SLVERR in cycle 59726 took effect after a short core reset in cycle 59721``
     - BENCH PASS

The ``resets`` run on 403cadf first fails on the ready rule of the
interface, section 4.2, because that RTL raises the readies one edge
earlier after a core reset (``AXI readies driven high at cycle 32 after
resets released at core cycle 28 and clk_axi edge 24``), and then on the
defect itself: the readies stay high through a 3 ns core reset, a
``DELAY`` write before the reset still reads 0x00012d38 after it, and the
bus loses track of its accesses.

The lock rule was chosen on recorded detector values and true phase of
156 starts of 60 frames: far mappers from -99.9 to +99.9 ppm,
``NOMINAL_FREQ`` up to 252 ppm off the far rate, ODU1 rates from -20 to
+20 ppm, and the reset ``LOOP_GAIN``. Lock time is in frames after the
placement, and the worst phase error is over the 12 frames after
``loop_locked``.

.. list-table::
   :header-rows: 1

   * - ``NOMINAL_FREQ`` off the far rate
     - starts
     - lock, before
     - worst, before
     - lock, after
     - worst, after
   * - under 3 ppm
     - 13
     - 4 to 5
     - 2.78 ns
     - 8 to 9
     - 2.78 ns
   * - 3 to 30 ppm
     - 55
     - 4 to 10
     - 5.49 ns
     - 8 to 21
     - 3.81 ns
   * - 30 to 80 ppm
     - 44
     - 4 to 19
     - 11.22 ns
     - 14 to 26
     - 2.46 ns
   * - 80 to 130 ppm
     - 20
     - 18 to 22
     - 3.93 ns
     - 22 to 26
     - 2.42 ns
   * - 130 to 252 ppm
     - 24
     - 20 to 24
     - 3.81 ns
     - 24 to 29
     - 3.81 ns

Before the mend 9 of the 156 starts exceeded 8 ns in the window, and
after it none did. The bench's phase figure moved from 2.37 ns to
2.103 ns, its throughput (2.1789 cycles a client word) and latencies (13
cycles in, 4 out) stayed. Coverage and mutants on the mended RTL, from
``make test-function``:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``client_partition``
     - 98.63%
     - 97.71%
     - 28 of 30
     - 16 of 20
   * - ``demapper``
     - 99.00%
     - 98.35%
     - 27 of 30
     - 17 of 20

3 Not checked
=============

The 156 starts used a fill target of about 125 words and the reset
``LOOP_GAIN`` only. A hold of an early client whose last word finds the
buffer short, a short ``rst_axi_n`` or ``rst_tref_n`` pulse, and the
spread of the ``clk_tref`` leaves are not checked by the bench. The
Gray-count bound was tried with clock latency included: a
``set_max_delay`` with latency bounds each bit against its own capture
latency only (slack 1.31 ns became 4.31 ns with 3 ns of capture latency),
and a matching ``set_min_delay 0`` failed by 2.76 ns, so the command
keeps ``-ignore_clock_latency`` and the specification states the bound.
