=========================================
Dingo-Laysan demapper: design review
=========================================

1 Review
========

The architecture plan was checked against the customer's requirements
before design work began. Concrete cases were worked through it step by
step (area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans and the design's
own hazards), and its budgets were recomputed. Only faults shown by a
failing case were kept. A second reading of the revised plan found six
more cases, and every fix is now part of the specification.

A finding is serious when the design, left as planned, would miss a
target, lose or corrupt client data, or be signed off under conditions
that the chip does not meet. A minor finding is a wrong budget or
measure that leaves the design working. Each row names the run that covers
it and its result, and a run that has not been made is marked as
planned. Later work that changes the
architecture is reviewed in the same way and added here.

2 Findings of the first reading
===============================

The findings of the first reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The core clock was divided inside the block and the AXI master was given no clock or phase. After about half of all resets the master's divider rises on the other core edge, so a 6.0 ns external AXI budget leaves 1.47 ns inside the block instead of 8.94 ns.
     - serious
     - ``clk_axi`` is a port driven by the chip's clock generator, which also clocks the master. The SDC makes it a generated clock of ``clk_core`` at its port, and its tree is built to the core tree's insertion delay.
     - ``+test=axi`` passes (B2). Flat clock-tree check on T6: skew 0.247 ns slow with the ``clk_axi`` registers, insertion 2.867 ns, passes
   * - DR-02
     - ``rst_tref_n`` asserted alone clears a multi-bit count asynchronously, so the core side can sample a mix of old and cleared bits, and the integrator takes the jump as phase error. A count loaded by ``tref_sync`` or a stopped reference tears the time in the same way.
     - serious
     - The ``clk_tref`` domain keeps only a free-running Gray count, the count captured at ``tref_sync`` and a toggle. Time is formed on ``clk_core``, and a step other than 0, 1 or 2, a reference reset or a stalled count makes time invalid and puts the PLL in holdover.
     - ``+test=tref`` and ``+test=resets`` pass (B2)
   * - DR-03
     - Every flop is on a chain, so a 0 shifted into the second stage of a reset synchronizer resets the partition halfway through the shift and clears its chains.
     - serious
     - Each reset synchronizer passes its input through while ``scan_mode`` is high, and the tester holds the three resets high.
     - scan shift simulation passes through all 24 chains with zeros at the synchronizer positions (placed P1 and T1, routed P7 and T6)
   * - DR-04
     - The three copies of the integrator and of the frequency word shared one reset synchronizer and net. One upset there cleared all three, and the loop relocked from the start.
     - serious
     - Each copy has its own synchronizer and reset net, placed at least 10 um from the other copies.
     - TMR count passes, 58 bits in three copies with their own synchronizers (P2); ``+test=tmr`` passes (B2); closest copies 12.48 um apart between outlines, passes (P7)
   * - DR-05
     - On loss of frame the writes stop and the reads go on. A fill of 128 words (16,384 bits) drains in about 890 cycles at 18.36 bits a cycle, the fill term winds up the integrator, and the reader reaches the word being written, which the macro does not resolve.
     - serious
     - In holdover the integrator and frequency word are frozen. Below 2 words of fill the replacement word is sent, outside the window ``fill_alarm`` is raised, and two good timestamps end the holdover.
     - ``+test=holdover`` passes (B2)
   * - DR-06
     - A one-cycle core event such as a voter disagreement is seen by a ``clk_axi`` register on only one of the two core edges of its period. An AXI strobe two core cycles long clears or counts twice on the core side.
     - minor
     - Sticky bits and counters live on ``clk_core`` with set over clear, and each AXI write reaches the core as one pulse of one core cycle.
     - ``+test=axi`` and ``+test=tmr`` pass (B2)
   * - DR-07
     - The 170 um south band of the partition held 44% of its cells in 26% of its free area, about 89% dense, while the north band ran near 20%.
     - serious
     - The SRAM column moves north. The south band becomes about 290 um and the north band about 80 um, and the read gearbox moves to the east band.
     - ``scripts/check_floorplan.py`` passes on P2 (south band 227 um, placed utilization 55.4%)
   * - DR-08
     - Two SRAMs faced one 60 um channel closed on three sides. It needed about 170 wires, 170 scan flops and about 500 ties and hold cells against about 190 usable tracks.
     - serious
     - ``SRAM0`` and ``SRAM1`` face south and ``SRAM2`` and ``SRAM3`` face north, so each 70 um channel serves one macro.
     - ``scripts/check_floorplan.py`` passes on P2 and P7 (70.93 um channels). Global route of ``client_partition`` has no overflow (P3 to P7)
   * - DR-09
     - Parallel configuration, status and time buses of about 200 wires per partition put 400 to 600 wires across the cut between partitions 0 and 1, against about 380 Metal5 tracks.
     - serious
     - One time bus is shared by the four partitions, and a narrow register bus reaches a client bank under each partition. The busiest cut carries about 220 wires.
     - global route of ``demapper`` has no overflow, busiest layer Metal3 at 40% (T6)
   * - DR-10
     - The 292 client ports (4 x 73) ran from the partition pins to the die edge with no buffer, and sign-off requires a buffer at every switching port.
     - serious
     - Every top port has its own buffer, and the client port buffers are placed in rows in the north channel.
     - 292 client port buffers placed in the north channel, sign-off placement passes (T6)
   * - DR-11
     - With the clock slew at the SRAM, the derates, the scan-flop setup and the clock path that the SRAM does not share with its register, the 5.55 ns read leaves about 1.0 ns of the 7.470 ns period, not 1.3 ns.
     - minor
     - The budget is restated. Each ``B_DOUT`` register sits at its pin with no logic between and is clocked from its SRAM's leaf buffer.
     - SRAM read path +1.030 ns placed with ideal clocks (P2). Sign-off slack of ``client_partition`` passes in every mode and corner (P7)
   * - DR-12
     - The time count reaches the detector through two synchronizer stages and two link registers, so local time is about 26 ns late and every frame shows that error against a bound of 8 ns.
     - serious
     - The lag is the same in every partition and is added back with fraction bits as ``TIME_LAG``. Counted with the decode and input registers it is 41.35 ns (specification, section 4.3).
     - ``+test=workload`` passes, phase error 2.37 ns (B2)
   * - DR-13
     - Fill and timestamps were both setpoints for one phase. A 1 us error in the transit then left about 500 ns of phase error, and a fill counted in 128-bit words moves in 52 ns steps.
     - serious
     - The programmed delay D is the only steady-state setpoint. The fill enters the detector as the bits ahead of the timestamped bit, and the fill target serves start-up, recentering and the alarm only.
     - ``+test=workload`` and ``+test=holdover`` pass (B2)
   * - DR-14
     - At any frame offset other than 0 the aligner holds part of each word for a cycle, so a buffer word whose last bit falls in the held part reads 8 + 6 + 1 = 15 cycles against 14.
     - serious
     - Input latency runs from the word's last client bit, and the top's 8 stages are counted from the oldest bit of an aligned word.
     - ``+test=align`` at all 80 offsets passes, latency 13 cycles (B2)
   * - DR-15
     - Every pin of a macro is on one edge, so about 100 read bits and 100 write bits travel about 1.5 mm through the east band.
     - minor
     - The transport stage is inside the 6-cycle output budget and hidden by the gearbox read-ahead. The east band keeps Metal2 and Metal4 tracks for it.
     - ``+test=workload`` passes, output latency 4 cycles (B2). ``client_partition`` routes with no overflow and no violation (P7)
   * - DR-16
     - ``otu_data`` has no valid, so a design that drops or repeats words still reports 1.0 input words per cycle.
     - minor
     - Only words whose client bits all reach their client ports in order are counted.
     - ``+test=workload`` counts only words delivered in order, 1.000 (B2)
   * - DR-17
     - The partition's Metal5 straps over the logic ran parallel to the Metal1 rails and crossed nothing they could feed.
     - minor
     - Metal5 straps are placed only over the SRAM strips, across the macros' Metal4 supply pins, and TopMetal1 feeds the rails.
     - sign-off grid and static IR drop pass at both levels (P7, T6)

