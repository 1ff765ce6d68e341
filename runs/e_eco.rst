======================================
E1 to E27: the revision 1.1 ECO runs
======================================

1 Start
=======

Every ECO run starts from the routed top of release 1.0 (run R4, and the
identical rebuild R5), with its 16,253 signal nets and 68,202 cells, fill
included, and the reference netlist of the patched RTL. The reference has
12,770 cells against release 1.0's 11,238, so the synthesized netlist grows
by 1,532 cells. ``eco_diff.py`` finds 9 registers whose next state changed
(``bus_out_rdata[4]`` and ``[7]`` of three banks, the last bank's two
return bits and the bit of the global bank that carries ``ID[0]``), and the
added registers (104 with the first RTL patch, 200 with the final one).

2 Runs
======

The runs below decided the scripts. E1 to E7 ran on the first RTL patch,
E8 and E9 on the final one, which registers the bank's copy of ``TRANSIT``
and the comparison with ``DELAY``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - copied cells
     - result
   * - E1
     - whole cones copied, placed at the mean of their neighbours, no repair
     - 1,599
     - the router ran on one thread in the Python session, stopped at 10% of its first pass
   * - E2
     - E1 on 8 threads
     - 1,599
     - 15,854 violations after the first pass, 203,716 um more wire than release 1.0, stopped
   * - E3
     - placement trials, anchors at the fed registers or at the loads of each net
     - 1,568
     - touched nets 334 mm and 212 mm half-perimeter, loads kept; setup at placement -2.9 ns
   * - E4
     - repair of the copied logic on placement estimates, start cells and nets held
     - 1,568
     - setup at placement -2.089 ns before repair, +0.119 ns after
   * - E5
     - nets of the routed netlist reused, names kept through flattening
     - 958
     - 9,836 to 10,035 nets reused; half-perimeter growth 86 mm instead of 155 mm; 13,407 violations after the first pass, stopped
   * - E6
     - fill removal and timing setup ahead of the incremental start
     - 958
     - 13,425, 6,040, 5,013, 3,578, 3,079 and 2,055 violations after six passes, 1,025 after ten, stopped
   * - E7
     - cells padded by 2, 4 and 8 sites a side
     - 958
     - pad 8 routed clean in five passes with no antenna violation, but setup at placement -2.19 ns
   * - E8
     - final RTL patch, pads 0, 2, 4, 6 and 8 at placement
     - 1,308
     - setup at placement +0.51, +0.33, -0.66, -1.32 and -2.69 ns
   * - E9
     - pad 2, repair towards +0.70 ns, repaired cells held in the last legalization, route ended at 40 passes (run R5, a97f932)
     - 1,308
     - router clean on signal nets (15 single-net spacing markers on held trunk wires), antennas clean; extracted setup -1.909 ns; the routed repair round stopped on a trunk net
   * - E10
     - clocks propagated in the patch session, new cells spread by the global placer (density 0.90, pad 2), buffers between start nets and new loads, one reset net a bank, setup repair by sizing only, hold repair to 0.15 ns (1bd41b2)
     - 1,308
     - router clean after 8 passes, antennas clean; extracted setup +0.460 ns (the comparison of bank 1), hold +0.062 ns; below the setup target of 0.517 ns
   * - E11
     - E10 with the setup repair aimed at 1.60 ns on placement estimates (d446b62)
     - 1,308
     - router and antennas clean; extracted setup +0.517 ns (release 1.0's ``aligned_data[35]``, +0.5168 against the target's 0.517), comparisons +0.68 ns and more, hold +0.060 ns
   * - E12
     - E11 with placement blockages, widened by 12 um, on the 91 cells of release 1.0's paths below 1.10 ns at placement (2146b3a, taken back in d5d60c1)
     - 1,308
     - routed clean; ``aligned_data[35]`` +0.485 ns extracted, worse than E11
   * - E13
     - E11 with each new register paired first with a free load of a ``clk_core`` leaf and placed beside it (d524122)
     - 1,308
     - routed clean; sign-off: clocks pass, setup +0.50937 ns (``aligned_data[35]``), hold +0.0798 ns; equiv, rtl and the gate-level margin test fail on the four ``transit_measured``
   * - E14
     - trial on E13: the patch's global route reserves Metal2 0.80 and Metal3 0.60 (patch and repair stages by hand, not committed)
     - 1,308
     - routed clean; ``aligned_data[35]`` +0.50 ns extracted, no better than E13
   * - E15
     - E13 with no net reused that reads an added register (5aa7e36)
     - 1,494
     - see section 9
   * - E16 to E23
     - the held route: only the changed nets are routed (section 10); E22 is E15's route built again
     - 1,494
     - unchanged nets routed again down from about 1,000 to 20 with the router clean (E23), setup +0.479 ns against +0.517

