==================================================================
B4 and R8: the placement's count of replacement words, and its run
==================================================================

1 The defect
============

An early recentering placed the client one word late when the buffer
ran short between the detector's snapshot and the hold. The detector
takes its snapshot when the read position comes within 80 bits of the
frame's timestamped bit and forms the offset from it. The offset is
applied about half a frame later, at the timestamp check, as the hold
of an early client or as the jump of a late one. A wrap that finds the
buffer short sends a replacement word and leaves the read position 40
bits further behind the NCO, and the offset did not count it. That
included a wrap in the cycle after the jump, before the hold took
effect. The hold then held one word too many, and the timestamped bit
left about 16 ns after ts + D. The same gap applied to a jump that moves
the position forward.

The mend (700af14) counts each replacement word sent for a short buffer
from the snapshot until the hold or jump takes effect as 40 bits of the
placement. The detector's jump delta is an accumulator from the
snapshot, started with the stalls of the cycles that the sampled
position does not yet show, and the gearbox adds a stall of the cycle
before the jump. A replacement word during the hold counts as one of its
words (specification, section 6.6).

2 B4: the bench check
=====================

The holdover run (c91118a) has clients 0, 1 and 3 lose their ODU1 frames
a second time, so that at the sign-off seed a replacement word for a
short buffer falls between the snapshot and the hold, and it checks the
phase of the timestamped bit after every early recentering against
7 ns. The bench was run with ``signoff run
signoff/client_partition.toml --only bench`` on the RTL of 7fc8ef6 with
the new bench, and with ``--only lock,design,bench,coverage,mutants`` on
the mended RTL (a07f6f3). The tool's lines:

::

    7fc8ef6 RTL:
    [1355048120 ps] client 0: recentering held 385 words after 1 replacement words for a short buffer, next timestamped bit 14.812 ns from ts + D
    BENCH FAIL 1355048120 ps: client 0: timestamped bit left 14.81 ns after ts + D at the recentering
    [1624565720 ps] client 1: recentering held 385 words after 1 replacement words for a short buffer, next timestamped bit 17.506 ns from ts + D
    BENCH FAIL 1624565720 ps: client 1: timestamped bit left 17.51 ns after ts + D at the recentering
    FAIL  bench        14 of 15 items passed, 66 s

    mended RTL:
    [1355048120 ps] client 0: recentering held 384 words after 1 replacement words for a short buffer, next timestamped bit -1.465 ns from ts + D
    [1624565720 ps] client 1: recentering held 384 words after 1 replacement words for a short buffer, next timestamped bit 1.230 ns from ts + D
    PASS  bench        15 of 15 items passed, 106 s

The two recenterings of client 3 in the same run meet no short buffer
after the snapshot and leave the timestamped bit -2.854 and +3.329 ns
from ts + D on both RTLs. Over seeds 1 to 16 of the holdover run the
mended RTL passes every seed and the RTL of 7fc8ef6 fails seeds 1, 5, 9
and 12. The sign-off seed is seed 1.

Measured at the port, placements at start and at recentering leave the
timestamped bit up to about 4.8 ns from ts + D, because the detector
sees network time in 8 ns steps. The check's 7 ns bound sits between
that and the 16.28 ns of a word too many.

3 R8: the layout of both levels
===============================

R8 built both levels from a clean clone of a07f6f3 with an empty build
folder, on eight threads. The views were committed in 81aaa29, and the
sign-off ran there.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (UTC)
   * - layout and hand-off
     - ``make flow handoff THREADS=8``
     - 04:14 to 05:16
   * - views
     - ``make views``, committed in 81aaa29
     - 05:17
   * - sign-off, own checks, timing reports
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - 05:17 to 06:07

Both sign-off runs pass, and so do the own checks (``CHECKS PASS``):

::

    SIGNOFF PASS client_partition: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS demapper: 32 passed; not applicable: frozen, record