3 Findings of the second reading
================================

The cases found on the second reading, and the rule that now handles
each, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - id
     - failing case
     - severity
     - handling in the specification
     - covered by
   * - R2-1
     - A short holdover ended with the read pointer set back to the fill for D. The 272 columns of an OTU2 row that carry no client bits last 27.2 cycles, in which 18.36 bits a cycle are drained, so the fill swings by about 500 bits and the jump skipped or repeated up to 4 buffer words.
     - serious
     - The read position is placed only at start and after a holdover in which the fill left its window. Otherwise the loop resumes from the present position (section 6.6).
     - ``+test=holdover`` passes (B2)
   * - R2-2
     - D is end to end and includes the link delay, so the fill cannot come from D alone. On 10 km of fibre (50 us) with D of 55 us it would ask for 1056 words of a 256-word buffer.
     - serious
     - The fill target is (D - T) x 2.4576 / 128 words, where T is the measured transit of the good timestamps (section 6.6).
     - ``+test=holdover`` and ``+test=vectors`` (42.2 us link delay) pass (B2)
   * - R2-3
     - Paths between ``clk_axi`` and ``clk_core`` are timed, not synchronized. An asynchronous assertion of one domain's reset has no relation to the other clock, so it could corrupt registers of the other domain.
     - serious
     - Assertion and release both pass a two-stage synchronizer in ``clk_core`` and in ``clk_axi``, so the reset paths are timed (interface, section 4.1).
     - ``+test=resets`` passes (B2), and ``signoff --early`` passes constrained at both levels. Sign-off slack of ``demapper`` passes in every mode and corner (T6), and so does the own flat timing of the top with its four partitions
   * - R2-4
     - The epoch toggle and the reference count were synchronized separately. When they resolve on different core edges, the epoch is applied to a count one reference cycle off, an 8 ns time error.
     - serious
     - The count is captured in ``clk_tref`` at ``tref_sync`` and held, and the core reads it only after the synchronized toggle has changed (section 4.1).
     - ``+test=tref`` passes (B2), with time checked at each epoch
   * - R2-5
     - The core period is 0.53 ns shorter than the reference period and 0.6 ns of skew is permitted, so the synchronized Gray count can legally step by 2. Taken as a fault, such a step made time invalid for up to 8.39 ms, until the next epoch.
     - serious
     - Steps of 0, 1 and 2 are accepted, and the clock-to-output and wire delay of each Gray bit is bounded by a ``set_max_delay`` in the SDC, which with the spread of the clock leaves holds the arrival skew below 2.7 ns (section 4.2).
     - ``+test=tref`` passes (B2), with a stretch of two-count steps that keeps time valid and one of three-count steps that does not. Sign-off crossings and slack of ``demapper`` pass (T6)
   * - R2-6
     - Timing between ``clk_core`` and ``clk_axi`` was signed off with no allowance for skew between the two pins, which the chip cannot deliver as zero.
     - serious
     - The integration notes allow at most 0.15 ns of skew of either sign, and the SDC adds it to the uncertainty between the two clocks (section 2.2).
     - ``signoff --early`` passes sdc at the top, and sign-off slack of ``demapper`` passes in every mode and corner (T6)