3 Causes and fixes
==================

E2's violations sat in four spots, one beside each bank. A check of the
routed database after the second pass of E6 found 12,370 markers, 69% on
Metal2, 5,016 of them between two old nets whose wires had been taken up.
The copied cells had filled the free sites right beside the banks, where
the cell pins and the rerouted nets crowd Metal2. Padding spreads them,
and the router then converged, but the cells stood 74 to 119 um from
their places on average, and the new paths missed setup.

E7's worst path ran from ``u_client1/sts_transit[2]``, which leaves the
partition 1.93 ns after its clock pin at the slow corner, through the
24-bit comparison and the sticky logic to ``g_bank[1].u_bank.sticky[7]``,
40 cells deep. Sampling ``TRANSIT`` in the bank and registering the
comparison and the measured flag took the partition pin off that path and
split it in two (interface, section 3.3, gives the new cycle timing).

After repair the last legalization moved the copied cells again, so that
a patch repaired to +0.33 ns read -0.35 ns. The cells that repair did not
add or resize are now held in that legalization.

4 Run E9
========

E9 is run R5's ECO on a97f932, from the clean clone. The patch copied
1,108 gates beside 192 reused nets, added 200 registers on 115 existing
``clk_core`` leaf nets (8 loads at most) and 13 fanout buffers, and took
up 1,974 nets, 16,253 in the start database. After 40 passes the router
left five markers, and after the antenna rounds 15, every one a spacing
marker inside a single held trunk net (``clock_region_1_net``,
``clock_h1_feed_1_0_net`` and three tap nets), of the kind that the
router's checker also reports on release 1.0's own database (20 markers).
No antenna violation was left.

The extracted timing of the patch, read by the routed repair round:

::

    route_eco: extracted setup -1.909 ns, hold 0.038 ns, 50 pins over an electrical limit
    g_bank[1].u_bank.delay_below_q$_DFF_PN0_/D  required 9.19  actual 11.10  slack -1.91
    back_data[7]$_DFF_PN0_/D                     required 8.89  actual 10.11  slack -1.22
    g_bank[0].u_bank.bus_out_rdata[2]$_DFF_PN0_/D required 9.04  actual  8.99  slack  0.06

The worst path runs from ``transit_seen[1]`` through six copied gates and
then 17 ``rebuffer`` cells (``sg13g2_buf_1``) in series, 2.6 ns, which the
setup repair on placement estimates strung on the comparison's side path,
before the rest of the comparison. Release 1.0's own paths into the read
data of the banks also lost slack to the new loads (``bus_out_rdata[2]`` of
bank 0 at +0.06 ns). The routed repair round then sized 53 cells and
buffered 11 drivers, and stopped because one fanout split touched the trunk
net ``clknet_0_clock_tap_35_net``. The next attempt removes the rebuffer
chains (or leaves buffering out of the setup repair), holds the read-data
paths of release 1.0 by a margin, and keeps the routed round's fanout
repair off trunk nets.

5 Run E10
=========

Trials of the patch up to placement (run from the build of R4, which R5
equals) showed why E9's repair had read setup 1.5 ns better than
extraction: the patch's Python session sourced the constraints without
``::clock_tree_built``, so its clocks were ideal and the port budgets had
no reference pins. With the clocks propagated, the comparison of bank 1
read -2.22 ns before repair and -0.93 ns after sizing, because its 29
gate levels lay scattered over 280 by 100 um with hops of 50 to 90 um.
Spread by the global placer from their mean places, with every start cell
locked, the same cells read +1.34 ns at placement. A start net that took
new loads at eight loads already was split by the routed repair round
(nine nets); the other start nets that took loads far away, past the
fanout limit or at a new register got a buffer beside their driver (186),
and 158 took them directly.

E10 is the ECO of R5's build on 1bd41b2, in the clean clone, by
``make eco THREADS=8`` (25 minutes from the patch to the timing views).
The patch copied 1,108 gates, added 200 registers on 115 leaf nets, 186
buffers between start nets and new loads and four reset nets, and had
1,637 new cells after repair, 2,105 nets taken up. The router reported
6,945, 1,699, 1,605, 83 and 0 violations in its first passes and ended
with no marker; no antenna violation was left. The routed repair round
read extracted setup +0.461 ns and hold +0.062 ns, buffered five drivers
for slew, split the nine start nets over the fanout limit and routed 28
nets again without touching the trunk. The final stage's report:

::

    setup WNS slow    0.460 ns     (release 1.0, R4: 0.567)
    hold WNS fast     0.062 ns     (R4: 0.063)
    g_bank[1].u_bank.delay_below_q$_DFF_PN0_/D   slack +0.460   29 gates from cfg_delay[46]
    aligned_data[59]$_DFF_P_/D                   slack +0.527   (R4 +0.615)
    aligned_data[35]$_DFF_P_/D                   slack +0.54    (R4 +0.57)

