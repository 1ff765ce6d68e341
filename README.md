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

The picture shows the routed partition of run P7 with its SRAM column on
the west edge, each SRAM's pin channel holding only its pin registers.
`doc/images/demapper_routed.png` shows the routed top (run T6) with the
four partitions in a row along the north edge and the top's logic in the
strip along the south edge.

## Status

Both levels are signed off by `signoff`. The partition's run P7 and the
top's run T6, built on P7's views, each pass a full `signoff run` with
SIGNOFF PASS, from the content of commit 43d799f. One target that
`signoff` does not measure is still missed: the trunk rule, which the
project's own trunk report checks. The RTL is frozen (see below). The
table compares the specification's targets with the measured figures,
each with the run in `runs/` that gave it.

| target | specification | measured | run |
|---|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition +0.061 ns, top +0.534 ns, flat +0.057 ns | P7, T6 |
| hold, slow and fast corners | >= 0 | partition +0.066 ns, top +0.016 ns (shift, fast), flat +0.016 ns | P7, T6 |
| clock insertion delay, flat | 5.1 ns at most | 2.867 ns | T6 |
| core skew, flat, clk_axi included | 0.6 ns at most | 0.247 ns slow, 0.246 typical, 0.225 fast | T6 |
| clock slew | 0.6 ns at most | 0.187 ns | T6 |
| partition utilization | 52% | 52.0% at floorplan, 59.2% with the final cells | P7 |
| top channels | 40 um at most | 30 um between partitions, 20 um west and east, 30 um north | T6 |
| top outline | about 4:1 | 4916.64 x 1254.96 um (3.92:1) | T6 |
| hold buffers | under 10% of cell area | partition 1.37%, top 1.24% | P7, T6 |
| static IR drop | 2% (1.5% partition, 0.5% top) | partition 0.17%, top 0.46% | P7, T6 |
| trunk layers and widths | Metal4 to TopMetal1, twice minimum | missed: 61 segments on 20 nets (partition), 251 on 68 (top) | P7, T6 |
| TMR copy spacing | 10 um between outlines | 12.48 um | P7 |
| DRC and LVS | clean | clean at both levels | P7, T6 |
| input latency | 14 cycles at most | 13 | P7 |
| output latency | 6 cycles at most | 4 | P7 |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 | P7 |
| phase error over 12 frames | 8.0 ns at most | 2.37 ns | P7 |
| mutants, all modules | 26 of 30 | partition 26, top 27 | P7, T6 |
| coverage, lines and branches | 90% | partition 98.3% and 97.3%, top 98.8% and 98.1% | P7, T6 |
| power, workload, typical corner | | partition 41.2 mW, top 196.0 mW | P7, T6 |

The only open item is the own trunk check, in `signoff/pending`. It runs
from `make checks` and `make signoff`, which therefore fail on it. The
detailed router leaves the trunk's Metal4 and Metal5 guides for short
hops on Metal2 and Metal3 near the tap-balance delay buffers and at the
0.2 um clock pins, and three attempts at the top to hold it there failed.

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
- The partition keeps every register as the RTL writes it, so that the
  comparison with the RTL can pair them, which costs about 5% of its
  synthesized area.
- The top's static drop (0.46%) is close to its share of 0.5%, since its
  TopMetal1 supply pairs stand 175 um apart to keep clear of the
  partitions' north pin fields.
- Hold in shift mode at the fast corner has 0.016 ns to spare at the top.
- The comparison with the RTL rests on random cycles for 2 of 13,147
  points of the partition.

### RTL freeze

The RTL is frozen at commit f3cd87e, the last change under `rtl/`. The
runs after the freeze changed synthesis, the flow and the timing views,
never the design itself. The outline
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
