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

![Placed top level](doc/images/demapper_placed.png)

The picture shows the placed top (run T1): the four partitions in a row
along the north edge and the top's logic in the strip along the south
edge.

## Status

The design is **not signed off**. Both levels are placed at full size;
clock trees, routing, GDS and the full sign-off run are not done yet.
The table below compares the specification's targets with the latest
measured figures. Each figure names the run in `runs/` that gave it.

| target | specification | measured | run |
|---|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition WNS -0.312 ns, top +0.160 ns (placed, ideal clocks) | P1, T1 |
| hold, slow and fast corners | >= 0 | not measured (no clock tree) | |
| clock insertion delay | 5.1 ns at most | not measured | |
| core skew | 0.6 ns at most | not measured | |
| partition utilization | 52% | 52.0% at floorplan, 55.5% placed | P1 |
| top channels | 40 um at most | 30 um between partitions, 20 um west and east, 30 um north | T1 |
| top outline | about 4:1 | 4778.40 x 1213.38 um (3.94:1) | T1 |
| hold buffers | under 10% of cell area | not measured | |
| static IR drop | 2% (1.5% partition, 0.5% top) | not measured | |
| input latency | 14 cycles at most | 13 | B1 |
| output latency | 6 cycles at most | 15 (miss) | B1 |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 | B1 |
| phase error over 12 frames | 8.0 ns at most | 2.105 ns | B1 |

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