4 Findings of the closure review
================================

A review of what had landed at run P7 and T6 found the cases below.
Each row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - The trunk report followed named buffers only as far as the tap inputs, so the tap nets and the nets that the tree builder adds under them went unjudged. Run P7 showed 61 segments on 20 of 56 nets against 855 on 174 of the 254 nets that the rule covers.
     - serious
     - The trunk is found by tracing each clock from its port: every net that drives no register or SRAM clock pin, and at the top every net into a partition clock pin. Every wire, via and patch is judged, with a pin landing of 1.5 um, measured spacing and the rule on every net (section 8).
     - trunk report at both levels; faults ``trunk_on_metal3`` and ``trunk_rule_dropped``
   * - RV-2
     - The three attempts to keep the trunk off Metal2 and Metal3 all asked the detailed router to route it again. The global router gives every pin's routing cell (7.2 x 7.2 um) Metal1 to Metal3 guides, and the router follows them, so 469 of 645 failed wires of run P8 lie inside those guides.
     - serious
     - Three changes of different kind: clock pins at twice the minimum width, the tap driving its leaf buffers without the tree builder's root buffer, and the trunk routed alone on Metal4 and Metal5 before the signal nets and held while they route (runs/trunk_attempts.rst).
     - trunk report passes at both levels, no segment off the rule (R4)
   * - RV-3
     - 52% was applied to the synthesized cells, so with the tree, repair and hold buffers the partition ran at 59.2% (P7), and the check judged only the floorplan.
     - serious
     - The core is sized for the synthesized area times the growth to the final cells (1.153), and the check measures the final database without fill and decap against 52% +/- 1 point (section 7).
     - floorplan check on the final database, 51.7% (R4); fault ``utilization_over_target``
   * - RV-4
     - At 20 bits the integrator must hold the far mapper's 100 ppm from a nominal ``NOMINAL_FREQ``, 197,120 units with a peak near 208,400 in pull-in, and no run set ``NOMINAL_FREQ`` more than 1.5 ppm off.
     - minor
     - ``LOOP_WIDTH`` = 20, limit 524,287 (section 6.5).
     - ``+test=offset`` at +100 and -100 ppm, worst phase 1.83 ns; whole bench at both levels
   * - RV-5
     - The enable tree into ``u_buffer.write_data`` was built by placement repair from chains of ten ``sg13g2_buf_1`` stages. It met timing when placed (+0.326 ns) and missed by 0.403 ns once routed, and three routed ECO rounds sized 50 drivers.
     - minor
     - Fanout repair at placement may not use ``sg13g2_buf_1``. On P7's placement the same path then reads +1.112 ns.
     - placed timing (runs/p8_p9_outline.rst); in R4 the same enable tree is the partition's worst path, at +0.077 ns
   * - RV-6
     - The top's drop of 0.46% (T6) left almost none of its 0.5% share. The strip's rails reached TopMetal1 only at the channel pairs 175 um apart.
     - serious
     - A TopMetal1 pair halfway between each two channel pairs in the strip only, which leaves the partitions and their north pin fields as they were.
     - sign-off ``ir`` at the top: 0.215% VDD and 0.182% VSS against 0.5% (R4)
   * - RV-7
     - Seven mutants survived. What the packer does when time becomes valid inside a frame was unspecified, no run placed at a snapshot fill of exactly 7 words, and five change no port.
     - minor
     - The rule is in section 6.6, interface 3.3 and 3.4, and the model. New runs kill mutants 6 and 30. The other five change no port: mutants 8 and 16 set reset values that the first cycle after release overwrites with the same value, 23 and 28 touch state that the partition's own reset clears two cycles later, and 31 differs only at an error of 0, where -0 equals 0.
     - mutants: partition 28 of 30, top 27 of 30 (R4)
   * - RV-8
     - The clamp accepts fills of 6 and 7 words, but the SRAM fill dips about 4 words at each row end, which gives replacement words and a client up to 79 ns late. A snapshot up to 4 words low can clamp a placement for 8 to 10 words.
     - serious
     - ``DELAY`` should give a fill target of at least 10 words, and the behaviour below is specified (section 6.8, integration notes section 9).
     - ``+test=lowfill``
   * - RV-9
     - No own check had been shown to fail on a bad input, which is how RV-1 went unseen.
     - serious
     - A ``[[fault]]`` entry for every own check, each seen to fail on its fault (runs/own_check_faults.rst).
     - ``signoff run --release`` and the runs by hand

