========================================
R5: release 1.0 rebuilt, and release 1.1
========================================

1 Release 1.0 from a clean clone
================================

Run R5 took a clean clone of f950611 with an empty build folder and ran
``make flow handoff THREADS=8`` (11:20 to 12:09 UTC). The clone was then
brought to 9f18e6a, whose only changes to the build are the antenna values
of the hand-off abstracts (design review, RR-1), and ``make signoff
THREADS=8`` ran there (12:11 to 13:27). The flow stages were found up to
date, and only the hand-off abstracts were written again.

The final DEF and netlist of both levels and the partition's and top's
timing views are byte for byte those of R4. Sign-off gave the same
figures, apart from the simulation time of the bench.

::

    SIGNOFF PASS client_partition: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS demapper: 33 passed; not applicable: frozen
    CHECKS PASS
    timing_summary: 24 rows in runs/timing_summary.rst

The record check compared every main figure with ``runs/signoff.csv``
(the figures of R4) and passed at both levels, 19 and 20 items. The
timing summary that the run wrote differs from the committed one only in
the line that names the commit.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - partition setup, hold (ns)
     - +0.077, +0.024
     - +0.077, +0.024
   * - top setup, hold (ns)
     - +0.567, +0.087
     - +0.567, +0.087
   * - top cell area (um2)
     - 313,732
     - 313,732
   * - top power (mW)
     - 193.5
     - 193.5

2 Release 1.1
=============

The same clone was brought to 4859791 and ``make signoff-eco THREADS=8``
started the ECO (14:50). Its patch of 1,308 new cells met setup at
placement after repair (+0.337 ns on placement estimates at the slow
corner), and its first detailed route fell from 12,650 violations after
the first pass to 4 after 64 passes. The first antenna round spent its
passes on eight markers, and the run was stopped there. The ECO was
started again on a97f932 (16:11), which ends the route at 40 passes and
leaves the rest to a reroute and the antenna rounds (run E9 in
runs/e_eco.rst). That patch routed with no marker on a signal net and no
antenna violation, but its extracted setup slack was -1.909 ns, and the
routed repair round stopped on a trunk net (17:20). Release 1.1 therefore
has no signed-off database, and its sign-off, own checks and views were
not run.
