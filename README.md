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

The picture shows the placed top (run T2): the four partitions in a row
along the north edge and the top's logic in the strip along the south
edge. `doc/images/client_partition_placed.png` shows the placed partition
(run P2) with its SRAM column on the west edge.

## Status

The design is **not signed off**. Both levels are placed at full size on
the current RTL, the testbench passes every run at both levels, and
coverage passes. The partition's clock tree has been built in a trial
run, but routing, GDS and the full `signoff run` are not done yet, so
every layout, power and parasitic target below is still open. The table
compares the specification's targets with the latest measured figures,
each with the run in `runs/` that gave it and its commit.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core period, slow corner aged, OCV | 7.470 ns, WNS >= 0 | partition WNS -0.051 ns, top +0.110 ns (placed, ideal clocks) | P2, T2 (324f480) |
| hold, slow and fast corners | >= 0 | not measured on a built tree | |
| clock insertion delay | 5.1 ns at most | not measured flat | |
| core skew | 0.6 ns at most | not measured flat | |
| partition utilization | 52% | 52.0% at floorplan, 55.4% placed | P2 (324f480) |
| top channels | 40 um at most | 30 um between partitions, 20 um west and east, 30 um north | T2 (324f480) |
| top outline | about 4:1 | 4826.40 x 1224.72 um (3.94:1) | T2 (324f480) |
| hold buffers | under 10% of cell area | not measured on the final tree | |
| static IR drop | 2% (1.5% partition, 0.5% top) | not measured | |
| trunk layers and widths | Metal4 and above, twice minimum | not measured (no routed trunk) | |
| input latency | 14 cycles at most | 13 | B2 (55e737d) |
| output latency | 6 cycles at most | 4 | B2 (55e737d) |
| throughput | 1.0 word in per cycle, 2.17 to 2.19 cycles per client word | 1.000, 2.1789 | B2 (55e737d) |
| phase error over 12 frames | 8.0 ns at most | 2.37 ns | B2 (55e737d) |
| mutants, all modules | 26 of 30 | top 27, partition 23 (open) | B2 (55e737d) |

The open items of `signoff` stand in `signoff/pending`. The weaknesses
known so far are listed below.

- A clearing write that meets an event in the same core cycle cannot be
  seen at the ports, so set-over-clear is checked only as a clean step.
- The partition's mutant draw catches 23 of 30, below the bar of 26.
- The TMR copies are 13.5 um apart centre to centre after placement, but
  their cell outlines touch, which the own TMR check counts as a miss.
- The partition does not yet route globally without overflow (the SRAM
  column leaves little horizontal capacity on Metal5).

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