5 Review of the revised floorplan and clock structure
=====================================================

The revised outline and clock structure of run P8 and T7 were read by a
reviewer who had no part in them, with the requirements, sections 2, 7,
8 and 9 and the routed databases. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - The global router's guides below Metal4 are a whole 7.2 x 7.2 um routing cell at every pin, on Metal1 to Metal3, while a landing box of an ``sg13g2_buf_8`` input is 3.94 x 3.37 um. 469 of the 645 failed wires of P8 and 435 of 567 of T7 lie inside those guides.
     - serious
     - The trunk is routed alone on Metal4 and Metal5, with each pin reached by a via stack, and held while the signal nets route.
     - trunk report passes at both levels (R4)
   * - RF-2
     - Each tap fed the tree builder's own root buffer beside it: 66 of 95 tap nets had the two pins within 3 um, and 46 of them failed the rule. The extra ``sg13g2_buf_8`` also added about 0.14 ns of insertion.
     - serious
     - The root buffers are removed after the tree is built, and the tap drives its leaf buffers.
     - trunk report, tap class: 99 nets, none failing (R4)
   * - RF-3
     - At the top the router left Metal5 in the middle of a net, 13.44 um of Metal3 on ``clock_h1_0_net`` 280 um from any pin, where its guide is Metal5 only.
     - serious
     - The top's trunk is routed alone and held, as in the partition.
     - top trunk report passes (R4)
   * - RF-4
     - The partitions sat off the top's routing grid (``u_client0`` at x = 20.00 um, 0.32 um off the 0.48 um pitch), so the top reached two partition clock pins by 0.20 um Metal4 jogs, the top's four width failures.
     - serious
     - The origins lie on the grid, 20.16 um from the west edge at a pitch of 1281.60 um, the row on a row edge.
     - top trunk report, partition pin class: 4 nets, none failing (R4)
   * - RF-5
     - The top's TopMetal2 straps are taken as ideal supplies over their whole length, but no metal lies above TopMetal2, so a chip that feeds them only at the east and west edges adds about 17 mV (1.42%) at mid-die.
     - serious
     - The integration notes state that the straps must be fed along their length within the chip's share of the drop. A top run whose partitions had not yet been signed off read them at 0 W, so ``make signoff`` signs the partition off first.
     - integration notes section 7; sign-off ``ir`` of R4 with each partition at its own run's 40.33 mW
   * - RF-6
     - The routed repair counted antenna diodes as loads, so a trunk net of eight loads and one diode was split (P8), which added 0.26 ns of skew.
     - minor
     - The repair leaves diodes out of the fanout count, as sign-off does.
     - route ECO logs of R4, no net split at either level
   * - RF-7
     - Sections 7.1 and 8 still gave the P7 outline, 0.2 um clock pins and taps of 23 to 48 sinks.
     - minor
     - Both sections follow the revised design.
     - this specification

