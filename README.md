# Dingo-Laysan demapper

Dingo-Laysan is the demapping direction of a four-client CPRI-over-OTN
transparent mapper in IHP SG13G2. It takes a FEC-corrected OTU2 stream
(80 bits a cycle at 133.86 MHz), aligns, descrambles and demultiplexes
four AMP-mapped ODU1 tributaries, and plays each CPRI option 3 client out
of an SRAM elastic buffer at the pace of a digital PLL locked to the far
mapper's timestamps. The top level `demapper` holds the line side, the
AXI4-Lite register file and network time, and four copies of the hardened
partition `client_partition` hold the clients. The design is built on a
long-life grade (cells derated 4% late for aging on top of 5% OCV).

![Routed partition](doc/images/client_partition_routed.png)

The picture shows the routed partition of release 1.1 (run R9) with its
SRAM column on the west edge, each SRAM's pin channel holding only its pin
registers. `doc/images/demapper_routed.png` shows the routed top of run
R10 with the four partitions in a row along the north edge and the
top's logic in the strip along the south edge.

## Status

Release 1.1 is the delivered design. Its RTL holds the delay-margin
status of revision 1.1 (`STATUS.delay_short`, `STICKY.delay_short_seen`,
`ID` 0x444C0101) and the mends of six defects found in release 1.0 and
revision 1.1:

- a recentering that found the client early moved the read position
  back over words already sent, so client bits left twice; the position
  is now held with replacement words (specification, section 6.6);
- a placement did not count the replacement words sent for a short
  buffer between the detector's snapshot and the cycle in which the hold
  or jump took effect, so an early recentering with the buffer running
  short placed the client one word (16.28 ns) late; each such word now
  counts as 40 bits of the placement;
- a fill target beyond the buffer was latched as 255 words, so
  `fill_alarm` stayed 0 with the fill clamped at 250 words; such a target
  is now latched as 511 words;
- `loop_locked` could rise during the pull-in of a frequency offset, with
  the phase error still rising above 8 ns; lock now needs eight errors in
  a row below 8 ns, the last four summing below 8 ns (section 6.5);
- a core reset of one cycle reset the core but could be missed by the AXI
  slave, which then repeated its last access; the slave now takes the
  core side's state from a bridge register that spans a `clk_axi` edge;
- the Gray-count bound of the SDC checks clock-to-output and wire with
  clock latency left out, and the specification (section 4.2) now states
  that bound and what limits the rest of the skew.

Each mend has a check in the bench that fails on the RTL before it.

The layout of release 1.1 is that of runs R9 and R10
(runs/r9_release.rst). R8's layout of the same RTL broke the kit's
antenna limit where the router could not see the wires inside the SRAMs
and the partitions. The flow now counts those wires and holds a 5%
margin, and the project's own antenna check reads both levels' GDS
(integration notes, section 11.3). R9 built both levels from a clean
clone of 92560e3 with an empty build folder, with
`make flow handoff THREADS=8`, and signed off the partition with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at its views commit
8c89f9c: SIGNOFF PASS (30 passed). Four checks were not applicable
there: the lock, in a clone outside the project's folder, frozen (no
ECO), levels (no hardened block inside) and record (the figures were
written to runs/signoff.csv, not compared). R9's top failed the own trunk check
at one partition clock pin, so R10 built the top again at f8f8630 on
R9's partition, with each partition's clock driver aligned under its
pin. Its views were committed in 43b905d, and the top was signed off
there with `signoff run signoff/demapper.toml --record` and
`make checks`: SIGNOFF PASS at `demapper` (31 passed, levels included,
with lock, frozen and record not applicable as above), and every own
check passes (CHECKS
PASS), the antenna and trunk checks included. Both levels also pass
`signoff run --release` on the same build, the lock and every planted
fault included. `signoff/pending` is
empty. The table compares the specification's targets with the figures
of R9 (partition) and R10 (top and flat).

