============================================================================
A1, A2, R9 and R10: antennas across the hardened blocks, and the release run
============================================================================

1 The faults in R8's layout
===========================

Sign-off's antenna check reads the routed database, in which each SRAM
and, at the top, each partition is an abstract. The wires inside them
are not seen. The kit's antenna deck reads the GDS with every wire and
gate. However, it counts a gate as protected once any diffusion joins
its net on any layer, so a gate whose wires reach a driver or a diode
only through a higher metal passes.

The own check ``scripts/antenna_layout.py`` (``make checks``, target
``antenna``) runs a copy of the kit's deck, written at run time. In the
copy, a layer's metal counts towards the cumulative ratio wherever no
more than 0.16 um\ :sup:`2` of diffusion joins the gate by that layer,
and every ratio is held to the limit without a diode (rule Ant.b, 200).
It was run on R8's layout, rebuilt from a clean clone of 10d223f with
``make flow THREADS=8``. The rebuilt partition abstract and the slow,
typical and fast Liberty views of both levels equal R8's views in
``views/`` byte for byte, apart from the header line and the antenna
values that ``make handoff`` adds. The tool's
lines:

::

    client_partition (5 min on four threads):
    76 markers in 32 rules, markers by rule:
    marker Ant.b_Metal4     gate at (330.71, 373.32) um, ratio 226.1
    marker Ant.b_Metal4     gate at (340.92, 1009.66) um, ratio 208.4
    marker Ant.b_Metal4     gate at (354.69, 576.77) um, ratio 224.9
    marker Ant.b_Metal4     gate at (370.50, 352.07) um, ratio 200.8
    marker Ant.b_Metal4     gate at (370.50, 781.01) um, ratio 236.3
    marker Ant.b_Metal4     gate at (381.71, 581.22) um, ratio 222.4
    marker Ant.b_Metal4     gate at (712.27, 110.77) um, ratio 200.3
    marker Ant.b_Metal4     gate at (1026.30, 337.72) um, ratio 200.3
    ANTENNA FAIL

    demapper (10 min on four threads):
    84 markers in 32 rules, markers by rule:
    marker Ant.b_Metal4     gate at (2171.72, 182.45) um, ratio 256.4
    ANTENNA FAIL

Each gate shows as two gate polygons, and a net's markers repeat on
each layer above the one where it first fails. One marker a net is shown
above. The top's other 76 markers are the partition's, in the partition's
coordinates.

