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

The picture shows the routed partition of run P5 with its SRAM column on
the west edge, each SRAM's pin channel holding only its pin registers.
`doc/images/demapper_placed.png` shows the placed top (run T2) with the
four partitions in a row along the north edge and the top's logic in the
strip along the south edge.

## Status

The design is **not signed off**. Both levels are routed to GDS by the
project's flow and have had a full `signoff run`. The partition's last
run (P5, commit 7742295) passes 27 of its checks, DRC and LVS among them,
and misses setup by 0.186 ns on two endpoints and the comparison of the
final netlist with the RTL. The top's routed run (T3, commit ce9ad2b) was
built on the partition views of run P3 and passes timing in every mode
and corner, but misses slew on 41 pins and LVS against the later
partition layout. The RTL is frozen (see below). The table compares the
specification's targets with the latest measured figures, each with the
run in `runs/` that gave it.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition -0.186 ns (2 endpoints); top passes at sign-off; flat -1.142 ns inside the P3 partitions | P5 (7742295), T3 (ce9ad2b) |
| hold, slow and fast corners | >= 0 | partition +0.062 ns; top passes at sign-off (flow +0.003 ns) | P5, T3 |
| clock insertion delay, flat | 5.1 ns at most | 2.745 ns | T3 |
| core skew, flat, clk_axi included | 0.6 ns at most | 0.478 ns slow, 0.401 typical, 0.332 fast | T3 |
| clock slew | 0.6 ns at most | 0.146 ns | T3 |
| partition utilization | 52% | 52.0% at floorplan, 55.6% placed | P5 |
| top channels | 40 um at most | 30 um between partitions, 20 um west and east, 30 um north | T3 |
| top outline | about 4:1 | 4826.40 x 1224.72 um (3.94:1) | T3 |
| hold buffers | under 10% of cell area | partition 1.46%, top 3.04% | P5, T3 |
| static IR drop | 2% (1.5% partition, 0.5% top) | partition 0.12%, top 0.12% | P5, T3 |
| trunk layers and widths | Metal4 to TopMetal1, twice minimum | missed: 72 segments on 26 nets (partition), 139 on 43 (top) on Metal2 or Metal3 | P5, T3 |
| TMR copy spacing | 10 um between outlines | missed: 6.24 um between two reset synchronizers | P5 |
| DRC and LVS | clean | partition clean; top LVS differs from the later partition layout | P5, T3 |
| input latency | 14 cycles at most | 13 | P5 |
| output latency | 6 cycles at most | 4 | P5 |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 | P5 |
| phase error over 12 frames | 8.0 ns at most | 2.37 ns | P5 |
| mutants, all modules | 26 of 30 | partition 26, top 27 | P5, T3 |
| coverage, lines and branches | 90% | partition 98.3% and 97.3%, top 98.8% and 98.1% | P5, T3 |
| power, workload, typical corner | | partition 39.3 mW | P5 |

The open items of `signoff` stand in `signoff/pending`, and the rows
`trunk` and `tmr` there are the project's own checks. Both are run by
`make checks` and `make signoff`. The comparison with the RTL reports 724
registers. The causes traced so far are registers it cannot pair and a
recoded state machine, and an own sequential proof with ABC stayed
undecided, so equivalence is not shown either way.

The weaknesses known so far are listed below.

- A clearing write that meets an event in the same core cycle cannot be
  seen at the ports, so set-over-clear is checked only as a clean step.
- A placed fill of 6 or 7 words, which the placement clamp allows, does
  not hold the 8 ns phase target (10 to 20 ns measured, 60 ns at 6 words)
  and sends extra replacement words. The mutant of the low fill compare
  that acts only at 7 words survives for this reason.
- Four partition mutants survive: the low fill compare bit above, the
  reset values of the NCO's lookahead wrap and of the integrator clear,
  which reload in the first cycle, and the packer's arrival-time valid
  flag, whose behaviour when time becomes valid inside a frame is not
  specified.
- The partition's remaining setup path (the GMP accumulator, about 40
  levels) needs restructuring or useful skew, which sizing cannot give.
- The detailed router leaves the trunk's Metal4 and Metal5 guides for
  short hops, and three attempts at the top to hold it there failed.
- Rounds 1 and 2 of the P5 ECO were made with the ECO script before its
  last change, so a clean rebuild reruns them and can differ slightly.

### RTL freeze

The RTL is frozen at commit f3cd87e, the last change under `rtl/`. The
runs of this pass call for no change to the design itself. The outline
that the final cell area asks for at 52% partition utilization is given
in the specification, section 7.1, so that it can join the limits.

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
levels. `make flow` builds both levels, and `make signoff` runs the full
sign-off. `make cases` regenerates `tests/cases` from the model.
