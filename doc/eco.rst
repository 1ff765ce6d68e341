=============================================
Dingo-Laysan demapper: revision 1.1 ECO
=============================================

1 Change
========

Revision 1.1 adds the delay-margin status of each client,
``STATUS.delay_short`` and ``STICKY.delay_short_seen``, and reads 0x444C0101
from ``ID`` (interface, sections 3.2 and 3.3, and specification, section
5.4). The logic sits in the four client banks and the global bank of the
top, in the ``clk_core`` domain. No port, partition pin or clock changes.
Each bank gains 50 registers: its copy of ``TRANSIT`` and the kept value
(23 each), the registered comparison, the measured flag, ``delay_short``
and ``delay_short_seen``. The copy and the registered comparison are
there for timing. ``TRANSIT`` leaves the partition 1.9 ns after its clock
pin at the slow corner, and a 24-bit comparison after it missed the
7.47 ns period by 2 to 5 ns at placement.

Release 1.1 is now built by a new run of both levels from the main RTL,
which holds revision 1.1, so the ECO described here is not part of the
build or of CI. Its scripts (``flow/eco.mk``, ``flow/py/eco_*.py``,
``flow/tcl/eco_*.tcl``), patches
(``eco/rtl.patch``, ``eco/tb.patch``) and configuration
(``eco/demapper_eco.toml``) run at commit 25c6950, with the make targets
that this document names.

Revision 1.1 was built as a functional ECO on the routed top of release 1.0.
The four partitions, the top's pins and outline and every placed cell of
the top stay as release 1.0 has them, so chip integration takes a new top
netlist, GDS, parasitics and timing views only (integration notes, section
12). The frozen RTL, bench and flow scripts stay as they are, and
``make signoff`` still rebuilds release 1.0. The RTL and bench changes are
the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src``
applies to a copy in ``build/eco/src``.

2 Flow
======

``make eco`` runs the steps below after release 1.0's flow and hand-off,
in ``build/demapper_eco``. ``make signoff-eco`` adds the hand-off package of
revision 1.1 (``build/handoff_eco``), the sign-off
``signoff/demapper_eco.toml`` and the top's own checks on the ECO's
database.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result
   * - reference netlist
     - ``flow/tcl/synth.tcl``
     - the patched RTL synthesized as release 1.0 was, the reference of the
       equivalence check
   * - netlist difference
     - ``flow/py/eco_diff.py``
     - registers added, and registers whose next state changed
   * - patch, placement and route
     - ``flow/py/eco_top.py``
     - the routed top with the new logic
   * - repair round
     - ``flow/tcl/route_eco.tcl``
     - the routed repair of release 1.0 on extracted wires
   * - fill and views
     - ``flow/tcl/final.tcl`` and the top's view scripts
     - final database, GDS, abstract and timing views

2.1 Netlist difference
----------------------

Both netlists are flattened to gates, and the next state of every register
that both have is computed on 262,144 random vectors, with each register,
partition pin and port of the fan-in given the same random value in both.
A register whose next state differs in any vector has changed. The same
vectors also give every net of the routed netlist of release 1.0 a
signature, and a net of the reference whose signature equals one of them,
and is not constant, can be taken from the database instead of being
copied. The comparison is a query and can miss a change, or pair two nets
wrongly, where no vector tells them apart. The equivalence check of the
ECO's sign-off proves the final netlist against the patched RTL, so
either error fails there. It did in run E13: the 23-bit inequality of a
bank's two new ``TRANSIT`` copies is 1 on every random vector, so a term
of ``transit_measured`` was paired with a net that carries ``cfg_enable``.
A net of the reference that reads an added register carries state that
release 1.0 does not have, so the patch never takes such a net from the
database.

2.2 Patch
---------

Each added or changed register takes the fan-in cone of its data input
from the reference netlist, back to registers, partition pins, ports and
nets that the database already carries. The cone's cells are copied into
the routed database under the prefix ``eco11_``, and the cone's leaves
are joined to the nets of the same registers and pins in the database.
Register names match between the two netlists, while gate and net names
do not. An added register keeps its reference name. A changed register
keeps its cell and place, and its data pin moves to the copied cone. The
cells that fed only the old data input stay in place without a load,
because no start cell may move or be removed.

2.3 Placement and repair
------------------------

Every session of the patch propagates the clocks and gives the port
budgets their reference pins, as the flow's sessions after the tree do
(``::clock_tree_built`` set before the constraints). Run E9 left this
out: its repair worked on ideal clocks and read setup at placement 1.5 ns
better than extraction later did.