The mended partition has 8 registers fewer than R7's (4014 against
4022), because the clamp keeps one signed word count in place of two
gaps and two flags, and more logic (28,956 synthesized cells against
28,950). Its synthesized area rose from 402,895 to 404,242 um2. The outline is capped
at the die area goal as in R7, so the final cells take 52.95% of the
free core, 0.05 point inside the own check's tolerance. The main
figures are listed below with R7's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``client_partition``, R8
     - ``client_partition``, R7
     - ``demapper``, R8
     - ``demapper``, R7
   * - setup, slow corner aged
     - +0.003 ns
     - +0.135 ns
     - +0.390 ns
     - +0.485 ns
   * - setup, flat
     - +0.004 ns
     - +0.135 ns
     - -
     - -
   * - hold, fast corner, worst mode
     - +0.044 ns (func)
     - +0.034 ns (func)
     - +0.043 ns (shift)
     - +0.047 ns (func)
   * - clock insertion, latest, slow aged
     - 1.179 ns
     - 1.155 ns
     - 2.708 ns (flat)
     - 2.658 ns (flat)
   * - cell area
     - 510,010 um2
     - 509,660 um2
     - 340,779 um2
     - 340,164 um2
   * - utilization, final database
     - 52.95%
     - 52.9%
     - -
     - -
   * - hold buffers
     - 1.25%
     - 1.35%
     - 1.09%
     - 1.03%
   * - static IR drop, VDD / VSS
     - 0.110% / 0.088%
     - 0.141% / 0.090%
     - 0.224% / 0.199%
     - 0.245% / 0.200%
   * - power, workload, typical
     - 40.8 mW
     - 40.9 mW
     - 197.6 mW
     - 198.1 mW
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - scan chains
     - 1004, 1004, 1004, 1002
     - 1006, 1006, 1006, 1004
     - 1167, 1166, 159, 43
     - 1167, 1166, 159, 43

The partition's worst setup path is not in the mended logic. It runs
from ``enable_q`` through a fan-out tree of ten buffers and a chain of
wire buffers to ``u_buffer.write_data[13]`` beside the SRAM column:

::

    Startpoint: enable_q$_DFF_P_
    Endpoint: u_buffer.write_data[13]$_DFFE_PP_
                                            7.9376   data arrival time
                                            7.9408   data required time
                                            0.0032   slack (MET)

The outlines and pins of both levels are R7's, so the top's floorplan,
the pin tables and the chip's routes to the block stand. The timing at
both corners, aged and unaged, is in ``runs/timing_summary.rst``.

4 Release bars
==============

With nothing open, both levels were then run with ``signoff run
--release`` on the same build, with ``runs/signoff.csv`` of 7cf6ebf, each into a folder of its own
(06:12 to 06:31 UTC):

::

    PASS  faults       7 of 7 items passed, 111 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS client_partition: 32 passed; not applicable: frozen, levels
    PASS  faults       5 of 5 items passed, 478 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS demapper: 33 passed; not applicable: frozen

The lock was compared and passed in both, and the record check found
the figures within 2% of ``runs/signoff.csv``. CI (``.ci/run`` with an
empty HOME on a clean clone of bdf991e) passed in 737 s.

5 Not run or open
=================

The bench meets a replacement word for a short buffer after the
snapshot only at the sign-off seed, in two of the holdover run's four
recenterings, and it does not exercise one in the two cycles after the
jump or at the last word of a hold. The recentering check allows 7 ns,
so a placement off by less than that is not caught (top mutant 92, which
moves a jump that meets a wrap by 8 bits, survives). The comparison with
the RTL rests on random cycles for 2 of 13,291 points of the partition.
Sign-off's DRC does not check metal density. Power and IR drop are
estimates from a workload without cell delays. The antenna check across
the hierarchy, run by hand on R8's top with the partition's own metal
added, gives a ratio of 253.1 at Metal4 on ``u_client1/cfg_delay[20]``
against the kit's 200 (integration notes, section 11.2), and the kit's
antenna deck was not run on the top's GDS.
