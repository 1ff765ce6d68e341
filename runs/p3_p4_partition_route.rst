======================================================
P3 and P4: the partition routed and signed off in full
======================================================

1 Runs
======

P3 took the partition from detailed placement through the scripted
clock trunk, the tree builder's local trees, repair at both corners,
global and detailed routing, fill, extraction and GDS on commit 8deaee4
(``make -C flow partition``). P4 is the rebuild on commit 6d5af4c after
the fixes below. Each was judged by a full ``signoff run
signoff/client_partition.toml``, written to ``build/signoff`` (P3) and
``build/signoff_p4`` (P4).

2 Global route over the SRAM column
===================================

An earlier trial overflowed by about 4,500 after 50 iterations of the
global router. The overflow lay over the SRAM column and its pin rows.
The SRAMs block Metal1 to Metal4 and the power straps take much of
Metal5, so a net whose pins all lie west of the column's east edge, on
both sides of an SRAM, can only run round the column through the east
band, outside its own bounding box, where the router does not search.
Such nets now get a buffer in the east band at the mouth of each channel
they reach (``flow/py/column_detours.py``), once before repair and once
after the tree. P3 routed globally with no overflow and detailed routing
ended with no violation.

::

   [INFO GRT-0096] Final congestion report:
   Total           646156        210721           32.61%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

3 Sign-off of P3
================

The full run failed on the causes below. Its own lines are quoted.

::

   fail slow_1p08V_125C: 437 of 28343 loaded nets have no or partial parasitics
   fail connected/VDD: 1150 pins and shapes are cut off: detour_82/VDD, ...
   error run: yosys exited with 1: final.v:97581: ERROR: Failed to detect width for identifier \detour_222
   fail shorts: 1 shorts: VDD to VSS on Metal1 at 724.800 94.500 um
   fail setup/func/slow_1p08V_125C: -0.62585 ns, u_packer.lane[0]$_SDFF_PN0_/Q to u_buffer.write_data[3]$_DFFE_PP_/D
   fail rule/NW.d: 2859 of 'Min. NWell space to external N+Activ ...' at (762.21, 960.61)

- Each detour buffer and each clock buffer had a net of its own name.
  Verilog forbids that, and sign-off's readers took the net for the
  instance, which cost the parasitics, the grid connection of the
  buffers and every netlist check. Nets now have names of their own.
- The detour buffers were placed in R0 on mirrored rows, so their rails
  crossed the row's (the short, and the NWell and pSD faults of the DRC).
  They now take the row's orientation.
- Logic placed in the SRAM pin channels made nets that ran round the
  column and back through chains of up to eight detour and wire buffers
  (the worst path). Soft blockages now keep all but the pin registers
  out of the channels and the north band west of the column, and scan
  stitching follows the pin-register placement. Detour buffers fell
  from 342 to 219, each a single hop.
- The flow's final timing read -0.160 ns where sign-off read -0.626 ns.
  The extraction was the same, but sign-off scales the capacitance by
  1.12 at the slow corner and 0.88 at the fast corner. The final stage
  now writes a SPEF for each corner with those factors, and its slack
  equals sign-off's on both runs.
- Nets changed after repair were not repaired again (92 slew pins up to
  2.35 ns). A repair stage now follows the last detours, global routing
  repairs slew, and a routed ECO stage (``route_eco``) repairs slew,
  setup and hold on the routed database and reroutes the changed nets.
- The gate-level runs from all ones failed on the bench's SRAM model,
  which flagged a read and a write of word 255 in one cycle before the
  core reset had reached the pin registers. Collisions now fail only
  after the first reset release.

4 Result
========

The figures of both runs are listed below (slow corner aged for setup,
fast corner for hold).

.. list-table::
   :header-rows: 1

   * - figure
     - P3 (8deaee4)
     - P4 (6d5af4c)
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup WNS / TNS (ns)
     - -0.626 / -25.63
     - -0.655 / -6.39
   * - endpoints missing setup
     - 113
     - 23
   * - hold WNS (ns)
     - -0.034
     - +0.048
   * - slew pins over 1.0 ns (slow)
     - 92
     - 26
   * - detour buffers
     - 342
     - 219
   * - cell area (um2)
     - 460,983
     - 462,960
   * - hold buffers (share of cell area)
     - 1.01%
     - 1.45%
   * - clock skew at sign-off (ns)
     - -
     - 0.144
   * - sign-off checks passed
     - 14
     - 26

P4 passes DRC, LVS, routing, antenna, grid, IR drop, parasitics,
gatesim (20 of 20), equivalence with the synthesized netlist, crossings,
structure, bench, coverage and mutants (26 of 30). It fails setup at the
slow corner (the worst path runs from the south band into the mouth of
channel 1, whose detailed routes run much longer than their global
routes), 26 slew pins, the comparison with the RTL (724 of 3766 registers
reported as differing, under investigation), and the record, which
needs a run with ``--record``. The own trunk check fails on 153 short
Metal2 and Metal3 segments of the trunk's delay-buffer nets.
