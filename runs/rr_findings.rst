==============================================
RR-2 to RR-6: measurements on release 1.0
==============================================

1 Sources
=========

Every figure below comes from run R4, release 1.0 at commit 15e0c66, and
was read from its build folder: the final databases of both
levels with their extracted parasitics, sign-off's reports and inputs,
the timing reports of ``make reports`` and the own checks. Timing was
read in OpenROAD sessions set up by ``scripts/timing_session.tcl`` on the
final databases, at the slow corner aged and the fast corner unaged and
aged. Power was read at the typical corner from each level's
``final.spef``, with the typical cell library, the partition and SRAM
views and the workload activity that sign-off's power check uses. That
session gives sign-off's totals exactly, 40.3257 mW for the partition and
32.1823 mW for the top's own cells, to which sign-off adds four
partitions at 40.33 mW for the top's 193.5 mW.

2 Time-reference tree (RR-2)
============================

The ``clk_tref`` port drives a chain of 18 ``sg13g2_buf_2``, then the
root (``sg13g2_buf_16``), three taps and the tree builder's tree under
each of them. The 43 registers sit 22 cells below the port. The trunk
report and the clock tree check of R4 give:

::

    clock        nets  trunk  registers  SRAM pins  block pins  sink depth
    clk_tref       34     26         43          0           0    22 to 22

    clock        sinks   late min   late max    mid min    mid max
    clk_tref        43      2.598      2.615      2.429      2.446

The parts of the tree are listed below, with the latest arrival at the
input of each part (slow, aged) and the power at the typical corner.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - area
     - arrival at its input
     - power
   * - delay chain
     - 18 ``sg13g2_buf_2``
     - 163.3 um2
     - 0.006 ns
     - 0.063 mW
   * - root, taps, tree builder's buffers and dummy load
     - 1 ``sg13g2_buf_16``, 14 ``sg13g2_buf_8``, 1 ``sg13g2_inv_1``
     - 381.0 um2
     - 2.090 ns
     - 0.221 mW
   * - whole tree
     - 34
     - 544.3 um2
     - -
     - 0.283 mW

The 26 trunk nets are the port net, the 18 chain nets, the root net, the
three tap nets and the three nets of the tree builder's root buffers.
The chain comes from ``cts_top.tcl``, which delays every branch head, the
roots of ``clk_axi`` and ``clk_tref`` included, until the mean arrival
under it meets the partitions' registers, and gives ``clk_tref`` the same
0.18 ns offset as ``clk_axi``. ``clock_tree_top.py`` names no other
reason. The functional mode needs none of it. Its 42 paths from
``clk_tref`` into ``clk_core`` are bounded by ``set_max_delay
-ignore_clock_latency`` (worst +0.731 ns), and the ``tref_sync`` budget
counts from the mean arrival.

The shift mode does depend on the chain. The tester drives all three
clocks from one source, so the shift constraints time 41 paths from
``clk_tref`` registers into the first synchronizer stages and the
captured count of ``u_time`` as synchronous. Their worst hold is the
top's worst hold of R4:

::

    Startpoint: reference_toggle$_DFFE_PN0P_ (clk_tref)
    Endpoint: u_time.u_sync_toggle.stage1$_DFF_PN0_ (clk_core)
       0.054    0.815 ^ clock_tref_root/X (sg13g2_buf_16)
       0.001    0.961 ^ reference_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       0.001    1.066 ^ u_time.u_sync_toggle.stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                0.087   slack (MET)

This is shift mode at the fast corner unaged, and the same path has
+0.354 ns at the slow corner. The chain adds 0.765 ns to the launch clock
at the fast corner, so without it the path would miss hold by about
0.68 ns. A shorter tree must therefore come with a shift-mode exception
for these 41 paths. In shift every flop takes its scan input, which is
the written reason that such an exception needs. The finding stays open
for a release that rebuilds the top.

3 Register keeping (RR-3)
=========================