| target | specification | measured (R9 partition, R10 top) |
|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition +0.043 ns, top +0.533 ns, flat +0.043 ns |
| hold, slow and fast corners | >= 0 | partition +0.053 ns (func), top +0.049 ns (shift), flat +0.049 ns (shift), all fast |
| clock insertion delay, flat | 5.1 ns at most | 2.731 ns |
| core skew, flat, clk_axi included | 0.6 ns at most | 0.260 ns slow, 0.222 typical, 0.185 fast |
| clock slew | 0.6 ns at most | 0.185 ns over 27,844 pins |
| partition utilization | 52% | 52.97% of the final database (53.4% planned, the die goal binds) |
| top channels | 40 um at most | 30.24 um between partitions, 20.16 um west and east, 30.24 um north |
| top outline | about 4:1 | 5159.52 x 1307.88 um (3.94:1) |
| die area goals (locked) | partition 1,374,000 to 1,402,000 um2, top at most 6,800,000 um2 | 1,401,815 um2 and 6,748,033 um2 |
| hold buffers | under 10% of cell area | partition 1.25%, top 1.06% |
| static IR drop | 2% (1.5% partition, 0.5% top) | partition 0.11%, top 0.29% |
| trunk layers and widths | Metal4 to TopMetal1, twice minimum | no segment off the rule at either level (169 and 223 trunk nets) |
| TMR copy spacing | 10 um between outlines | 18.72 um |
| DRC and LVS | clean | clean at both levels |
| antennas, whole nets on the GDS (own check) | the kit's limit of 200 | no marker at either level |
| input latency | 14 cycles at most | 13 |
| output latency | 6 cycles at most | 4 |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 |
| phase error over 12 frames | 8.0 ns at most | 2.103 ns |
| mutants, all modules | 26 of 30 | partition 28, top 27 |
| coverage, lines and branches | 90% | partition 98.7% and 97.5%, top 99.0% and 98.2% |
| power, workload, typical corner | | partition 40.8 mW, top 197.7 mW |

Release 1.0 (commit 15e0c66, release run R4, runs/r4_release.rst) and its
rebuild R5 (runs/r5_release.rst) were signed off at both levels. Its RTL
has the six defects above, and it rebuilds at commit 25c6950 with
`make flow handoff`. Run R7 (runs/r7_release.rst) laid out and signed off
release 1.1 before the mend of the placement's count of replacement
words, and rebuilds at commit 7fc8ef6. Run R8 (runs/r8_release.rst)
laid out and signed off the present RTL with the antenna faults above,
and rebuilds at commit 10d223f. The views of R9 and R10 replace R8's,
with the same outlines and pins (integration notes, section 12).

Revision 1.1 was first built as a functional ECO on the routed top of
release 1.0 (doc/eco.rst, runs/e_eco.rst). That ECO met every check but
one of its own goals, the number of nets routed again (3,274 against
2,433 in run E15), and was never signed off. Its scripts, patches and
configuration (`flow/eco.mk`, `flow/py/eco_*.py`, `flow/tcl/eco_*.tcl`,
`eco/`) stay in the tree outside the build and CI, and run at commit
25c6950 with the targets that doc/eco.rst names.

The timing reports at both corners, aged and unaged, are summarized in
`runs/timing_summary.rst`, and the trunk report in
`runs/trunk_report_excerpt.rst`. The hand-off package is built by
`make handoff` into `build/handoff/` and described in
`doc/integration.rst`.

The weaknesses known so far are listed below.

- A clearing write that meets an event in the same core cycle cannot be
  seen at the ports, so set-over-clear is checked only as a clean step.
- A programmed delay that leaves a fill target below 10 words is accepted
  but can start the client late, and below 8 words it misses the 8 ns
  phase target and sends replacement words (specification, section 6.8).
- Mutants survive within the bars, five of the partition's draw (8, 16,
  93, 94 and 107) and seven of the top's (23, 28, 31, 92, 98, 108 and
  109). No new test was written for them. By reasoning, 92 and 109
  change a port out of the bench's reach, and the others but 108
  change none:
  - Top 92 moves a jump of the read position that meets a wrap, or
    follows a stall, by 8 bits (3.3 ns), inside the 7 ns that the
    bench's recentering check allows.
  - Top 109 loads the fill target in every cycle of a placement, not
    only at its end. It can change `fill_alarm` only during the 51 or so
    core cycles of a recentering's measurement, and no read of `STATUS`
    in the bench met such a change.
  - Partition 94 holds `timestamp_overdue` at 0. The count behind it
    cannot reach 8,191 cycles in lock, because the top delivers every
    slot's bytes in every OTU2 row and a locked ODU1 framer checks a
    timestamp in every frame. A probe of the bench's runs (not kept)
    read at most 6,581 cycles.
  - Partition 93 is a redundant `!placed` term of the gearbox.
  - Partition 107 loads the phase error one cycle late, five cycles
    before anything reads it.
  - Partition 8 and 16 set reset values that the first cycle after
    release overwrites with the same value, and top 23 and 28 touch
    state that the partition's own reset clears two cycles later (design
    review, RV-7).
  - Top 108 drops the reset of `scheduled_shift`, so the gearbox's word
    window can shift in the first four cycles after reset, before any
    client is placed. Why no port shows it was not traced further.
  - Top 31 differs only at a phase error of 0, where -0 equals 0.
  - Top 98 lets the MFAS check update `frame_unjustified` in the cycle
    in which the offset lock drops. The first MFAS read after the lock
    returns sets it again before any client byte is delivered.
