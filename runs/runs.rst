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
   * - P3
     - ``client_partition``
     - 8deaee4
     - routed, GDS, full sign-off
     - -0.626
     - -25.63
     - -0.034
     - 0
     - 0
     - 460,983
   * - P4
     - ``client_partition``
     - 6d5af4c
     - routed, GDS, full sign-off
     - -0.655
     - -6.392
     - +0.048
     - 0
     - 0
     - 462,960
   * - T3
     - ``demapper``
     - ce9ad2b (P3 views)
     - routed, GDS, full sign-off
     - +0.057 (flow)
     - 0
     - +0.003 (flow)
     - 0
     - 0
     - 290,355
   * - P5
     - ``client_partition``
     - 7742295
     - routed, GDS, full sign-off
     - -0.186
     - -0.227
     - +0.062
     - 0
     - 0
     - 463,204
   * - R1
     - both levels, clean clone
     - 4a0bb5a
     - partition to GDS; top stopped at global route
     - -0.195 (flow)
     - -0.241 (flow)
     - +0.052 (flow)
     - top: GRT-0232
     - -
     - -
   * - T4
     - ``demapper``
     - 3860cf3 (P5 views)
     - routed, GDS, views; slack and electrical signed off
     - +0.301
     - 0
     - +0.007
     - 0
     - 0
     - 301,455
   * - P6
     - ``client_partition``
     - 8dfdee7 without the single mapping
     - routed, GDS, full sign-off
     - -0.242
     - -1.729
     - +0.051
     - 0
     - 0
     - 487,820
   * - T5
     - ``demapper``
     - 43d799f (P6 views)
     - routed, GDS, views
     - +0.550 (flow)
     - 0
     - +0.025 (flow)
     - 0
     - 0
     - 295,502
   * - P7
     - ``client_partition``
     - 43d799f
     - routed, GDS, full sign-off, SIGNOFF PASS
     - +0.061
     - 0
     - +0.066
     - 0
     - 0
     - 493,704
   * - T6
     - ``demapper``
     - 43d799f (P7 views)
     - routed, GDS, full sign-off, SIGNOFF PASS
     - +0.534
     - 0
     - +0.016
     - 0
     - 0
     - 295,041
   * - R2
     - both levels, clean clone
     - f13e635
     - full ``make signoff``, SIGNOFF PASS at both levels
     - +0.534 (top)
     - 0
     - +0.016 (top)
     - 0
     - 0
     - 295,041 (top)
   * - P8
     - ``client_partition``
     - a3cad4c without seven-load trunk buffers
     - routed, GDS, full sign-off (record and a stale pending row fail)
     - +0.072
     - 0
     - +0.050
     - 0
     - 0
     - 498,013
   * - T7
     - ``demapper``
     - 860aebd (P8 views)
     - routed, GDS, sign-off beside P8's (lvs stopped on the unproven partition)
     - +0.548
     - 0
     - +0.042 (flow)
     - 0
     - 0
     - 314,887
   * - P9
     - ``client_partition``
     - a3cad4c
     - routed, GDS
     - +0.071 (flow)
     - 0
     - +0.038 (flow)
     - 0
     - 0
     - 497,839
   * - R3
     - both levels, clean clone
     - 3315643
     - partition routed with the trunk held, trunk report passes; sign-off found 19 shorts and one trunk antenna, run stopped
     - +0.026 (flow)
     - 0
     - +0.033 (flow)
     - 0
     - 88 (sign-off)
     - 495,123
   * - R4
     - both levels, clean clone
     - b6bfada, signed off at 15e0c66
     - full ``make signoff``, SIGNOFF PASS at both levels, every own check passes; ``--release`` passes at 78cb339
     - +0.077 (partition), +0.567 (top)
     - 0
     - +0.024 (partition), +0.087 (top)
     - 0
     - 0
     - 495,130 and 313,732
   * - R5
     - both levels, clean clone
     - f950611, signed off at 9f18e6a
     - full ``make signoff``, SIGNOFF PASS at both levels, every own check passes, layouts equal to R4's
     - +0.077 (partition), +0.567 (top)
     - 0
     - +0.024 (partition), +0.087 (top)
     - 0
     - 0
     - 495,130 and 313,732
   * - E2
     - ``demapper``, ECO
     - 0856514 (scripts of that day)
     - whole cones copied, first detailed-route pass; stopped
     - -
     - -
     - -
     - 0
     - 15,854 (router)
     - -
   * - E6
     - ``demapper``, ECO
     - 0856514
     - nets reused, 958 new cells; ten passes of detailed route; stopped
     - -
     - -
     - -
     - 0
     - 1,025 (router)
     - -
   * - E7
     - ``demapper``, ECO
     - 4859791 (pad 8 trial)
     - routed clean, antennas clean; setup at placement -2.19 ns
     - -2.19 (placement)
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - E8
     - ``demapper``, ECO
     - 4859791 (final RTL patch)
     - placement trials, pads 0 to 8
     - +0.51 to -2.69 (placement)
     - -
     - -
     - -
     - -
     - -
   * - E9
     - ``demapper``, ECO, clean clone R5
     - a97f932
     - patched, routed, antennas repaired; routed repair round stopped on a trunk net
     - -1.909 (extracted)
     - -5.75
     - +0.038 (extracted)
     - 0
     - 15 (single-net trunk markers)
     - -
   * - E10
     - ``demapper``, ECO, clean clone R5
     - 1bd41b2
     - final stage; clocks propagated, global placement, isolation buffers
     - +0.460 (extracted)
     - 0
     - +0.062 (extracted)
     - 0
     - 0 (router)
     - -
   * - E11
     - ``demapper``, ECO, clean clone R5
     - d446b62
     - views; sign-off timing only
     - +0.51683 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0 (router); 12 clock pins over the slew limit
     - -
   * - E12
     - ``demapper``, ECO, clean clone R5
     - 2146b3a
     - final stage; placement blockages on release 1.0's critical cells
     - +0.485 (extracted)
     - 0
     - +0.063 (extracted)
     - 0
     - 0 (router)
     - -
   * - E13
     - ``demapper``, ECO, clean clone R5
     - d524122
     - full sign-off but DRC; equiv, rtl and gatesim failed
     - +0.50937 (sign-off)
     - 0
     - +0.0798 (sign-off)
     - 0
     - 0 (router)
     - -
   * - E14
     - ``demapper``, ECO trial on R4's build
     - d524122 with Metal2 0.80 and Metal3 0.60 in the patch's route
     - final stage
     - +0.503 (extracted)
     - 0
     - +0.063 (extracted)
     - 0
     - 0 (router)
     - -
   * - E15
     - ``demapper``, ECO, clean clone R5
     - 5aa7e36
     - full sign-off: 31 checks pass, the goal on nets routed again fails; own checks pass
     - +0.53323 (sign-off)
     - 0
     - +0.078964 (sign-off)
     - 0
     - 0 (sign-off)
     - 338,514
   * - E18
     - ``demapper``, held-route trial on a rebuild of R4
     - ba79433's held route before its sizing round
     - final stage
     - +0.337 (extracted)
     - 0
     - +0.063 (extracted)
     - 0
     - 3 (router)
     - 338,563
   * - E21
     - ``demapper``, held-route trial on a rebuild of R4
     - 6daf4d5, ``ECO_ROUTE=held``
     - final stage
     - +0.459 (extracted)
     - 0
     - +0.064 (extracted)
     - 0
     - 1 (router)
     - 338,607
   * - E22
     - ``demapper``, ECO, clean clone
     - 6daf4d5, default route
     - full sign-off: 32 checks pass, the goal on nets routed again stays open
     - +0.53323 (sign-off)
     - 0
     - +0.078964 (sign-off)
     - 0
     - 0 (sign-off)
     - 338,514
   * - E23
     - ``demapper``, held-route trial on a rebuild of R4
     - 7ab07f9, ``ECO_ROUTE=held``
     - final stage
     - +0.479 (extracted)
     - 0
     - +0.065 (extracted)
     - 0
     - 0 (router)
     - 338,643
   * - E24 to E28
     - ``demapper``, held-route trials on a rebuild of R4
     - d939b99's scripts as they grew, ``ECO_ROUTE=held``
     - patch's route (stopped); E25b final stage with 120 router markers
     - E25b +0.531 (extracted)
     - 0
     - E25b +0.062 (extracted)
     - 0
     - 1 to 112 (router)
     - -
   * - E29
     - ``demapper``, held-route trial on a rebuild of R4
     - d939b99, ``ECO_ROUTE=held``
     - sizing round (final stage not reached when recorded)
     - +0.532 (estimate after sizing; +0.290 extracted before)
     - 0
     - +0.063 (extracted)
     - 0
     - 0 (router)
     - -
   * - E30
     - ``demapper``, default route after d939b99's change, 6 threads
     - d939b99, default route
     - routed repair round (stopped)
     - +0.533 (extracted)
     - 0
     - +0.063 (extracted)
     - 0
     - 0 (router)
     - -
   * - N1
     - ``client_partition``
     - 403cadf (revision 1.1 RTL, before the mends)
     - sign-off
     - +0.077
     - 0
     - +0.024 (func, fast)
     - 0
     - 0
     - 495,130
   * - N1
     - ``demapper``
     - 403cadf (revision 1.1 RTL, before the mends)
     - sign-off (views not committed)
     - +0.375
     - 0
     - +0.064 (shift, fast)
     - 0
     - 0
     - 342,014
   * - R6
     - ``client_partition``
     - 14e3950 (release 1.1 RTL)
     - sign-off, die area goal missed (1,427,400 um2)
     - +0.092
     - 0
     - +0.032
     - 0
     - 0
     - 508,957
   * - R6
     - ``demapper``
     - 14e3950 (release 1.1 RTL)
     - final
     - +0.500
     - 0
     - +0.051 (flow, fast)
     - 0
     - -
     - 340,679
   * - B3
     - bench
     - 6b9c748
     - RTL simulation, before and after the mends
     - -
     - -
     - -
     - -
     - -
     - -
   * - R7
     - ``client_partition``
     - 235c4da, signed off at cfa38bc
     - sign-off, SIGNOFF PASS
     - +0.135
     - 0
     - +0.034 (func, fast)
     - 0
     - 0
     - 509,660
   * - R7
     - ``demapper``
     - 235c4da, signed off at cfa38bc
     - sign-off, SIGNOFF PASS
     - +0.485
     - 0
     - +0.047 (func, fast)
     - 0
     - 0
     - 340,164
   * - B4
     - bench
     - c91118a
     - RTL simulation, before and after the mend of the placement's count
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8
     - ``client_partition``
     - a07f6f3, signed off at 81aaa29
     - sign-off, SIGNOFF PASS
     - +0.003
     - 0
     - +0.044 (func, fast)
     - 0
     - 0
     - 510,010
   * - R8
     - ``demapper``
     - a07f6f3, signed off at 81aaa29
     - sign-off, SIGNOFF PASS
     - +0.390
     - 0
     - +0.043 (shift, fast)
     - 0
     - 0
     - 340,779
   * - A1
     - ``client_partition``
     - 10d223f with the SRAM's run-time LEF, not committed
     - final, the flow's report
     - +0.040
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 510,041
   * - A2
     - ``client_partition``
     - A1 with a routed antenna repair at a ratio margin of 5%, not committed
     - final, the flow's report
     - +0.040
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 510,041
   * - A2
     - ``demapper``
     - A1 with ``client_partition_antenna.lef``, not committed
     - final, the flow's report
     - +0.419
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 340,144
   * - R9
     - ``client_partition``
     - 92560e3, signed off at 8c89f9c
     - sign-off, SIGNOFF PASS
     - +0.043
     - 0
     - +0.053 (func, fast)
     - 0
     - 0
     - 510,229
   * - R9
     - ``demapper``
     - 92560e3, signed off at 8c89f9c
     - sign-off, SIGNOFF FAIL: the own trunk check failed under faults
     - +0.549
     - 0
     - +0.038 (shift, fast)
     - 0
     - 0
     - 340,465
   * - R10
     - ``demapper``
     - f8f8630 on R9's partition, signed off at 43b905d
     - sign-off, SIGNOFF PASS
     - +0.533
     - 0
     - +0.049 (shift, fast)
     - 0
     - 0
     - 340,260