The comparison read +1.34 ns on placement estimates and +0.46 ns
extracted: every stage's wire load grew with the routed wires (0.03 ns a
stage) and the new registers' clocks arrived 0.29 ns later, on both
sides. Release 1.0's aligner paths lost up to 0.09 ns to slower trunk
stages and data wires beside the new routes, and the read-data paths of
the banks up to 0.31 ns (``bus_out_rdata[3]`` of bank 0, +1.14 to +0.83),
all above the target. E11 aims the setup repair of the new logic at
1.60 ns on placement estimates.

6 Run E11
=========

E11 is E10 with the setup repair of the new logic aimed at 1.60 ns on
placement estimates (d446b62), in the clean clone by ``make views-eco``.
Repair sized 15 more cells and the four comparisons read +1.61 to
+1.75 ns at placement. The router again ended with no marker after eight
passes (5,732, 1,625, 1,572, 51, 0), and no antenna violation was left.
The routed repair round read extracted setup +0.517 ns and hold
+0.060 ns, buffered one driver for slew, split the same nine start nets
and routed 20 nets again. The worst setup path is now release 1.0's:

::

    aligned_data[35]$_DFF_P_/D                  slack +0.51683   (R4 +0.56745)
    aligned_data[59]$_DFF_P_/D                  slack +0.57
    g_bank[2].u_bank.delay_below_q$_DFF_PN0_/D  slack +0.68

That is 0.6 ps below the target (R4 less 0.05 ns). No net of that path
was routed again (their DEF routes equal R4's), but their extracted
capacitance rose by 5 to 10% (``_06103_`` 13.6 to 15.0 fF,
``clock_center_net`` 157.7 to 168.0 fF), and every stage of the path,
clock trunk included, came out 4 to 12 ps slower. Bank 0's new cells, 300
of them, stood at x = 1,000 to 1,250 um among the aligner's critical cells
(x = 1,030 to 1,170 um), and the new wires beside them add the
capacitance. E12 keeps the new cells away from the cells of release 1.0's
paths below 1.10 ns at placement.

The LEF abstract of the top built by E11 equals the committed
``views/demapper.lef`` byte for byte, and the partition's views equal
release 1.0's.

7 Runs E12 to E14
=================

E12 kept the new cells 12 um away from the 91 cells of release 1.0's paths
below 1.10 ns on placement estimates, by placement blockages while the
patch was placed. It routed clean, but ``aligned_data[35]`` read
+0.485 ns, worse than E11: the capacitance that slows that path comes
from wires that pass by, not from cells beside its cells. A count of the
coupling capacitance in the extracted parasitics (E13 against R4) on the
41 nets of the path found 38.8 fF more in all, 13.6 fF of it coupling to
named nets: bank 0's new nets (``transit_seen[16]`` 3.3 fF,
``delay_below_q`` 1.6 fF, copied gates' nets) and start nets that the
patch had routed again (``cfg_delay[69]``, ``_05894_``). No net of the
path was itself routed again. E12 was taken back.

The sign-off's timing of E11 (``signoff run --only timing``) failed the
clock slew limit: 222 ps at the typical corner on
``g_bank[3].u_bank.transit_seen[5]/CLK``, 12 of 2,535 clock pins over
150 ps. E11 had joined each new register, after placement, to the
nearest leaf with a free load, and the leaves near the banks have few
(20 within 250 um of bank 3 for its 50 registers; 786 on the whole top):
clock wires ran up to 900 um. E13 pairs registers and free loads nearest
first from the registers' mean places, before the placement, and places
each register beside its leaf's sinks (190 um on average from its mean
place, 921 um at most); the longest clock wire to a new register at
placement is 44 um. E13's sign-off passed clocks, frozen, placement,
routing, antenna, power, IR, crossings, structure, bench and coverage,
with setup +0.50937 ns (``aligned_data[35]``, 7.6 ps below the target)
and hold +0.0798 ns. It failed ``equiv``, ``rtl`` and the gate-level
margin test on the four ``transit_measured`` registers: their copied cone
had 4 gates and read only ``cfg_enable``. The 23-bit inequality of the
bank's two new ``TRANSIT`` copies is 1 on every random vector, so the
netlist difference paired the enable term with a net of release 1.0 that
carries ``cfg_enable``. The patch now copies every net of the reference
that reads an added register (E15).