- The partition keeps every register as the RTL writes it, so that the
  comparison with the RTL can pair them, which costs 4.8% of its
  synthesized cell area. `flow/tcl/synth.tcl` gives 404,242 um2 with
  `KEEP_REGISTERS=1`, as the flow runs it, and 385,659 um2 with
  `KEEP_REGISTERS=0`, on the release 1.1 RTL.
- Setup at the partition's slow corner aged has 0.043 ns to spare (flat
  0.043 ns), on the path from `u_packer.lane[0]` through a
  fan-out tree and a chain of wire buffers to `u_buffer.write_data[13]`
  by the SRAM column. The design review's RR-4, the fan-out of
  `enable_q` into the same column, stays open: its replicated enable
  register is not built. Hold at the fast corner has 0.053 ns
  (partition, func) and 0.049 ns (top and flat, scan shift), and 0.012 ns in
  scan shift at the fast corner aged, which sign-off does not judge
  (runs/timing_summary.rst).
- The partition's final utilization is 52.97%, 0.03 point inside the
  own check's tolerance, because the specification's die area goal caps the
  outline (1,401,815 um2 against 1,402,000 um2), release 1.1 adds
  cells (runs/r7_release.rst, section 2) and the antenna mends add
  diodes (runs/r9_release.rst).
- `ID` reads 0x444C0101 in R7's, R8's and R10's layouts of release 1.1,
  so software cannot tell whether a chip has the mend of the placement's
  count of replacement words, nor the antenna mends.
- The comparison with the RTL rests on random cycles for 2 of 13,291
  points of the partition (`u_detector.headroom_words[41]`,
  `u_detector.target_words[24]`).
- The top's TopMetal2 straps are signed off as ideal supplies over their
  whole length, so the chip must feed them along their length
  (integration notes, section 7).
- The bench's twelve runs took 36 to 53 seconds together in the
  sign-off of runs R9 and R10 and in the release run, more on a loaded
  machine, against the 40 seconds that the
  sign-off's function rules ask for, so gate-level and mutant runs are
  slower than they should be.
- The second alignment seed of release 1.0's bench gave its run to the
  delay-margin run, because the sign-off's design check allows twelve
  runs. The aligner is the same as in release 1.0.
- The bench cannot see the cycle in which `delay_short` follows a write,
  nor a clearing write that meets the rise of `delay_short_seen`, at the
  ports, so it checks settled values and the model checks the exact
  cycles. A new run whose first transit equals the last one of the run
  before waits for the next change of `TRANSIT` (interface, section 3.3).
- A recentering that finds the client late still skips the bits that the
  position passes, as the specification allows (section 6.6). The hold
  and the placement's count of replacement words take one wrap at most
  every two cycles, so they need a `NOMINAL_FREQ` below 0x80000000.
- The bench meets a replacement word for a short buffer between the
  snapshot and the jump of a recentering only at the sign-off seed, in
  two of the holdover run's four recenterings. A replacement word in the
  two cycles after the jump, or at the last word of a hold, is not
  exercised.
- Measured at the port, placements at start and at recentering leave the
  timestamped bit up to about 4.8 ns from ts + D, because the detector
  sees network time in 8 ns steps (specification, section 6.5). The
  bench's recentering check therefore allows 7 ns, against 16.28 ns for
  a word too many.
- The word that ends a hold of an early client is part replacement bits,
  part client bits, and sets `replacement_sent`.
- The specification, section 6.5, gives only the earliest lock time,
  which follows from the lock rule, and no latest one for any
  `NOMINAL_FREQ`. The phase within the 12 frames after `loop_locked` was
  measured in 156 short simulations with a fill target of about 125
  words and the reset `LOOP_GAIN`; other fill targets and gains were not
  swept. The bench waits for the first lock with time-outs (14 frames
  after client data in the workload run, 10 frames after three phase
  values in the holdover run), so a seed whose lock comes later fails
  there, although the specification allows it.
