=====================================
E1 to E9: the revision 1.1 ECO runs
=====================================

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

5 Not checked
=============

The placement trials of E3 and E8 stopped after placement and were not
routed. Their setup figures are placement estimates at the slow corner.
