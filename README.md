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

The picture shows the routed partition of run R4 with its SRAM column on
the west edge, each SRAM's pin channel holding only its pin registers.
`doc/images/demapper_routed.png` shows the routed top of the same run with
the four partitions in a row along the north edge and the top's logic in
the strip along the south edge, and `doc/images/demapper_eco_routed.png`
the revision 1.1 top of run E15.

## Status

Release 1.0 is built from commit 15e0c66, and the commits after it add
only documents and run records. Its figures come from the release run R4:
a clean clone of b6bfada with an empty build folder, built with
`make flow handoff THREADS=8`, then brought to 15e0c66 (which adds only
the committed abstracts, the `[[rebuilt]]` entries and the cleared
pending list) and signed off there with
`make signoff THREADS=8 SIGNOFF_FLAGS=--record`. Both levels are signed
off by `signoff`: SIGNOFF PASS at `client_partition` and at `demapper`,
levels included, and every own check passes, the trunk report included
(runs/r4_release.rst). Both levels also pass `signoff run --release` at
78cb339, every planted fault included. `signoff/pending` is empty. The table compares the
specification's targets with R4's figures.

| target | specification | measured (R4) |
|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition +0.077 ns, top +0.567 ns, flat +0.077 ns |
| hold, slow and fast corners | >= 0 | partition +0.024 ns, top +0.087 ns (shift, fast), flat +0.024 ns (func, fast) |
| clock insertion delay, flat | 5.1 ns at most | 2.720 ns |
| core skew, flat, clk_axi included | 0.6 ns at most | 0.290 ns slow, 0.214 typical, 0.194 fast |
| clock slew | 0.6 ns at most | 0.160 ns over 27,776 pins |
| partition utilization | 52% | 51.7% of the final database |
| top channels | 40 um at most | 30.24 um between partitions, 20.16 um west and east, 30.24 um north |
| top outline | about 4:1 | 5136.48 x 1307.88 um (3.93:1) |
| die area goals (locked) | partition 1,374,000 to 1,402,000 um2, top at most 6,800,000 um2 | 1,395,400 um2 and 6,717,900 um2 |
| hold buffers | under 10% of cell area | partition 1.38%, top 1.18% |
| static IR drop | 2% (1.5% partition, 0.5% top) | partition 0.11%, top 0.22% |
| trunk layers and widths | Metal4 to TopMetal1, twice minimum | no segment off the rule at either level (203 and 209 trunk nets) |
| TMR copy spacing | 10 um between outlines | 15.36 um |
| DRC and LVS | clean | clean at both levels |
| input latency | 14 cycles at most | 13 |
| output latency | 6 cycles at most | 4 |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 |
| phase error over 12 frames | 8.0 ns at most | 2.37 ns (1.83 ns at +-100 ppm) |
| mutants, all modules | 26 of 30 | partition 28, top 27 |
| coverage, lines and branches | 90% | partition 98.3% and 97.3%, top 98.8% and 98.1% |
| power, workload, typical corner | | partition 40.3 mW, top 193.5 mW |

### Release 1.1