- In the align run, during the frame loss at a new line offset, client 3's
  data slips by up to 8 bits a few times, one of them a repeat of 8 bits,
  in release 1.0's RTL as well. The cause is not traced, and the bench
  counts repeated bits only across the line outage.
- A short `rst_axi_n` pulse is taken by the slave two `clk_axi` edges
  later, so a master already out of reset can see a response drop
  without a handshake. Whether a short `rst_tref_n` pulse can be missed
  by the core's synchronizer of the reference reset, while the reference
  domain acts on it, has not been analysed. Neither case is checked by
  the bench.
- The reference model does not model the gearbox or the lock, and it
  differs from the RTL at ODU1 lock: it clears Cm at each new lock, where
  the RTL keeps the last good Cm since reset, decodes nothing in a first
  match that is not confirmed, and restarts the search one byte after the
  lost frame, where the RTL restarts at the next word (specification,
  section 3.4, states the RTL's behaviour).
- The search restart at the next word, the events of a disabled client
  and a failed JC3 check in the first matched frame are stated from the
  RTL and not exercised by the bench.
- Sign-off's antenna check sees each SRAM and, at the top, each
  partition as its abstract, so it does not see the wires inside them.
  The flow counts those wires through reduced gate areas, and only the
  project's own check (`scripts/antenna_layout.py`, a stricter copy of
  the kit's antenna deck on each level's GDS) judges the whole nets
  (integration notes, section 11.3). That check runs in `make checks`
  and not in CI.
- The SRAM inputs get antenna diodes only where the partition's repair
  finds them needed with the SRAM's own wire counted, not one beside
  each input. A diode at each of the 88 SRAM inputs of a partition whose
  driver stands more than 20 um away at placement (addresses, enables
  and clocks) would add about 479 um2 and take the partition's utilization
  to about 53.02%, over the own check's tolerance. A new route is
  judged by the same counting, and by the own check on the GDS.
- The view writer applies no timing derate, so the slow aged and slow
  unaged Liberty views of both levels have equal timing tables, as in
  release 1.0, and the grade's derates reach a block's delay arcs only
  from the SDC of the level above (integration notes, section 10). They
  do not reach the block's setup and hold checks at its inputs, so the
  top's sign-off, which reads the partition's views, judges those checks
  underated. The flat timing check, which times the netlists with the
  derates, passes (its setup slack is the flat figure in the table of
  targets above).
- Nothing checks the spread of the `clk_tref` leaves, which the Gray-count
  skew bound of section 4.2 relies on.

### RTL

The RTL of release 1.1 is at commit 700af14 (partition) and 1228271
(top). Coverage and mutants run in CI on this RTL at both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/partition`) and shared wrappers (`rtl/common`) |
| `tb/` | self-checking top-level testbench with its own far-mapper and SRAM models |
| `model/`, `tests/` | Python reference model, its tests and the generated test case |
| `constraints/` | SDC by level and mode, and the long-life grade's derates |
| `flow/` | OpenROAD Tcl and Python stages under make |
| `scripts/` | the grade script, the project's own checks, and the scripts that write the hand-off views and the tables in `runs/` and `doc/` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | hand-off LEF and Liberty views of both levels, generated by `make views` |
| `eco/` | patches, design file and sign-off configuration of the revision 1.1 ECO on release 1.0, which run at commit 25c6950 |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and Python 3 with pytest and
NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command, which CI runs, is:

    make test

It runs the model's tests, the lock, design, bench, coverage and mutant
checks of `signoff` at both levels on the RTL of release 1.1, the flow
through global placement of the partition with its floorplan check, and
`signoff run --early` at both levels. `make flow` builds both levels,
`make handoff` writes the hand-off package, `make views` copies its
abstracts into `views/`, `make reports` writes the timing reports at both
corners, aged and unaged, and `make signoff` runs all of these with the
full sign-off and the own checks (`make checks`), the antenna check of
both levels' GDS included. `make cases` regenerates `tests/cases`
from the model.

The revision 1.1 ECO on release 1.0 (doc/eco.rst) is not part of the
build. Its targets (`make eco-src`, `make eco`, `make handoff-eco`,
`make views-eco`, `make signoff-eco`, and `ECO_ROUTE=held`) run at commit
25c6950, where the main RTL is still release 1.0's.