E14, a trial on E13 with the patch's global route reserving more of
Metal2 and Metal3 (where the path's nets and their new neighbours run),
read ``aligned_data[35]`` at +0.50 ns and was not kept.

8 Release 1.0's aligner path
============================

Release 1.0's worst setup path, ``frame_offset[3]`` to
``aligned_data[35]`` (+0.56745 ns in R4), runs through the fanout tree of
``frame_offset`` along the bottom strip under ``u_client0``, where bank
0's new logic also stands. In every routed ECO it lost 29 to 82 ps:

.. list-table::
   :header-rows: 1

   * - run
     - aligned_data[35]
   * - R4
     - +0.567
   * - E10
     - +0.538
   * - E11
     - +0.517 (+0.51683)
   * - E12
     - +0.485
   * - E13
     - +0.509 (+0.50937, sign-off)
   * - E14
     - +0.50
   * - E15
     - +0.533 (+0.53323, sign-off)

The loss is the capacitance of new and rerouted wires beside the path's
nets (section 7), spread over its stages, 1 to 14 ps each; the clock
trunk's stages slowed by up to 6 ps on both sides and cancel. Neither
moving new cells away (E12) nor lifting new wires to Metal4 and Metal5
(E14) recovered it.

9 Run E15
=========

E15 is the ECO of R5's build on 5aa7e36, in the clean clone, by
``make views-eco THREADS=8`` and then ``make signoff-eco THREADS=8
SIGNOFF_FLAGS=--record`` (the sign-off figures below are that run's,
``build/signoff/demapper_eco``).

Patch (``build/demapper_eco/patch.json``): the netlist difference gives
9 changed and 200 added registers; 1,294 gates copied beside 188 reused
nets; 200 registers on 116 existing ``clk_core`` leaf nets (7 or 8 loads
each), moved 191 um on average from their mean places to their leaves
(914 um at most); 4 reset nets; 203 buffers between start nets and new
loads, 141 start nets joined directly; 1,777 new cells after repair, and
2,246 nets whose connections changed, taken up and routed again. The
router reported 7,696, 2,222, 2,098, 104, 39, 38, 38, 1 and 0 violations
in its passes and the antenna rounds ended clean. The routed repair
round (extracted setup +0.533 ns, hold +0.063 ns) sized one new driver,
buffered two for slew, split the nine start nets that the new loads had
taken past 8 loads, and routed 24 nets again; no start cell changed
master, place or existence.

Worst setup paths at the slow corner, extracted by the final stage:

::

    aligned_data[35]$_DFF_P_/D                    +0.533   release 1.0's, R4 +0.567
    aligned_data[59]$_DFF_P_/D                    +0.55
    g_bank[1].u_bank.delay_below_q$_DFF_PN0_/D    +0.68    first path through new logic
    g_bank[3].u_bank.delay_below_q$_DFF_PN0_/D    +0.81
    g_bank[0].u_bank.sticky[7]$_DFF_PN0_/D        +0.89

Before and after, against R4 (sign-off figures, ns; R5 gave R4's):

.. list-table::
   :header-rows: 1

   * - figure
     - R4 (release 1.0)
     - E15 (revision 1.1)
     - target
   * - setup, func, slow / typical / fast
     - +0.567 / +1.227 / +1.499
     - +0.533 / +1.226 / +1.499
     - at least +0.517 / +1.176 / +1.449
   * - setup, shift, slow / typical / fast
     - +21.213 / +22.239 / +22.691
     - +21.176 / +22.210 / +22.665
     - at least +21.163 / +22.188 / +22.640
   * - hold, func, slow / typical / fast
     - +0.288 / +0.180 / +0.087
     - +0.288 / +0.180 / +0.088
     - at least +0.237 / +0.129 / +0.037
   * - hold, shift, slow / typical / fast
     - +0.288 / +0.180 / +0.087
     - +0.288 / +0.180 / +0.079
     - at least +0.237 / +0.129 / +0.036
   * - cells added, moved, removed
     - -
     - 1,788, 0, 0
     - at most 2,298, 0, 0
   * - nets routed again
     - -
     - 3,274 (missed)
     - at most 2,433

The top's LEF abstract built by E15 equals the committed
``views/demapper.lef`` byte for byte. Against release 1.0's LEF (f950611)
it differs only by the antenna values of RR-1 and the header line that
names their script:

::

    $ diff <(git show f950611:views/demapper.lef) views/rev1.1/demapper.lef
    1c1
    < # demapper.lef, written by flow/tcl/abstract_lef.tcl (make handoff, ...)
    > # demapper.lef, written by flow/tcl/abstract_lef.tcl with antenna values by flow/py/lef_antenna.py (...)
    15a16,23
    >     ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
    ...
    # changed lines by kind: 170 ANTENNAGATEAREA, 353 ANTENNADIFFAREA,
    # 170 ANTENNAMODEL, 1,500 ANTENNAPARTIALCUTAREA, 2,027 ANTENNAPARTIALMETALAREA, 1 header

``python3 scripts/pin_table.py --lef views/rev1.1/demapper.lef --lef
views/client_partition.lef`` writes pin tables that equal those of
``doc/pins.rst`` line for line; only the paragraph that names the LEF
files differs.

The Liberty views were rebuilt (``views/rev1.1``).
``python3 scripts/liberty_changes.py views/demapper_slow.lib
views/rev1.1/demapper_slow.lib`` finds the same 2,598 tables, 1,392 of
them changed. The largest changes are clock-to-output arcs of the scan
outputs (``scan_out[12]`` +0.141 ns at the slow corner, +0.086 typical,
+0.054 fast), whose chains pass the new loads; among functional pins the
largest are ``s_axi_rdata[27]`` clock-to-output +0.035 ns and the
``s_axi_wvalid`` and ``s_axi_wdata[13]`` setup and hold constraints,
+0.032 and -0.030 ns, at the slow corner, and at most +0.021 ns at the
fast corner. The clock tree paths of ``clk_core`` move by 0.01 to
0.02 ns (slow view: min 2.207 / 2.244, max 1.424 / 1.455 ns, rise /
fall). The partition's views are release 1.0's.

Sign-off (``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record``): 31
checks pass, among them timing at every mode and corner, clocks, DRC (0),
LVS, antennas, IR (0.215%), power (195.3 mW against R4's 193.5), equiv
and rtl on the patched RTL, the bench, gate-level simulation, coverage,
mutants, frozen (200 clock-tree changes, the added registers, excepted),
levels and rebuilt. The goals pass but one: sign-off counts 3,274 nets
routed again, against 2,433, the 2,270 nets whose connections changed
plus 163. The router, with only the trunk held, also routes again
neighbours of the changed nets while it clears their violations. The
verdict was SIGNOFF FAIL for that goal alone. The goal is on the
pending list (``signoff/pending``), and a second ``make signoff-eco
THREADS=8`` at b04dfc2 read SIGNOFF OPEN: 32 checks passed, the record
check against the rows of the first run among them, and goals open.
The top's own checks on the ECO's database pass (``make checks-eco``:
floorplan, scan shift of all 20 chains, reset X check, hold buffers,
trunk, clock tree and flat timing; CHECKS PASS).

A trial on E15's scripts (E16, from R4's build, not committed) held every
unchanged start net as special wiring while the router ran, so that only
the changed nets could be routed again. The router then reported 5,775,
2,948, 2,810, 1,663, 1,459, 1,386, 1,336, 1,303, 1,299, 1,292, 1,276 and
1,272 violations in its first twelve passes, against E15's 0 after nine,
and the trial was stopped: the changed nets cannot clear their
violations around fixed neighbours. A further attempt would free only
the held nets that the remaining markers name.

Run E22 built the ECO again from 6daf4d5 (which adds the held route but
keeps the default route) in a clean clone of that commit, on a rebuild of
release 1.0 (``make flow handoff THREADS=8``), and ``make signoff-eco
THREADS=8`` signed it off: the partition's sign-off SIGNOFF PASS (32
checks), and the ECO's SIGNOFF OPEN with 32 checks passed, the record
check against E15's row among them (setup +0.53323 ns, hold +0.078964 ns,
power 195.27 mW), DRC, LVS, antennas, IR, equiv, frozen and mutants
passing, and one goal open, nets routed again, 3,274 against 2,433, as in
E15. The top's own checks on its database pass (``make checks-eco``, CHECKS PASS),
and the make run ends without an error.