A copied gate repeats logic that release 1.0 already places, so each new
cell starts at the mean of what it connects to: for an existing net the
mean place of the net's present loads, and for a new net the other new
cells on it. The places are averaged until they settle. The global placer
then spreads the new cells alone, from those places and with every start
cell locked, to a density of 0.90, and the detailed placer legalizes
them. Fill is taken out for the patch and the final stage fills the rows
again, so fill stands where it stood except under the new cells.
Legalized straight from the mean places, as in run E9, a bank's 24-bit
comparison lay scattered over 280 by 100 um with hops of 50 to 90 um
between its 29 gate levels and missed setup by 0.9 ns after sizing;
spread by the placer it read +1.34 ns at placement.

The new cells are padded by two sites a side in both placers. Unpadded,
they packed into the free sites beside the banks, and the detailed router
met 13,425 violations after its first pass there, mostly Metal2 shorts
(run E6). Padded by four or eight sites they routed cleanly but stood too
far apart to meet setup (runs E7, E8).

A start net that takes new data loads keeps its own loads, and a
``sg13g2_buf_4`` beside its driver takes the new ones wherever they add
more than 50 um to the net's half-perimeter, pass the fanout limit of 8,
or include a new register's data input (so that hold repair can delay
that side). Release 1.0's paths then see one buffer input and a short
wire. In run E9 the new loads were joined straight to those nets: release
1.0's read-data paths lost up to 0.5 ns, 46 pins broke the slew limit,
and fanout-split buffers carried up to 48 loads.

The copied gates come at the sizes that the reference chose for its own
wires. Repair then works on placement estimates at the slow and fast
corners with every start cell and every start net held, so that it can
only change the new side: the electrical repair buffers and sizes the
new nets; setup repair sizes gates towards a slack of 1.60 ns on the
estimates (extraction read the comparison 0.88 ns worse in run E10), without
buffering, because with buffering it strung 17 ``sg13g2_buf_1`` in series
on one comparison (run E9, 2.6 ns); hold repair delays new paths to
0.15 ns. The nine changed registers are free during the electrical
repair alone, which must buffer in front of their data pins, and the
script stops if any start cell changes master or any repair command
fails. The cells that repair adds or resizes are then legalized with
every other cell held.

2.4 Clock, reset and scan
-------------------------

Each new register hangs on an existing leaf net of ``clk_core`` that has
fewer than 8 loads (antenna diodes aside), so no clock buffer is added
and the trunk keeps its cells and wires. The leaves near the banks have
few free loads (20 within 250 um of bank 3 for its 50 registers, 786 on
the whole top), so the registers and the free loads are paired nearest
first from the registers' mean places, before the placement, and each
register is legalized beside the sinks of its leaf and held there while
the global placer spreads the rest. Its clock wire is then as short as
the leaf's own, and the data wires that grow instead are the repair's to
buffer. Run E11 joined each register, after placement, to the nearest
leaf with room: clock wires ran up to 900 um and 12 clock pins broke the
150 ps slew limit at the typical corner. The new registers of each bank share one new reset net,
driven by a buffer of its own from a net of the reset tree with room for
one more load. That net is chosen for the earliest estimated arrival at
the bank's registers (0.45 ns a buffer level below the tree's root and
0.2 ns for each 100 um of buffered wire), and the electrical repair builds
the fanout tree of the new net. In run E9 each new register took the
nearest reset net, and the long wires broke the slew limit on the reset
tree and at a partition's reset pin.

The new registers are plain flip-flops and join no scan chain. The
chains, their lengths and the scan ports stay as release 1.0 has them, so
the chip's scan description and patterns stay valid (integration notes,
section 6). The cost is that the new registers and their cones are not
covered by scan test. They are observable through the AXI port in a
functional test.

2.5 Route
---------

The global router runs in incremental mode from the start of the patch.
The wires of every net whose connections or pin places changed are
removed and routed again. Two routes are scripted, chosen by make's
``ECO_ROUTE``.

``ECO_ROUTE=trunk``, the default and release 1.1's route (run E15), holds
the trunk as special wiring, as in the flow's own repair rounds, and lets
the router route the changed nets among the others. The nets on markers
that the router leaves are taken up and routed again, twice at most, and
up to three rounds of antenna repair follow. The router then also routes
again neighbours of the changed nets while it clears their violations,
and the incremental global router takes the wires of 399 unchanged nets
at its end (see below): sign-off counted 3,274 nets routed again in E15,
against the goal's 2,433.

``ECO_ROUTE=held`` (runs E16 to E28, ``runs/e_eco.rst``, sections 10
and 11) routes only the nets whose connections or pin places change;
every other start net keeps its wire as release 1.0 has it. Six measures
make that hold.