Revision 1.1 adds the delay-margin status bits `STATUS.delay_short` and
`STICKY.delay_short_seen` to each client and reads 0x444C0101 from `ID`
(interface, section 3.3). It is built by `make eco` as a functional ECO on
the routed top of release 1.0 (doc/eco.rst), with the partitions, pins,
outline, placed cells, clock tree and scan chains of release 1.0 held,
and signed off by `make signoff-eco` against `signoff/demapper_eco.toml`,
which includes the locked limits of the top. Its views are committed in
`views/rev1.1`. The release run E15 (runs/e_eco.rst, section 9) is the
ECO of R5's build in a clean clone with the ECO scripts of 5aa7e36, built
by `make views-eco THREADS=8` and signed off at 3e976fb by
`make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`, and again at b04dfc2
(which adds the pending row) by `make signoff-eco THREADS=8`, and built and
signed off again at 6daf4d5 (run E22: a clean clone, release 1.0 rebuilt
first, the ECO by `make eco THREADS=8` and `make signoff-eco THREADS=8`,
with E15's figures): SIGNOFF OPEN,
32 checks passed (timing at every mode and corner, clocks, DRC, LVS,
antennas, IR, power, equivalence with the patched RTL, bench, gate-level
simulation, coverage, mutants, frozen, levels, rebuilt, record) and one
goal open, nets routed again (3,274 against 2,433), which
`signoff/pending` lists with its cause. The top's own checks on the ECO's
database pass (CHECKS PASS). Release 1.1 is therefore not signed off.

A second route for the ECO, `make eco ECO_ROUTE=held` (runs E16 to E29,
runs/e_eco.rst, sections 10 and 11, and doc/eco.rst, section 2.5),
routes only the nets whose connections change: it keeps the wires of
unchanged nets through the incremental global route, which took 399 of
them in E15's set-up, holds every start net, moves new cells whose router
access points lie under start wires, keeps new wires off the nets of
release 1.0's slowest paths, and sizes new cells on the extracted wires.
E23 routed again 2,282 nets but read +0.479 ns on `request_address[9]`:
its router, called after a pin access step in the same session, had not
seen the halos (422 changed-net wires inside them). With the pin access
and each route attempt in sessions of their own, the start nets held as
ordinary wiring and the halos as routing obstructions, run E29 ended with the router and
the antenna check clean, routed again 5 unchanged nets in the patch
(2,251 nets in all, against the goal's 2,433), sized no start cell for
setup, and estimated +0.532 ns after sizing new cells (runs/e_eco.rst,
section 11); the sizing round's reroute had not converged, and its final
stage and a sign-off were not reached in this stop.
It is not signed off, and the default route stays E15's, which meets
setup and misses the nets goal; the nets goal stays on the pending list.

| ECO target | bound | measured (run E15) |
|---|---|---|
| cells added | at most 2,298 (1.5 times the synthesized growth of 1,532) | 1,788 |
| start cells moved or removed | none | none |
| nets routed again | nets whose connections change plus 1% (2,270 + 163) | 3,274 against the 2,270 nets whose connections changed (missed; the held route of E29 gives 2,251 in its patch, final count not taken, not signed off) |
| setup, func, slow corner | at least +0.517 ns (R4 +0.567) | +0.533 ns, release 1.0's `aligned_data[35]`; new logic +0.68 ns |
| hold, every mode and corner | at least R4 less 0.05 ns | +0.079 ns at the shift mode's fast corner (R4 +0.087) |
| DRC, LVS, antennas | clean | DRC 0, LVS and antennas pass |
| static IR drop | within the top's share, 0.5% | 0.215% |
| LEF and `doc/pins.rst` | unchanged apart from RR-1's antenna values | the LEF equals `views/demapper.lef`; the pin tables are equal |

What changed from 1.0: 200 registers and 1,294 copied gates in the four
client banks and the global bank, 203 buffers that keep the new loads off
release 1.0's nets, four reset nets, and the routed repair round's 11
buffers; 2,246 nets taken up and routed again. The top's Liberty views
change by up to 0.141 ns on scan-output arcs and 0.035 ns on functional
arcs (runs/e_eco.rst, section 9); chip integration takes again what
doc/integration.rst, section 12, lists.

Release 1.0 rebuilds unchanged: `make signoff` on a clean clone of
f950611 (run R5) gave the same final netlists, layouts and views as R4,
SIGNOFF PASS at both levels with every figure of `runs/signoff.csv`
equal, and every own check passing (runs/r5_release.rst).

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
- Five mutants survive, two in the partition and three at the top. Each
  changes no port, as the design review explains (RV-7).
- The partition keeps every register as the RTL writes it, so that the
  comparison with the RTL can pair them, which costs about 5% of its
  synthesized area.
- Hold at the partition's fast corner has 0.024 ns to spare, in the
  partition alone and in the flat design.
- After detailed routing the router's own checker marked three spacing
  places inside single trunk nets of the partition, which were gone after
  the routed repair rounds, for a reason not traced (runs/trunk_attempts.rst).
- The comparison with the RTL rests on random cycles for 2 of 13,099
  points of the partition.
- The top's TopMetal2 straps are signed off as ideal supplies over their
  whole length, so the chip must feed them along their length
  (integration notes, section 7).
- Revision 1.1: the ECO's bench has 12 runs, the limit of the sign-off's
  design check, so its second alignment seed is left to release 1.0's
  bench. The aligner is not changed by the ECO.
- Revision 1.1: the 200 added registers join no scan chain, so they and
  their cones are not covered by scan test (integration notes, section 6).
- Revision 1.1: release 1.0's worst path, `frame_offset[3]` to
  `aligned_data[35]`, loses 29 to 82 ps in every routed ECO to the
  capacitance of new and rerouted wires beside its nets (runs E10 to E15).
  E15 leaves it 16 ps above the target; E11 to E14 missed it by up to
  32 ps, and moving new cells away (E12) or lifting new wires to Metal4
  and Metal5 (E14) did not help (runs/e_eco.rst, section 8).
- Revision 1.1: the clock leaves near the banks have few free loads, so
  the new registers stand beside free leaf loads up to 914 um from their
  logic, and their data wires are buffered instead.
- Revision 1.1: nine start nets that had 8 loads took a buffer for new
  loads, so the routed repair round moved 5 of their old loads behind a
  new buffer each, which adds a buffer to those release 1.0 paths.
- Revision 1.1: about 120 start cells that fed only the old data inputs of
  the nine changed registers are left in place without a load, because no
  start cell may be removed.
- Revision 1.1: the netlist difference and the reuse of nets rest on
  random vectors, and only the equivalence check of the ECO's sign-off
  proves the result.
- Revision 1.1: the bench cannot see the cycle in which `delay_short`
  follows a write, nor a clearing write that meets the rise of
  `delay_short_seen`, at the ports, so it checks settled values and the
  model checks the exact cycles. A new run whose first transit equals the
  last one of the run before waits for the next change of `TRANSIT`
  (interface, section 3.3).
- Revision 1.1: the incremental global router takes the wires of nets
  whose connections did not change (399 in release 1.1's route), and the
  detailed router, with only the trunk held, routes neighbours of the
  changed nets again; release 1.1's route therefore misses the
  nets-routed goal (runs/e_eco.rst, section 10).
- Revision 1.1: the held route (`ECO_ROUTE=held`) counts markers between
  held wires apart, since the router cannot mend them and they go with
  the hold; only the sign-off's DRC of the GDS, which has not run on a
  held-route build, judges that layout.
- Revision 1.1: in the held route, the router keeps the design that it
  reads at its first call in a session; the route therefore runs in
  sessions of its own, and a change to the held route that makes special
  wiring or obstructions after the router's first call in a session is
  not seen by it (runs/e_eco.rst, section 11).
- Revision 1.1: the held route's halos are left out where a start shape
  lies within the spacing of a strip, so a new wire may still take the
  track beside a critical net along such a stretch.
- Revision 1.1: the nets routed again in runs E18 to E29 are counted by
  `scripts/rerouted_nets.py`, which compares wire shapes with the start
  database, not by sign-off; on E22 it gave 3,273 where sign-off gave
  3,274 for the same route in E15.

### RTL freeze

The RTL is frozen at commit d42e20d, which set the loop filter to 20 bits
(specification, section 6.5). No later commit changes `rtl/`.
## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/partition`) and shared wrappers (`rtl/common`) |
| `tb/` | self-checking top-level testbench with its own far-mapper and SRAM models |
| `model/`, `tests/` | Python reference model, its tests and the generated test case |
| `constraints/` | SDC by level and mode, and the long-life grade's derates |
| `flow/` | OpenROAD Tcl and Python stages under make |
| `scripts/` | the grade script and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `views/` | hand-off LEF and Liberty views of both levels, generated by `make views`, and of the revision 1.1 top in `views/rev1.1` |
| `eco/` | RTL and bench patches of revision 1.1, and its design file |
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

It runs the model's tests, the lock, design and bench checks of
`signoff` at both levels, the flow through global placement of the
partition with its floorplan check, and `signoff run --early` at both
levels. `make flow` builds both levels, `make handoff` writes the hand-off
package, `make views` copies its abstracts into `views/`, `make reports`
writes the timing reports at both corners, aged and unaged, and
`make signoff` runs all of these with the full sign-off and the own
checks, and ends with the ECO. Release 1.0's sign-off and own checks pass
(run R5). The ECO's sign-off passes every check but one goal, nets routed
again, which is on the pending list, and its own checks pass (run E15),
so `make signoff` ends without an error while the ECO's verdict is
SIGNOFF OPEN. `make cases` regenerates `tests/cases` from
the model.

The revision 1.1 ECO has its own targets: `make eco-src` applies the
patches in `eco/` to a copy in `build/eco/src`, `make eco` runs the ECO on
the routed top of release 1.0 into `build/demapper_eco`, `make handoff-eco`
writes its hand-off package into `build/handoff_eco`, `make views-eco`
copies its abstracts into `views/rev1.1`, and `make signoff-eco` runs
`signoff` on `signoff/demapper_eco.toml` and the top's own checks on the
ECO's database. `ECO_ROUTE=held` on any of these builds the ECO with the
held route instead of release 1.1's. `make test` includes the ECO's lock, design and bench
checks on the patched copy.