The records are ``p1_partition_place.rst``, ``t1_top_place.rst``,
``b1_bench.rst``, ``p2_t2_place.rst``, ``b2_bench.rst``,
``p3_p4_partition_route.rst``, ``t3_top_route.rst``,
``p5_partition_eco.rst``, ``p6_p7_partition_synthesis.rst``,
``t4_t5_top_route.rst``, ``p7_t6_signoff.rst``, ``p8_p9_outline.rst``,
``trunk_attempts.rst``, ``own_check_faults.rst``, ``r4_release.rst``,
``trunk_report_excerpt.rst``, ``rr_findings.rst``, which holds the
measurements behind the findings on release 1.0, ``e_eco.rst`` for the
ECO runs E1 to E30, ``r5_release.rst``, ``b3_defects.rst`` for the
bench checks of release 1.1's mends, ``r7_release.rst`` for runs N1,
R6 and R7 of release 1.1, and ``r8_release.rst`` for the bench check B4
of the placement's count of replacement words and the release run R8,
and ``r9_release.rst`` for the antenna runs A1 and A2 and the release
runs R9 and R10. From P3 on, timing is
sign-off's, with propagated clocks and extracted parasitics, except for
A1 and A2, whose figures are the flow's final reports, and DRC counts
the router's violations. ``runs/signoff.csv`` holds the figures
of the last full run of each level.
