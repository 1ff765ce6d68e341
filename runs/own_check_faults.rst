==============================================
Own checks against planted faults
==============================================

1 Runs
======

Each own check was run once on the clean design and once on a copy of
the project and its build into which one fault had been planted by the
script under ``tests/faults/``. The copies were taken from runs P7 and T6
(commit 0466661), each with its own build folder, on two cores. The same
faults stand as ``[[fault]]`` entries in both sign-off configurations,
where ``signoff run`` plants them in a copy of its own; the three that
need sign-off's netlists and parasitics run only with ``--release``.

The results are listed below. The trunk and utilization checks failed
on the clean P7 and T6 already, so those rows show only that the fault
raised the count.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - clean
     - with the fault
     - time (clean / fault)
   * - trunk, partition
     - ``trunk_on_metal3``: 71 um of a net under a tap moved to Metal3
     - fails, 855 segments on 174 nets
     - fails, 856 segments on 175 nets
     - 8 s / 9 s
   * - trunk, top
     - ``trunk_rule_dropped``: ``clock_partition_3_net`` loses its rule
     - fails, 657 segments
     - fails, net without the trunk rule
     - 5 s / 5 s
   * - utilization
     - ``utilization_over_target``: fill swapped for 60,006 um2 of buffers
     - fails, 59.2%
     - fails, 66.4%
     - 3 s / 3 s
   * - floorplan, top
     - ``partition_moved_east``: ``u_client3`` moved 12 um
     - passes
     - fails, 42 um channel
     - 2 s / 2 s
   * - hold-buffer share
     - ``hold_buffer_flood``
     - passes, 1.37%
     - fails, 12.90%
     - 1 s / 1 s
   * - TMR count
     - ``tmr_lost_copy``
     - passes
     - fails, copies 0 and 2 only
     - 3 s / 1 s
   * - TMR spacing
     - ``tmr_copies_touch``
     - passes, 12.48 um
     - fails, 0.00 um
     - 3 s / 2 s
   * - scan shift
     - ``scan_enable_tied_low``
     - passes
     - fails, 1002 wrong bits on chain 0
     - 33 s / 34 s
   * - reset X-check
     - ``axi_response_unreset``
     - passes
     - fails, ``s_axi_bvalid`` unknown after reset
     - 20 s / 20 s
   * - partition clock tree and slew
     - ``clock_root_weak``
     - passes
     - fails, slew 1.473 ns at ``clock_trunk_1_1/A``
     - 85 s / 72 s
   * - flat clock tree and slew
     - ``clock_center_weak``
     - passes
     - fails, skew 1.312 ns, slew 1.263 ns
     - 313 s / 325 s
   * - flat timing
     - ``hold_fixes_lost``: 415 delay cells made ``sg13g2_buf_1``
     - passes
     - fails, hold -0.664 ns slow and -0.259 ns fast
     - 217 s / 203 s

The antenna check of the GDS (``scripts/antenna_layout.py``) was added
after these runs. It was seen to fail on R8's layout, rebuilt at 10d223f,
where the flow had not counted the wires inside the SRAMs and the
partition (runs/r9_release.rst), and to pass on the layout of R9
(partition) and R10 (top). No planted fault stands for it in the
sign-off configurations.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - R9 and R10
     - on the bad input
     - time on four threads (R9 or R10 / bad input)
   * - antenna, partition GDS
     - R8's ``client_partition``
     - passes, no marker
     - fails, 76 markers on 8 nets, ratios up to 236.3
     - 5 min / 5 min
   * - antenna, top GDS
     - R8's ``demapper``
     - passes, no marker
     - fails, 84 markers, ``cfg_delay[20]`` of ``u_client1`` at 256.4
     - 12 min / 10 min

2 Not covered
=============

The faults of the clock-tree and flat-timing checks read the netlists
and parasitics that sign-off writes, so they are judged only by a
``--release`` run. In the release runs of R4 at 78cb339 every fault of
both levels was caught (7 of 7 and 5 of 5), and so were the nine others
inside the full sign-off runs of R4.