- Six nets end on SRAM inputs. Their gates lie inside the SRAMs of the
  column (x 330 to 382 um). Their cumulative ratios pass 200 at Metal3
  and reach 200.8 to 236.3 at Metal4. The SRAM's own wire behind an
  input takes up to 86.9 times the gate area (``A_ADDR[3]`` and ``B_ADDR[3]``, measured by
  ``flow/py/sram_antenna.py`` on the kit's SRAM layout). The kit's LEF
  gives that wire for Metal2 only, and ``check_antennas`` does not add a
  pin's partial metal at all, so the router held only its own wire to
  the limit.
- Two nets of standard cells, the input of ``fanout10809`` and pin
  ``A_N`` of ``_28022_``, read 200.3 in the deck. ``check_antennas`` puts
  them at 199.62 and 199.64, under the limit, because it takes the gate
  areas from the cell LEF and the deck from the cell layouts.
- At the top, the gate behind ``cfg_delay[20]`` of ``u_client1`` reads
  256.4 at Metal4. The diode that the flow puts beside that partition pin
  joins the net only on Metal5. The top's check saw no gate behind the
  pin, because the flow's abstract carried no antenna values.

2 The mends
===========

- ``flow/py/sram_antenna.py`` extracts the SRAM's layout with the deck's
  connections and writes the gate area and the own metal of each input.
  The partition's flow reads a run-time copy of the SRAM's LEF in which
  each input's ``ANTENNAGATEAREA`` is its gate area less its own metal
  over 200 (``build/client_partition/sram_antenna.lef``). The two BIST
  enables, whose gate areas the LEF gives layer by layer, keep the kit's
  values; they are tied.
- The top's flow and sign-off read ``client_partition_antenna.lef``, the
  flow's abstract with each input's gate area less the partition's own
  wire at the pin over 200 (``flow/py/lef_antenna.py
  --own-metal-limit``). It carries no diffusion and nothing on outputs.
  The diodes beside each partition input and each gate that a partition
  output drives stay.
- ``flow/py/tech_antenna.py`` writes the flow's technology LEF with the
  cumulative ratios without a diode at 190, 5% below the limit, for both
  levels.

3 A1 and A2: the partition with the mends one at a time
=======================================================

A1 built the partition from 10d223f with the SRAM's run-time LEF only.
Global route found 113 antenna violations against R8's 108, and the
routed check 12 that the repair mended with 14 diodes. The deck's
markers fell from 76 to 16: those of the six SRAM nets were gone, and
the two standard-cell nets at 200.3 remained.

A2 restarted A1 at detailed routing with a routed repair that called
``repair_antennas -ratio_margin 5`` on every round, whatever
``check_antennas`` found. It added 14 diodes after detailed routing and
7 in the first timing round, and the deck gave the same 16 markers. On
A2's final database ``repair_antennas`` found 0 violations at margins of
0, 5 and 20, with the net of ``fanout10809`` at 199.62, so the margin
does not change which nets it repairs on detailed routes. The margin is
therefore set in the technology LEF that the flow reads, and the routed
repair is R8's again.

A2's top was built on A2's partition with ``client_partition_antenna.lef``.
Global route found 19 violations against R8's 18 and added 3 diodes,
and detailed routing 4 more. The deck gave 16 markers on A2's top, all
of them the partition's two standard-cell nets; the marker of
``cfg_delay[20]`` was gone.

4 R9: the layout of both levels
===============================

R9 built both levels from a clean clone of 92560e3 with an empty build
folder, on eight threads. The views were committed in 8c89f9c, and the
sign-off ran there.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time (UTC)
   * - layout and hand-off
     - ``make flow handoff THREADS=8``
     - 15:43 to 16:35
   * - views
     - ``make views``, committed in 8c89f9c
     - 16:36
   * - sign-off, own checks, timing reports
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - 16:36 to 17:41, stopped in the top's antenna check once R10 was
       under way; every own check of the partition had passed

Global route at the partition found 123 antenna violations (R8: 108) and
added 128 diodes (R8: 97). Detailed routing added 18 more and the first
timing round 5. At the top, global route added 3 diodes beside the
1,384 that the flow places at the partition edges, and detailed routing
4 more. The partition's cells take 510,229 um\ :sup:`2` in the flow's
final report (R8: 510,010), 52.97% of the free core.

The partition passed sign-off, and the top failed it on one check:

::

    SIGNOFF PASS client_partition: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF FAIL demapper (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, record

The lock check has nothing to compare in a clone outside the project's
folder. The top's ``faults`` check runs each own check first without its
planted fault, and the trunk check failed there on R9's top:

::

    net                            class         failed  failed um  longest failure at (x, y) um, nearest pin
    clock_partition_3_net          partition pin      1       1.82  (4510.03, 161.70) Metal4 width, u_client3/clk_core at 1.17 um
    TRUNK FAIL (1 segments on 1 nets break the rule, 0 nets not routed, 0 without the rule, 0 other loads, 0 leaf nets over 8 loads)

The driver ``clock_partition_3`` stands centred below the partition
pin, as in R8. The router reached its output at x 4509.12 um, 1.92 um
west of the pin's centre, in both runs. In R8 it moved east on a Metal4
wire at the trunk width at the bottom of the drop. In R9 it moved east
at the top, on a 2.0 um wire at the minimum width beside the pin, which
reaches beyond the 1.5 um pin landing that the rule excepts. The
placements of the four drivers and the partition pins are the same in
R8 and R9.

Each partition's clock driver now stands shifted by whole sites, so
that an upright Metal1 finger of its output lies under the pin's centre
with the most room on both sides (``flow/py/clock_tree_top.py``). That
is 3.84 um east of its place in R8 and R9 for ``sg13g2_buf_16``, with the pin's centre
1.92 um from the driver's west edge, in the middle of a 0.26 um finger.

5 R10: the top again
====================

R10 built the top at f8f8630 in a clone of its own, on a copy of R9's
build folder, with ``make flow handoff THREADS=8`` (17:26 to 17:38 UTC).
A first start, at an earlier version of the change that left the
drivers where they were, ran in the same folder as the second for a
minute, so the top's files from the clock stage on and the hand-off
were deleted before the run that counts. The partition's stages were up
to date, apart from its GDS and picture (below). The top started again
at its clock stage, and its views were committed in 43b905d. The four drops
from the partition clock drivers now run straight up Metal4 from a via
stack under each pin:

::

    clock_partition_3_net (R10, trunk route)
    Metal4 4510.84 157.72 4511.24 161.48 ndr
    Metal4 4510.94 161.18 4511.14 162.75 ndr
    via Via3_XY 4510.895 157.775 4511.185 158.065 ndr

The last 1.57 um at the minimum width lie inside the pin landing.

Make streamed the partition's GDS again in that clone, because the
clone's stream script was newer than the copied GDS. The geometry is
the same, but the new file's records carry new dates, and the top's LVS
then found no sign-off of it (``nothing shows that this macro is clean``).
R9's GDS was put back, the top's GDS was streamed again from it, and the
top's sign-off was run again from the start.

The top's sign-off and the own checks then ran in R10's clone at
43b905d, with the partition's sign-off report of R9 copied in:
``signoff run signoff/demapper.toml --record``, ``make checks
THREADS=8`` and ``make reports``. The tool's lines:

::

    SIGNOFF PASS demapper: 31 passed; not applicable: lock, frozen, record
    TRUNK PASS (0 segments on 0 nets break the rule, 0 nets not routed, 0 without the rule, 0 other loads, 0 leaf nets over 8 loads)
    FLAT TIMING PASS func slow_1p08V_125C: setup 0.043 ns (TNS 0.000), hold 0.277 ns (TNS 0.000)
    FLAT TIMING PASS shift fast_1p32V_m40C: setup 22.736 ns (TNS 0.000), hold 0.049 ns (TNS 0.000)
    0 markers in 31 rules, markers by rule:
    ANTENNA PASS
    CHECKS PASS

The antenna check of the partition (R9's GDS) ran there again, and that
of R10's top took 8 minutes on eight threads; both found no marker.

The main figures are listed below with R8's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``client_partition``, R9
     - ``client_partition``, R8
     - ``demapper``, R10
     - ``demapper``, R8
   * - setup, slow corner aged
     - +0.043 ns
     - +0.003 ns
     - +0.533 ns
     - +0.390 ns
   * - setup, flat
     - +0.043 ns
     - +0.004 ns
     - -
     - -
   * - hold, fast corner, worst mode
     - +0.053 ns (func)
     - +0.044 ns (func)
     - +0.049 ns (shift)
     - +0.043 ns (shift)
   * - clock insertion, latest, slow aged
     - 1.186 ns
     - 1.179 ns
     - 2.731 ns (flat)
     - 2.708 ns (flat)
   * - cell area
     - 510,229 um2
     - 510,010 um2
     - 340,260 um2
     - 340,779 um2
   * - utilization, final database
     - 52.97%
     - 52.95%
     - -
     - -
   * - hold buffers
     - 1.25%
     - 1.25%
     - 1.06%
     - 1.09%
   * - static IR drop, VDD / VSS
     - 0.110% / 0.087%
     - 0.110% / 0.088%
     - 0.288% / 0.204%
     - 0.224% / 0.199%
   * - power, workload, typical
     - 40.8 mW
     - 40.8 mW
     - 197.7 mW
     - 197.6 mW
   * - antenna markers, own check on the GDS
     - 0
     - 76
     - 0
     - 84

The partition's worst setup path runs from ``u_packer.lane[0]`` through
a fan-out tree and a chain of wire buffers to ``u_buffer.write_data[13]``
beside the SRAM column, +0.043 ns. The timing at both corners, aged and
unaged, is in ``runs/timing_summary.rst``.

6 Release bars
==============

With nothing open, both levels were then run with ``signoff run
--release`` on the same build, each into a folder of its own, from a
clone placed beside the project's folder so that the lock is compared:
the partition with ``runs/signoff.csv`` of a5a55e6 (17:53 to 18:09 UTC),
the top with that of cef520f (18:19 to 18:39 UTC):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 108 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS client_partition: 32 passed; not applicable: frozen, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 482 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS demapper: 33 passed; not applicable: frozen

The lock was compared and passed in both, and the record check found
the figures within 2% of ``runs/signoff.csv``. CI (``.ci/run`` with an
empty HOME on a clean clone of cef520f) passed in 757 s: bench 15 of 15
and 17 of 17, coverage and mutants at both levels, the floorplan check
and the early runs. The commits after cef520f change documents only.
