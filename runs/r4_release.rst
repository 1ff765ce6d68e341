=============================
R4: release run of 1.0
=============================

1 What was run
==============

The release run started from a clean clone of commit b6bfada with an
empty build folder, on eight threads:

::

    make flow THREADS=8 && make handoff THREADS=8    # 05:32 to 06:15 UTC
    make views                                       # the abstracts committed in 15e0c66
    git pull                                         # to 15e0c66
    make signoff THREADS=8 SIGNOFF_FLAGS=--record    # 06:17 to 07:07 UTC

Commit 15e0c66 adds only the committed abstracts in ``views/``, the
``[[rebuilt]]`` entries that compare them with the build, and the cleared
pending list, so ``make signoff`` found every flow stage and the hand-off
up to date and went straight to sign-off, the own checks and the timing
reports. The flow took 43 minutes and the sign-off part 50 minutes. The
partition's sign-off ran before a link to the locked limits existed
beside the clone, so its ``lock`` check reads N/A, and the top's compared
the lock and passed. ``signoff lock`` in the project's own checkout
passes as well.

2 Results
=========

Both sign-off runs pass:

::

    SIGNOFF PASS client_partition: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS demapper: 32 passed; not applicable: frozen, record

``record`` is not applicable because the run wrote ``runs/signoff.csv``.
The own checks all pass (``CHECKS PASS``), and so do the 24 timing
report sessions. The main figures are listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - ``client_partition``
     - ``demapper``
     - flat
   * - setup, slow corner aged
     - +0.077 ns
     - +0.567 ns
     - +0.077 ns
   * - hold, worst mode and corner
     - +0.024 ns (func, fast)
     - +0.087 ns (shift, fast)
     - +0.024 ns (func, fast)
   * - clock insertion, latest, slow aged
     - 1.170 ns
     - -
     - 2.720 ns
   * - skew, slow / typical / fast
     - 0.161 / 0.119 / 0.090 ns
     - -
     - 0.290 / 0.214 / 0.194 ns
   * - clock slew, worst pin
     - 0.160 ns
     - -
     - 0.160 ns (27,776 pins)
   * - trunk segments off the rule
     - 0 of 203 nets
     - 0 of 209 nets
     - -
   * - utilization, final database
     - 51.7%
     - -
     - -
   * - die area
     - 1,395,400 um2
     - 6,717,900 um2
     - -
   * - cell area
     - 495,130 um2
     - 313,732 um2
     - -
   * - hold buffers
     - 1.38%
     - 1.18%
     - -
   * - static IR drop, VDD / VSS
     - 0.108% / 0.096%
     - 0.215% / 0.182%
     - -
   * - power, workload, typical
     - 40.3 mW
     - 193.5 mW
     - -
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
     - -
   * - coverage, lines / branches
     - 98.3% / 97.3%
     - 98.8% / 98.1%
     - -
   * - TMR copies, closest
     - 15.36 um
     - -
     - -

The timing at both corners, aged and unaged, is in
``runs/timing_summary.rst``, and the trunk report in
``runs/trunk_report_excerpt.rst``.

3 Release bars
==============

With nothing open, both levels were then run with ``signoff run
--release`` on the same build, each into a folder of its own. The first
try, at 8d92664, failed on the three faults that are marked for a
release: the copy that the run plants them in held no sign-off outputs,
so each clean command stopped at the missing netlist:

::

    error clock_root_weak: the command fails without the fault: make: *** [scripts/Makefile.checks:125: names] Error 1

Commit 78cb339 has those faults take the netlists and parasitics from
the hand-off copies, which equal sign-off's apart from the SPEF date line.
At 78cb339 both levels pass the release bars, every fault included:

::

    PASS  faults       7 of 7 items passed, 116 s
    SIGNOFF PASS client_partition: 32 passed; not applicable: frozen, levels
    PASS  faults       5 of 5 items passed, 522 s
    SIGNOFF PASS demapper: 33 passed; not applicable: frozen

The lock was compared and passed in both, and the record check found the
figures within 2% of ``runs/signoff.csv``.

4 Not run or open
=================

The comparison with the RTL rests on random cycles for 2 of 13,099
points of the partition. Sign-off's DRC does not check metal density.
Power and IR drop are estimates from a workload without cell delays.