* Pin access. The new cells stand where fill stood, under the Metal2
  wires of start nets. Before routing, the patch asks the router's pin
  access step for the access points of every master, orientation and pin
  of the placed cells, new ones included, and moves each new cell one of
  whose access points lies under a start wire (or within the Metal2
  spacing of one) to the nearest free sites where all of them are clear:
  within 8 rows and 80 sites, else within 30 rows and 400 sites. Without
  the moves, with the start nets held, the router stalled at over 1,300
  violations (E16). The pin access step runs in a session of its own
  (``flow/tcl/eco_pin_access.tcl``), since the router keeps the design
  that it reads at its first call for the rest of a session (below).
* The global route. The incremental global router, at its end, takes the
  wire of every net that it counts as touched, changed or not: 399
  unchanged nets in E15's set-up and 711 with the moved cells, the trunk
  among them. The wires of the unchanged nets are detached while it runs
  and put back after it, and it routes with congestion allowed (refused,
  it stopped with GRT-0232). The antenna repair also allows congestion,
  since the detailed router stops on guides marked as congested
  (DRT-0352).
* Held nets. The trunk stands as special wiring while the changed nets
  route (``flow/tcl/trunk_hold.tcl``). Every unchanged start net keeps its
  start wire as ordinary wiring with its guides taken away, so that the
  router routes only the nets that have guides and keeps clear of the
  others' wires (``HOLD_AS=wire``, the default). ``HOLD_AS=special``
  stands them as special wiring instead (``flow/tcl/signal_hold.tcl``),
  as runs E16 to E27 did; its router left 18 to 39 markers beside routed
  nets in E25 to E27. The nets of release 1.0's paths below 1.00 ns at
  the slow corner (``flow/tcl/eco_critical.tcl``) get a halo, so that no
  new wire takes the track beside them and their capacitance stays as it
  was: routing obstructions in strips from the layer's spacing (0.21 um)
  to 0.30 um beside each of their Metal3 to Metal5 segments, left out
  where a start shape lies within the spacing of a strip, and removed
  after the route (with ``HOLD_AS=special``, boxes 0.30 um wider on the
  held wires). ``scripts/halo_intrusions.py`` counts the changed nets'
  wires inside those halos in a database.
* Markers on held wires. Held as special wiring, the trunk's wires with
  their wider spacing and the start wires beside them can give the
  router's checker markers between special shapes alone (179 in E18),
  which it cannot mend and which are gone once the nets are wiring
  again. The step counts them apart (``markers_on_held_wires_only``),
  and the sign-off's DRC of the GDS judges the layout.
* Sizing. A round after the routed repair sizes up new cells on the
  extracted wires (below).

The reset of each bank's new registers comes from a net of the core
reset's buffer tree with room; in the held route that net is not one of
release 1.0's paths below 1.00 ns where another has room (in E23 the
first bank's group buffer hung on ``_06798_``, on the path to
``request_address[9]``).

What is left stands in the step's report, and the ECO's sign-off judges
it. The partition's pins take the antenna values of its hand-off abstract
(design review, RR-1), so that the top's antenna check also covers the
partition inputs.

The routed repair round of release 1.0 (``flow/tcl/route_eco.tcl``) then
reads the extracted wires. It sizes or buffers drivers over the slew or
capacitance limit, and splits each net over the fanout limit, keeping
its three nearest loads: a start net that had 8 loads already goes to 9
with the buffer for its new loads, so in run E15 nine such nets moved 5
old loads each behind a new buffer. It routes the nets that it changed
again, with the trunk held, and stops if it touches a trunk net. A round
that finds nothing to mend passes its database on unchanged.

In the held route a last round (``flow/tcl/eco_size.tcl``) reads the
extracted wires again
and sizes up new cells, never start cells, on every path below 0.62 ns at
the slow corner: each stage of a path, slowest first, takes the stronger
cell of the same function that gives the path the most slack, where that
is 1 ps more than before and neither the worst setup slack nor the fast
corner's hold slack gets worse. The new nets, routed around the held ones,
come out longer than the placement estimates on which the patch repaired
them: in E18 the recovery paths into the new registers of bank 3 read
+0.337 ns after routing, and +0.465 ns after ten cells were sized up. The
round routes the nets of the sized cells again with the trunk held.

3 Targets
=========

The ECO has its own targets, set as goals in ``signoff/demapper_eco.toml``
beside the locked limits of the top, which it includes unchanged.

.. list-table::
   :header-rows: 1

   * - target
     - bound
   * - start cells moved or removed
     - none, fill aside
   * - cells added
     - at most 1.5 times the growth of the synthesized netlist (1,532
       cells, so 2,298)
   * - nets routed again
     - the nets whose connections change plus 1% of the top's nets
   * - setup and hold, every mode and corner
     - release 1.0's slack less 0.05 ns, and never negative
   * - DRC, LVS, antennas
     - clean
   * - static IR drop
     - within the top's share, 0.5%