6 Findings on release 1.0
=========================

The signed-off release 1.0 of run R4 was read for weaknesses that sign-off
lets pass, and each case below was measured on R4's databases, parasitics
and reports (runs/rr_findings.rst). Severity is high where the hand-off
cannot be checked, medium where a target is met with little margin on a
path that a rebuild can move, and low where only area or power is lost.

.. list-table::
   :header-rows: 1
   :widths: 7 38 12 26 17

   * - id
     - failing case
     - severity
     - fix or disposition
     - covered by
   * - RR-1
     - The abstracts carry no antenna data. Neither ``client_partition.lef`` nor ``demapper.lef`` has ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` or partial metal areas on any pin (R4).
     - high, the chip's antenna check cannot see the block
     - Fixed in revision 1.1, which writes the antenna values of the layout into both abstracts (integration notes).
     - views/ and hand-off of R5 (runs/r5_release.rst), integration notes, section 11
   * - RR-2
     - ``clk_tref`` drives 43 registers that are asynchronous to the core clock and outside the skew limit, yet it is built to the core clock's insertion. Its registers sit 22 cells deep, behind a chain of 18 ``sg13g2_buf_2``, at 2.43 to 2.45 ns (mean of early and late arrival, slow, aged), with 26 trunk nets. The tree holds 33 buffers and one dummy load, 544 um2 (R4).
     - low, 0.28 mW and 544 um2, no target missed
     - The flow matches it to ``clk_core`` only to line up the registers. The chain also carries the hold of the 41 paths from ``clk_tref`` to ``clk_core`` that the shift mode times on one tester clock (worst +0.087 ns, fast). Open for a release that rebuilds the top, with a shift-mode exception for those paths.
     - R4, runs/rr_findings.rst
   * - RR-3
     - Keeping every register as written (``KEEP_REGISTERS=1``) for the comparison with the RTL gives 389,021 um2 and 3,950 flops against 369,668 um2 and 3,723 flops without it, so the kept registers add 19,353 um2 (5.2%) to the synthesized cells (R4's netlist).
     - low, area only, utilization met
     - Open for a release that reduces area.
     - R4, runs/rr_findings.rst
   * - RR-4
     - The partition's worst path, ``enable_q`` to ``u_buffer.write_data[121]`` at +0.077 ns, runs through 21 cells, 12 of them fanout buffers that take 3.74 of its 6.70 ns. Four ``sg13g2_buf_2`` follow a ``buf_4`` in series, and a ``buf_4`` and three ``buf_2`` follow a ``buf_16``. The capture clock is 0.164 ns earlier than the launch (R4, slow, aged).
     - medium, worst path, 6 of the 7 endpoints under 0.2 ns start at ``enable_q``
     - A replicated enable register at the next RTL change. Until then the capture taps can be made later than the ``enable_q`` tap within the skew limit. Open.
     - R4, runs/rr_findings.rst
   * - RR-5
     - Partition hold is +0.024 ns at the fast corner unaged and +0.015 ns aged, from ``u_buffer.write_address_pin[1]`` into ``u_buffer.sram3``. The routed repair passed its database on once the extracted hold read +0.015 ns, because its round check compares hold with 0 (R4).
     - low, met at every corner, 2 SRAM address pins under 0.05 ns
     - A later release has the round check compare the extracted hold with the repair's hold margin, at the cost of a few hold buffers (1.38% of cell area now, limit 10%).
     - R4, runs/rr_findings.rst
   * - RR-6
     - The tree builder left 297 dummy loads (``clkload*``), 122 in the partition and 175 at the top. Each sits alone on a leaf net and adds 2.7 to 2.9 fF, about one register clock pin. The 189 ``sg13g2_inv_1`` fill nets one register short of the fullest leaf net beside them, and the 108 ``sg13g2_buf_2`` load nets that already have the full count. They cost 0.20 mW of the partition's 40.3 mW and 0.30 mW of the top's 193.5 mW (R4, typical corner, workload activity).
     - low, under 1% of either level's power
     - Kept. A release that rebuilds a tree builds it without dummy loads where the skew check still passes.
     - R4, runs/rr_findings.rst

7 Review of the revision 1.1 ECO
================================

Before the ECO's layout run, its function (the RTL patch and the text of
the interface, section 3.3) and its physical plan (the revision 1.1 ECO
document, with its scripts and sign-off configuration) were read by a
reviewer who had no part in them, with the requirements. Each finding
came with a failing case, and each is listed below with its fix.

.. list-table::
   :header-rows: 1
   :widths: 7 38 10 28 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RE-1
     - The bench patch was missing. On the patched RTL ``+test=axi`` read 0x444C0101 from ``ID`` against 0x444C0100, ``+test=margin`` was unknown, and ``+test=lowfill`` ran with ``delay_short`` at 1 throughout while nothing read it.
     - high
     - ``eco/tb.patch`` sets the new identifier and adds ``+test=margin``, which checks the threshold on both sides, the cycle timing, ``enable``, the sticky rules and the resets through the AXI port.
     - ECO bench, coverage and mutants
   * - RE-2
     - The copied gates came at the reference's sizes. At placement the slow-corner setup slack was -2.9 ns on ``g_bank[2].u_bank.bus_out_address[6]`` to ``g_bank[3].u_bank.sticky[7]``, 21 pins broke the slew limit and 20 nets the fanout limit.
     - high
     - The patch reuses the nets that the database already carries and that read no added register, which halves the copied cone, spreads the new cells with the global placer, and repairs the new logic on placement estimates with every start cell and start net held. A start net whose new loads lie far away, pass 8 loads or include a new register gets a buffer beside its driver for them (runs E10 to E15).
     - runs/e_eco.rst, run E15
   * - RE-3
     - Fill was put back before the routed repair round, so its buffers found no free site (DPL-0036 on 26 cells).
     - high
     - Fill stays out until the final stage, which fills the rows again.
     - runs/e_eco.rst
   * - RE-4
     - ``[frozen] except = ["FILLER_*"]`` matched no change, because sign-off leaves fill out, and the check failed on it.
     - high
     - The entry is gone. ``clock_tree`` is kept too, with the added registers excepted as new sinks.
     - ECO sign-off, frozen
   * - RE-5
     - The targets for cells added and nets routed again had no goal.
     - medium
     - Both are goals of the ECO's configuration, with the bounds of the revision 1.1 ECO document, section 3.
     - ECO sign-off, goals
   * - RE-6
     - ``make signoff`` did not run the ECO.
     - medium
     - ``make signoff`` ends with the ECO's sign-off and its own checks.
     - runs/e_eco.rst
   * - RE-7
     - The added registers (104 in the reviewed patch, 200 once the compare was registered) are outside the scan chains, while the integration notes said that every flip-flop is on a chain, and the floorplan check counts only scan flops.
     - medium
     - Integration notes, section 6, lists the exception and its reason. The check is unchanged and still judges the chains of release 1.0.
     - integration notes
   * - RE-8
     - The interface said that ``delay_short`` cannot rise before the first placement. A clear and set of ``enable`` within the 51 cycles of a running measurement lets the old run's transit land after the new start (seen in a bank-level simulation, bit set 7 cycles after ``enable``).
     - low
     - The interface, section 3.3, states the case. The value is a real transit of the same client.
     - interface
   * - RE-9
     - New reset pins joined the net whose driver was nearest, up to 646 um from it (worst reset slew 0.412 to 0.595 ns).
     - low
     - Each bank's new registers share one reset net, buffered from the reset tree and repaired as a new net, and each new register is paired with a free load of a clock leaf and placed beside that leaf's sinks (runs E10 and E13, after E11 broke the clock slew limit with leaves up to 900 um away).
     - ECO sign-off, clocks and electrical (run E15)
   * - RE-10
     - A leaf missing from the database gave an undriven copied net, and the antenna rounds could end with violations, both without an error.
     - low
     - Both stop the step.
     - ``flow/py/eco_top.py``
   * - RE-11
     - The difference rests on random vectors, and compares next states only.
     - low
     - Kept as a query. The equivalence check proves the final netlist against the patched RTL, ports and partition inputs included. It failed run E13, where the 23-bit inequality of two new registers read 1 on every vector and a term of ``transit_measured`` was paired with ``cfg_enable``; since then no net that reads an added register is reused.
     - ECO sign-off, equiv (run E15)
   * - RE-12
     - About 120 start cells drove only the old data inputs of the changed registers and were left without a load.
     - low
     - Recorded. They stay, because no start cell may be removed, and they cost area and leakage only.
     - runs/e_eco.rst
   * - RE-13
     - The ECO document cited a section of the integration notes that did not exist and described whole-cone copying, and ``make signoff-eco`` took any report of the partition, a failed one too.
     - low
     - The document follows the scripts, the integration notes have a section for revision 1.1, and the target checks the partition's verdict.
     - this document