The ECO's sign-off ran after the partition's own sign-off was run again:
a build step of a scratch clone had streamed the partition's GDS anew
(same layout, a new date in its header), so the partition's report of R5
no longer named that GDS and the top's ``levels`` and ``lvs`` checks
found no run that had judged it (``signoff run
signoff/client_partition.toml`` in the clean clone, verdict in
``runs/signoff.csv``).

10 Runs E16 to E23: the held route
==================================

The nets-routed goal allows the 2,270 nets whose connections change plus
163. E15 routed 1,004 more. These runs route the changed nets alone
(``make eco ECO_ROUTE=held``, doc/eco.rst, section 2.5). All start from a
rebuild of release 1.0 equal to R4 (``make flow handoff THREADS=8`` in a
clean clone of d98268d, 39 minutes) and none was signed off. The counts
of nets routed again below compare each net's wire shapes with the start
database's, for the nets whose connections did not change
(``scripts/rerouted_nets.py``); sign-off's ``nets_rerouted`` counts all
nets routed again, changed or not.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E16
     - every unchanged start net held as special wiring (from R4's build, scripts not committed)
     - 5,775, 2,948, 2,810, 1,663, 1,459, 1,386, 1,336, 1,303, 1,299, 1,292, 1,276 and 1,272 violations in twelve passes; stopped
   * - E17
     - E16 with each new cell that had no free Metal2 over a pin moved to free sites (scripts not committed)
     - 240 violations after 16 passes, 182 of them at new cells' pins where the router's own access points lay under start wires and 54 at start cells' pins; giving back the 158 held nets on markers stopped the router (DRT-0218: the saved guides of release 1.0 no longer reached their pins)
   * - E18
     - new cells moved until every access point that the router's pin access step gives their master, orientation and pin is clear (485 moved, 1.9 um on average, 50.6 um at most, one left); guides of given-back nets built over their own wires; the wires of unchanged nets kept through the incremental global route (see below)
     - 6,899, 496, 376, 199 and 181 violations; 178 of the 181 lie between held wires alone (below); 2 held nets given back, 4 nets taken up twice; 3 markers left (a short at the one unmoved register, a spacing beside another); 2 unchanged nets routed again in the patch and 14 in all after the routed repair round; extracted setup +0.337 ns (recovery into the new registers of bank 3)
   * - E18 sized
     - the sizing round (``flow/tcl/eco_size.tcl``) on E18's repaired database
     - 10 new cells sized up; setup +0.465 ns, now on release 1.0's paths (``request_address[9]`` +0.47, ``aligned_data[35]`` +0.48 ns)
   * - E19
     - E18 with a wider search for cells with no free place nearby, and the held nets within 2 um of a remaining marker given back
     - every new cell placed; 12 held nets given back; one spacing marker left on Metal2 between ``net10097`` and a new register's output, through every round
   * - E20
     - E19 run by make (stopped for E21)
     - -
   * - E21
     - E19 with a halo of 0.30 um across the Metal3 to Metal5 segments of the 136 nets of release 1.0's 11 paths below 0.80 ns, and the sizing round (6daf4d5's held route, ``make eco ECO_ROUTE=held``)
     - as E19 in the patch (the same violation counts; 12 held nets given back; the same marker left); routed repair round 5 drivers sized, 6 buffered, 9 nets split, 47 routed again; sizing round 5 new cells; 19 unchanged nets routed again in all (2,261 whose connections changed, 2,280 in all against the goal's 2,433); extracted setup +0.459 ns on release 1.0's ``request_address[9]`` (+0.85 ns in release 1.0), hold +0.064 ns
   * - E22
     - ``make eco THREADS=8`` at 6daf4d5 in the clean clone, default route
     - the router's passes, the routed repair round (setup +0.533, hold +0.063 ns, 1 driver sized, 2 buffered, 9 nets split, 24 routed again) and the final stage's figures equal E15's; 1,016 unchanged nets routed again (2,257 whose connections changed, 3,273 in all, sign-off counted 3,274 in E15)
   * - E23
     - E21 with the router's access points read off every placed cell, new cells included, and halos on the 447 nets of the 56 paths below 1.00 ns, on Metal2 beside segments of 3 um or more too
     - 7,056, 517, 396, 185 and 178 violations, all 178 between held wires alone, so no net was given back and none taken up; one antenna round; router and antennas clean (487 cells moved, 1 further; 445 nets with 2,105 halo boxes); routed repair round read -0.043 ns extracted and sized 7 drivers and 1 cell for setup, buffered 7, split 9 and routed 54 nets again; sizing round 5 new cells; 20 unchanged nets routed again (2,262 whose connections changed, 2,282 in all against the goal's 2,433); extracted setup +0.479 ns on ``request_address[9]``, +0.500 ns on ``aligned_data[35]``, hold +0.065 ns

**The incremental global route takes unchanged wires.** At its end, the
incremental global router gives up the wire of every net that it counts
as touched. In E15's set-up 399 nets whose connections did not change
lost their wires there, and with E18's moved cells 711, the trunk nets
``clk_axi`` and ``clock_tap_10_net`` among them (the patch then stopped,
since the trunk must be held). Detaching the wires of the unchanged nets
while it runs and putting them back after keeps them; the global router
must then allow congestion (refused, it stopped with GRT-0232), and so
must the antenna repair, since the detailed router stops on guides marked
as congested (DRT-0352). With only this change to E15's route (a trial on
E18's scripts with the moves and holds turned off), the router ended
clean and 560 unchanged nets were routed again in the patch, against
about 1,000 in E15.

**Markers on held wires.** With the start nets held as special wiring,
the router's checker keeps markers that lie between special shapes alone:
in E18 178 of the 181 after the hold pass, single-net spacing markers on
72 trunk nets (whose held wires carry the trunk rule's wider spacing) and
on clock nets beside them. The router cannot move special wiring, the
markers stay to the last pass, and each later routing run of the session
lists them again (181, 362, 715 in E18's first try). They are gone once
the nets are wiring again, and the step counts them apart; giving back
the nets that they name (E18's first try) only grew the count.

**New cells under start wires.** Without moves, with every start net
held, the router stalled (E16, and again on this build: 4,419, 2,166,
2,097, 1,617, 1,512, 1,456, 1,426 and 1,371 in eight passes). A pin with
free Metal2 somewhere is not enough: the router reaches a pin only at its
own access points (E17). With every access point clear, the first pass
reads 6,899 violations and the fifth 181, of which 3 were real (E18).

**Setup.** The new nets, routed around held wires, are longer than the
placement estimates on which the patch repaired them: E18's recovery
paths into bank 3's new registers read +0.337 ns (E15: above +0.68), and
sizing ten new cells put them above +2 ns on the same extracted wires.
Release 1.0's paths then
bind: ``aligned_data[35]`` read +0.48 ns and ``request_address[9]``
+0.47 ns, against the target's +0.517 ns. E21 kept the tracks beside the
nets of release 1.0's paths below 0.80 ns free, and read +0.459 ns on
``request_address[9]``, a path of +0.85 ns in release 1.0 behind the core
reset's fanout tree, outside that set: its nets kept their pins and gained
3% to 50% of wire capacitance (``_02240_`` 0.063 to 0.095 pF, the reset
tree's ``net10942`` 0.153 to 0.169 pF), from new wires beside them.
E23 widened the set to the paths below 1.00 ns (445 nets) and to long
Metal2 segments: ``request_address[9]`` read +0.479 ns and
``aligned_data[35]`` +0.500 ns, still below +0.517 ns. What is left is
not only the tracks beside the critical nets: start nets that take a new
load are routed again around held wires, and the routed repair round,
which is release 1.0's script, reads the patch's result at -0.043 ns and
may size any cell on a failing path.

**The one marker left.** In E19 and E21 a new register,
``g_bank[2].u_bank.transit_base[12]`` (``sg13g2_dfrbpq_1`` in R0), took
its output via on a Metal2 track 0.13 um below a Via2 of the start net
``net10097``, through every routing round. No start cell uses that master
in that orientation, so the router's access points were unknown for it
and the cell passed on the looser test (free Metal2 anywhere over the
pin). E23 reads the access points off every placed cell, and its router
ended clean.

The held route is the third attempt at the nets-routed goal, after E15's
route and E16's hold. Its best run, E23, meets that goal (2,282 nets
against 2,433) with a clean router, and misses the setup goal by 0.038 ns
on a release 1.0 path; E15 meets setup and misses the nets goal. Neither
route meets both, and release 1.1 stays on E15's route, whose miss is on
the pending list with this figure.

The default route still builds E15: E22, run by make at 6daf4d5 in the
clean clone, repeats E15's figures, and its sign-off is in section 9.

11 Runs E24 to E30: the held route in sessions of its own
=========================================================

E23's halos did not hold. ``scripts/halo_intrusions.py`` rebuilds the
halos of the nets of release 1.0's paths below 1.00 ns from release
1.0's database and finds, in E23's final database, 422 pairs of such a
net and a net with changed connections whose wire lies on the same layer
inside its halo: ``cfg_delay[66]``, routed again for its new loads, ran
126 um along ``_02240_`` on Metal5 at 0.22 um, and ``_02240_``, a net of
the path to ``request_address[9]``, read 0.082 pF against release 1.0's
0.056 (0.034 pF of it coupled to five ``cfg_delay`` nets), which cost that
path 0.11 ns at ``_15850_`` and 0.05 ns in the next stage's slew. The
cause is the router's session state: it reads the design at its first
call in a session, and E23's patch called the pin access step before it
made the holds and halos. A trial on release 1.0's database showed it:
a special box made after a ``pin_access`` call in the same session did
not stop the detailed router (18 of the rerouted net's 27 segments inside
it), and the same box made before the router's first call did (none).
The route of E23 thus saw the start nets as ordinary wiring, and its
halos not at all.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E24
     - pin access in a session of its own (``flow/tcl/eco_pin_access.tcl``); the new registers' reset not taken from a net of release 1.0's paths below 1.00 ns; halos as in E23
     - the router now read the holds and halos at its first call: 3,154, 839, 709, 169, 137, 122 and 112 markers in the hold passes, 48 of them shorts on Metal2 that name a net with a halo; the held nets on and within 2 um of the markers, given back in the same session, stopped the router with DRT-0218 (guide not connected to the design) on 220 of them
   * - E25
     - E24 with halos on Metal3 to Metal5 only, and guides over given-back nets' pins
     - 3,082, 723, 641, 79, 42, 39 and 39 markers in the hold passes, none between held wires alone; the nets given back in the same session stopped the router with DRT-0218 again, on 142 of them
   * - E25b
     - E25 without giving nets back, for the timing (the nets on markers taken up and routed again twice, then antenna rounds)
     - 120 router markers left (not usable), but with the halos in force release 1.0's nets kept their capacitance (``_02240_`` 0.059 pF against 0.056, ``_06798_`` unchanged) and the final stage read setup +0.531 ns at the slow corner, hold +0.062 ns
   * - E26
     - the route in sessions of its own (``flow/py/eco_route_held.py``): each attempt reads the patch's database as the global route leaves it and gives its nets back before the router's first call; 2 um around each marker, 6 passes an attempt, three attempts
     - first attempt 39 markers, 376 nets given back; second 4,009, 1,266, 1,205, 159, 37, 35 and 34 markers, most between two given-back nets, 621 nets named; stopped
   * - E27
     - E26 with 1 um around each marker, two attempts, and up to 30 passes in the last
     - first attempt as E26's (39 markers), 226 nets named; second attempt 3,773, 1,068, 1,044, 96, 36, 30, 30, 18, 18, 18 and 18 markers in eleven passes; stopped
   * - E28
     - start nets held as ordinary wiring without guides (``HOLD_AS=wire``), as E23's router saw them; the halos as routing obstructions in strips from 0.21 to 0.30 um beside the critical nets' Metal3 to Metal5 segments, where no start shape lies within the spacing
     - first attempt 6,771, 435, 336, 113, 89 and 89 markers, 83 of them single-net shorts between a start net's wire and a halo strip (the strips missed the router's patches of start wires), and 1 beside a routed net; the sixth pass took 15 minutes; a second attempt with the 8 nets around that marker given back and 5 passes left 6 markers beside routed nets; stopped
   * - E29
     - E28 with the start wires' patches kept clear of the strips, 6 passes in the first attempt and 10 in the last
     - first attempt 6,697, 358, 247, 30, 2, 2 and 1 markers, none on held wires alone, 9 nets named; last attempt 6,774, 334, 253, 22 and 0 markers, one antenna round (162, 16, 7 and 0), router and antennas clean; 5 unchanged nets routed again in the patch (2,246 whose connections changed, 2,251 in all, ``scripts/rerouted_nets.py``); 27 changed-net wires inside a critical net's halo, at stretches left out of the strips (``scripts/halo_intrusions.py``); routed repair round read +0.076 ns extracted (new logic), sized 8 drivers and no cell for setup, buffered 10, split 9 and routed 63 nets again; sizing round read +0.290 ns extracted, sized 5 new cells, estimate +0.532 ns, hold +0.063 ns; its reroute of 13 nets (``flow/tcl/eco_size.tcl``, trunk held) had not converged when this was written (12, 28, 27, 31 and then 121 markers in its later routing runs), and the final stage and sign-off had not run
   * - E30
     - the default route at d939b99, 6 threads, to check that moving the held route's steps out of the patch changed nothing in it
     - the patch's report, its database (every net's connections and wire shapes, ``scripts/rerouted_nets.py``) and the routed repair round's report and database equal E22's; stopped after that round

**Held as ordinary wiring.** In E23 the router, reading the design from
before the holds, saw the start nets as ordinary wiring without guides,
routed only the nets that had guides, and ended clean. Held as special
wiring, read as such, the start nets left it 39 markers beside routed
nets (E25, E26), most of them on Metal2 between a held net and a routed
one, and giving the held nets around them back did not clear them (E26,
E27). The held route now keeps the start wires as
ordinary wiring without guides (``HOLD_AS=wire``), which E28 and E29 use,
and puts the halos in routing obstructions.

**E29.** With the start wires held as ordinary wiring, the halos in
force and the route in sessions of its own, E29's router ended clean in
its second attempt, and the patch routed again 5 of the 15,562 nets that
it held (2,251 nets in all, against the goal's 2,433). The routed repair
round sized no cell for setup. The sizing round's estimate after sizing
is +0.532 ns at the slow corner, against the setup goal's +0.517 ns;
E25b, whose halos held too, read +0.531 ns extracted after its final
stage. The sizing round's own reroute of its 13 nets, which holds only
the trunk, had not converged when this was written (12 to 121 markers
in its routing runs), so that round may need the held route's way of
routing too. E29's final stage, its nets-routed count after the repair
and sizing rounds, and a sign-off of the held route are still to be run,
so release 1.1 stays on E15's route.

12 Not checked
==============

The placement trials of E3 and E8 stopped after placement and were not
routed. Their setup figures are placement estimates at the slow corner.
