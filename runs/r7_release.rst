====================================
N1, R6 and R7: release runs of 1.1
====================================

1 What was run
==============

Release 1.1 is laid out again at both levels from RTL that holds the
delay-margin status of revision 1.1 and the five mends of run B3. Each
run below started from a clean clone with an empty build folder, on
eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - commands
     - time (UTC)
   * - N1
     - 403cadf (revision 1.1 RTL, before the mends)
     - ``make flow``, ``make handoff``, ``signoff run`` at both levels, ``make checks``
     - 20:50 to 22:05
   * - R6
     - 14e3950 (release 1.1 RTL)
     - ``make flow handoff THREADS=8``, ``signoff run`` at both levels
     - 22:16 to 23:50
   * - R7
     - 235c4da, views committed in cfa38bc
     - ``make flow handoff THREADS=8``, ``make views``, then at cfa38bc ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - 23:10 to 01:10

N1 checked that the flow rebuilds on this machine and that the top
closes with the delay-margin logic as a new run rather than as an ECO.
Its partition, whose RTL equals release 1.0's, came out as R4's (setup
+0.077 ns, 495,130 um2). Its top closed at +0.375 ns, and ``signoff``
passed every check of both levels but the top's ``rebuilt``, whose views
were not committed, and ``record``, whose figures moved with the new
logic (cell area 342,014 against 313,732 um2). The own checks passed.

2 R6: die area goal missed
==========================

R6 met timing at both levels (partition +0.092 ns setup and +0.032 ns
hold, top +0.500 ns), but the partition missed the specification's die
area goal:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2/max: 1.4274e+06 (at most 1.402e+06)

The floorplan sizes the partition from its synthesized cells, so that
the final cells fill 52% of the free core. The mends added 72 registers
and their logic to each partition (the hold of an early client, the
latched target and the lock rule), and the synthesized area rose from
389,021 to 402,895 um2. At 52% the outline grew from 1251.36 x 1115.10 um
to 1267.20 x 1126.44 um. Commit 235c4da caps the outline at the goal:
where the target utilization gives a larger die, the free area is cut
until the die fits. Trials of the floorplan on R6's netlist gave the
figures below, and R7 uses the cap.

.. list-table::
   :header-rows: 1

   * - floorplan
     - die (um)
     - die area (um2)
     - free core (um2)
     - planned utilization
   * - R6, 52%
     - 1267.20 x 1126.44
     - 1,427,425
     - 988,501
     - 52.0%
   * - R7, capped
     - 1257.12 x 1115.10
     - 1,401,815
     - 963,152
     - 53.4%

3 R7 results
============

Both sign-off runs pass:

::

    SIGNOFF PASS client_partition: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS demapper: 32 passed; not applicable: frozen, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``.
The own checks all pass (``CHECKS PASS``), the trunk report and the scan
shift through all 20 chains included, and so do the timing report
sessions. The main figures are listed below, with R4's for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``client_partition``
     - ``demapper``
     - flat
   * - setup, slow corner aged
     - +0.135 ns (R4 +0.077)
     - +0.485 ns (R4 +0.567)
     - +0.135 ns
   * - hold, worst mode and corner
     - +0.034 ns (func, fast)
     - +0.047 ns (func, fast)
     - +0.034 ns (func, fast)
   * - clock insertion, latest, slow aged
     - 1.155 ns
     - -
     - 2.658 ns
   * - skew, slow / typical / fast
     - 0.156 / 0.121 / 0.093 ns
     - -
     - 0.265 / 0.151 / 0.130 ns
   * - clock slew, worst pin
     - 0.156 ns
     - -
     - 0.162 ns (27,854 pins)
   * - trunk segments off the rule
     - 0 of 170 nets
     - 0 of 217 nets
     - -
   * - utilization, final database
     - 52.9% (R4 51.7%)
     - -
     - -
   * - die area
     - 1,401,815 um2 (R4 1,395,400)
     - 6,748,033 um2 (R4 6,717,900)
     - -
   * - cell area
     - 509,660 um2 (R4 495,130)
     - 340,164 um2 (R4 313,732)
     - -
   * - hold buffers
     - 1.35%
     - 1.03%
     - -
   * - static IR drop, VDD / VSS
     - 0.141% / 0.090%
     - 0.245% / 0.200%
     - -
   * - power, workload, typical
     - 40.9 mW
     - 198.1 mW
     - -
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
     - -
   * - coverage, lines / branches
     - 98.6% / 97.7%
     - 99.0% / 98.3%
     - -
   * - TMR copies, closest
     - 19.68 um
     - -
     - -
   * - scan chains
     - 1006, 1006, 1006, 1004
     - 1167, 1166, 159, 43
     - -

The delay-margin registers of the top are on its two ``clk_core``
chains, since the flow swaps every flop for a scan flop, and the chains
grew by 100 flops each. The partition's outline moved from 1251.36 to
1257.12 um in width, so the top's outline and every pin of both levels
moved (integration notes, section 12). The timing at both corners, aged
and unaged, is in ``runs/timing_summary.rst``.

With nothing open, both levels were then run with ``signoff run
--release`` on the same build at cfa38bc, each into a folder of its own
(01:00 to 01:41 UTC, beside a CI run):

::

    PASS  faults       7 of 7 items passed, 172 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS client_partition: 32 passed; not applicable: frozen, levels
    PASS  faults       5 of 5 items passed, 659 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS demapper: 33 passed; not applicable: frozen

The lock was compared and passed in both, and the record check found
the figures within 2% of ``runs/signoff.csv``.

4 Not run or open
=================

The comparison with the
RTL rests on random cycles for 2 of 13,315 points of the partition.
Sign-off's DRC does not check metal density. Power and IR drop are
estimates from a workload without cell delays. An antenna check across
the hierarchy, run by hand on R7's top with the partition's own metal
added, gives a ratio of 265.3 at Metal4 on ``u_client1/cfg_delay[19]``
against the kit's 200 (integration notes, section 11.2); the kit's
antenna deck was not run on the top's GDS. The bench's runs took 61 s
together in the partition's sign-off, over the 40 s that the function
rules ask for, on a machine that was also running the top's layout
checks.