The partition was synthesized twice with ``flow/tcl/synth.tcl``, called
exactly as the ``synth.v`` rule of ``flow/Makefile`` calls it, once with
``KEEP_REGISTERS=1`` and once without. Both ran at 25dde8e, whose RTL and
synthesis script equal those of 15e0c66, and the netlist with the
registers kept is identical to R4's. The areas are yosys's, without the
four SRAMs and before scan replacement.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - cell area
   * - ``KEEP_REGISTERS=1``, as the flow runs it
     - 27,531
     - 3,950
     - 389,020.7 um2
   * - without ``KEEP_REGISTERS``
     - 26,286
     - 3,723
     - 369,667.7 um2
   * - difference
     - 1,245
     - 227
     - 19,353.1 um2 (5.2%)

The 227 flops take 11,120 um2 as ``sg13g2_dfrbpq_1`` and the logic the
other 8,233 um2. Without the setting, yosys also extracts and optimizes
the state machine (``Found FSM state register
client_partition.u_control.state``). Both netlists keep all 54
triplicated bits (``TMR PASS``).

4 Enable path (RR-4)
====================

The worst setup path of the partition is the same in sign-off's report
(``timing/func/slow_1p08V_125C/setup.rpt``, +0.0770 ns) and in the
aged report. After the register come 21 cells, 12 of them fanout
buffers that take 3.742 ns of the 6.702 ns from the launch clock pin:

::

       0.682    1.736 ^ enable_q$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.325    3.118 v fanout9729/X (sg13g2_buf_2)
       0.299    3.417 v fanout9728/X (sg13g2_buf_2)
       0.385    3.802 ^ _33647_/Y (sg13g2_nor2_1)
       0.386    4.188 ^ fanout9674/X (sg13g2_buf_4)
       0.317    4.505 ^ fanout9670/X (sg13g2_buf_2)
       0.342    4.847 ^ fanout9663/X (sg13g2_buf_2)
       0.337    5.184 ^ fanout9660/X (sg13g2_buf_2)
       0.361    5.545 ^ fanout9659/X (sg13g2_buf_2)
       0.369    5.913 v _33800_/Y (sg13g2_inv_2)
       0.256    6.169 v fanout9618/X (sg13g2_buf_16)
       0.264    6.433 v fanout9617/X (sg13g2_buf_4)
       0.307    6.740 v fanout9614/X (sg13g2_buf_2)
       0.283    7.023 v fanout9613/X (sg13g2_buf_2)
       0.265    7.289 v fanout9612/X (sg13g2_buf_2)
       0.207    7.756 ^ _33830_/X (sg13g2_a21o_1)
                0.077   slack (MET)

The five gates between ``enable_q`` and ``fanout9729`` and the
``sg13g2_a21oi_1`` before the last gate are left out above. The launch
clock reaches ``enable_q`` through ``clock_tap_76`` at 1.054 ns, while
the capture clock reaches ``u_buffer.write_data[121]`` through a tap
delay buffer and ``clock_tap_71`` at 0.890 ns, 0.164 ns earlier. Of the
7 endpoints under 0.2 ns, 6 start at ``enable_q``, and 9 of the 18 under
0.3 ns. A replicated enable register for the write data removes most of
the fanout tree, but the RTL is frozen, so it waits for the next RTL
change. Until then the capture taps can be delayed past the ``enable_q``
tap, since the partition's skew is 0.161 ns against a limit of 0.6 ns.

5 Hold at the fast corner (RR-5)
================================

The reports of the fast corner read:

::

    partition  func   fast    hold   0.015 (aged)   0.024 (unaged)

Both worst paths run from ``u_buffer.write_address_pin[1]`` into
``u_buffer.sram3`` (``A_ADDR[1]``), where the SRAM's hold time is
0.298 ns. Only 2 endpoints are under 0.05 ns (``sram3/A_ADDR[1]`` at
+0.024 ns and ``sram1/B_ADDR[2]`` at +0.039 ns). Under 0.1 ns there are
11 unaged, all SRAM address pins, and 21 aged, of which 13 are SRAM
address pins and 8 scan inputs. The routed repair shows why the margin
is thin:

::

    route_eco: extracted setup -0.372 ns, hold -0.048 ns, 114 pins over an electrical limit
    route_eco: hold WNS fast                           0.034 ns
    route_eco: extracted setup 0.077 ns, hold 0.015 ns, 0 pins over an electrical limit
    route_eco: nothing to repair

The first round repaired hold to +0.034 ns on its own estimate, which
read +0.015 ns once extracted. The flow's sessions take the slow
corner's derates at both corners, so this is the aged figure. The later
rounds compare hold with 0 and pass the database on. Comparing it with
the repair's hold margin of 0.03 ns instead would add delay cells on one
or two SRAM address paths. The hold buffers take 1.38% of the cell area
now (415 ``sg13g2_dlygate4sd3_1`` and 2 ``sg13g2_buf_8``, 6,824 um2),
against the limit of 10%.

6 Dummy loads (RR-6)
====================

The tree builder reports the dummy loads that it adds under each tap
(``[INFO CTS-0207] Dummy loads inserted 3``), and the counts of the two
levels add up to the 122 and 175 ``clkload*`` cells of the final
databases. Every dummy load sits alone on a leaf net, and none drives a
net. The leaf nets fed from one buffer carry at most two register
counts, one apart (5 and 6 in most taps). Each ``sg13g2_inv_1`` (2.9 fF)
stands on a leaf net that has one register fewer than the fullest net
beside it, and each ``sg13g2_buf_2`` (2.7 fF) on a net that already has
the full count. On the routed wiring a net with a dummy load is still a
median 4 fF (partition) and 4.5 fF (top) lighter than the heaviest net
beside it, and up to 20 fF, so the dummy loads balance the pin load
only.

The power was read with ``report_power -instances`` on the ``clkload*``
cells, with every clock pin toggling at its clock's rate as in the
workload (``clk_core`` 2.677e8 transitions a second). A dummy load has no
switching power of its own, so the power of its input pin in the leaf
buffer that drives it is added (pin capacitance times activity). A
``sg13g2_buf_2`` takes about six times the power of an ``sg13g2_inv_1``:

::

        Internal    Switching      Leakage        Total
    2.547297e-06 0.000000e+00 1.815452e-10 2.547479e-06 clkload47
    4.027150e-07 0.000000e+00 6.300281e-11 4.027780e-07 clkload99

The results are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - ``client_partition``
     - ``demapper``
   * - dummy loads
     - 122 (82 ``inv_1``, 40 ``buf_2``)
     - 175 (107 ``inv_1``, 68 ``buf_2``)
   * - leaf nets with a dummy load
     - 122 of 678, under 78 of 99 taps
     - 175 of 412, under 55 of 62 taps
   * - clocks
     - ``clk_core``
     - 153 ``clk_core``, 21 ``clk_axi``, 1 ``clk_tref``
   * - power of the cells
     - 0.135 mW
     - 0.212 mW
   * - power of their input pins
     - 0.067 mW
     - 0.089 mW
   * - total
     - 0.202 mW
     - 0.301 mW
   * - share of the level's power
     - 0.50% of 40.3 mW
     - 0.16% of 193.5 mW (0.94% of the top's own 32.2 mW)

Over the four partitions and the top they take 1.11 mW, 0.57% of the
demapper's 193.5 mW. They are kept in this release. A release that rebuilds
a clock tree can build it without them (``-dont_use_dummy_load``) where
the skew check still passes.

7 Not checked
=============

The effect of the dummy loads on skew was not measured, because removing
them needs a rebuilt tree and a new sign-off. No shorter ``clk_tref``
tree or shift-mode exception was built, so the 0.68 ns is the chain's
delay taken from the present slack. The synthesis without kept registers
was neither compared with the RTL nor placed, so its area after scan
replacement and the tree is not known. The hold margin in the round
check, the replicated enable register and the later capture taps were
not tried. Power rests on a workload run without cell delays, as in
sign-off, and is an estimate.
