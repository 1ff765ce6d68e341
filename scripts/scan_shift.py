#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import netlist

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

PARTITION = "client_partition"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SYNCHRONIZER = re.compile(r"(^|[./])(u_reset_\w+)\.stage[12]_n\$")
HALF_PERIOD_NS = 20

# read_liberty leaves the integrated clock gates out, so they are written here.
CLOCK_GATES = """
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def run(command, log, env=None, cwd=None):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} failed, see {log}")


# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------

def write_netlist(database, out):
    if not Path(database).is_file():
        fail(f"missing database {database}")
    env = dict(os.environ, IN=str(database), OUT=str(out))
    run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/write_netlist.tcl"],
        str(out) + ".log", env)
    rename_clashes(out)


def rename_clashes(path):
    text, _ = netlist.rename_clashes(Path(path).read_text())
    Path(path).write_text(text)


def write_cell_models(out):
    if not LIBERTY.is_file():
        fail(f"missing Liberty file {LIBERTY}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {out}"],
        str(out) + ".log")
    with open(out, "a") as file:
        file.write(CLOCK_GATES)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(module, bit, partition_chains):
    """Flops from scan_in[bit] to scan_out[bit], with a partition's chain inlined."""
    loads = module.loads()
    end = module.net(f"scan_out[{bit}]")
    net = module.net(f"scan_in[{bit}]")
    chain = []
    for _ in range(200000):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", None, None))
            for name, pin in loads.get(current, []):
                master, pins = module.instances[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", name, pins))
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", name, pins, pin))
                elif pin == "A" and BUFFER.match(master) and isinstance(pins.get("X"), str):
                    queue.append(module.net(pins["X"]))
        if len(found) != 1:
            kinds = ", ".join(str(item[1] or item[0]) for item in found) or "nothing"
            fail(f"chain {bit} of {module.name} reaches {kinds} after {len(chain)} flops")
        kind = found[0][0]
        if kind == "end":
            return chain
        if kind == "flop":
            chain.append(found[0][1])
            net = module.net(found[0][2]["Q"])
        else:
            _, name, pins, pin = found[0]
            inner = int(pin[len("scan_in["):-1])
            chain.extend(f"{name}/{flop}" for flop in partition_chains[inner])
            net = module.net(pins[f"scan_out[{inner}]"])
    fail(f"chain {bit} of {module.name} does not end")


def expected_lengths(path):
    if not Path(path).is_file():
        fail(f"missing chain report {path}")
    with open(path) as file:
        report = json.load(file)
    return {int(port[len("scan_in["):-1]): entry["flops"] for port, entry in report.items()}


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(module, chains, cycles):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        msb, lsb = module.width[port]
        if port in ("clk_core", "clk_axi", "clk_tref"):
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port.startswith("rst_") or port in ("scan_mode", "scan_en"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clock = 1'b1;
  logic [{chains - 1}:0] pattern [CYCLES];
  logic [{chains - 1}:0] scan_in = '0;
  wire  [{chains - 1}:0] scan_out;
  integer file;

  always #{HALF_PERIOD_NS} clock = ~clock;

  {module.name} dut (
{ports}
  );

  // Inputs change and outputs are read at the falling edge, half a shift
  // period away from the rising edge that moves the chains.
  initial begin
    $readmemb("pattern.txt", pattern);
    file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(file, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clock);
    $fdisplay(file, "%b", scan_out);
    $fclose(file);
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "demapper"])
    parser.add_argument("--stage", required=True, help="database stage of the level, as stitch or final")
    parser.add_argument("--partition-stage", help="database stage of the partition under the top")
    parser.add_argument("--netlist", help="use this netlist of the level instead of writing one")
    parser.add_argument("--top-db", help="database of the top in place of build/demapper/STAGE.odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    partition_stage = args.partition_stage or args.stage

    # Netlists and models
    partition_netlist = out / f"{PARTITION}.v"
    files = []
    if args.level == PARTITION and args.netlist:
        partition_netlist = Path(args.netlist)
    else:
        write_netlist(f"build/{PARTITION}/{partition_stage}.odb", partition_netlist)
    files.append(partition_netlist)
    if args.level == "demapper":
        top_netlist = Path(args.netlist) if args.netlist else out / "demapper.v"
        if not args.netlist:
            write_netlist(args.top_db or f"build/demapper/{args.stage}.odb", top_netlist)
        files.append(top_netlist)
    write_cell_models(out / "cells.v")
    for model in SRAM_MODELS:
        if not model.is_file():
            fail(f"missing SRAM model {model}")

    modules = netlist.read([str(path) for path in files])
    netlist.expand_buses(modules)
    if PARTITION not in modules or args.level not in modules:
        fail(f"the netlists hold {', '.join(modules)}, not {args.level}")

    # Chains, checked against the stitching report
    partition_lengths = expected_lengths(f"build/{PARTITION}/scan_chains.json")
    partition = modules[PARTITION]
    partition_chains = {bit: trace(partition, bit, {}) for bit in sorted(partition_lengths)}
    if args.level == PARTITION:
        chains = partition_chains
        lengths = partition_lengths
    else:
        top_lengths = expected_lengths("build/demapper/scan_chains.json")
        lengths = dict(top_lengths)
        for index in range(4):
            for bit, length in partition_lengths.items():
                lengths[4 * index + bit] = length
        chains = {bit: trace(modules["demapper"], bit, partition_chains) for bit in sorted(lengths)}
    width = len(modules[args.level].port_bits("scan_in"))
    if sorted(chains) != list(range(width)):
        fail(f"chains {sorted(chains)} do not cover scan_in[{width - 1}:0]")
    for bit, chain in chains.items():
        if len(chain) != lengths[bit]:
            fail(f"chain {bit} has {len(chain)} flops in the netlist and {lengths[bit]} in the stitching report")

    synchronizers = {}
    for bit, chain in chains.items():
        for position, flop in enumerate(chain):
            match = SYNCHRONIZER.search(flop)
            if match:
                synchronizers.setdefault(bit, []).append(position)
    if not synchronizers:
        fail("no reset synchronizer flop is on a chain")

    # Pattern: each chain gets frames of its own length, random but with a
    # zero at every synchronizer position once a frame is fully shifted in.
    generator = random.Random(args.seed)
    longest = max(len(chain) for chain in chains.values())
    cycles = 3 * longest
    streams = {}
    for bit, chain in chains.items():
        length = len(chain)
        stream = []
        while len(stream) < cycles:
            frame = [generator.randint(0, 1) for _ in range(length)]
            for position in synchronizers.get(bit, []):
                frame[length - 1 - position] = 0
            stream.extend(frame)
        streams[bit] = stream[:cycles]
    with open(out / "pattern.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Simulation
    (out / "scan_shift_tb.sv").write_text(testbench(modules[args.level], width, cycles))
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "--Mdir", str(out / "obj"), "-o", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               str(out / "scan_shift_tb.sv"), str(out / "cells.v")] + [str(model) for model in SRAM_MODELS] \
              + [str(path) for path in files]
    run(command, str(out / "verilator.log"))
    result = out / "scan_out.txt"
    result.unlink(missing_ok=True)
    run([str((out / "obj" / "scan_shift_tb").resolve())], str(out / "simulation.log"), cwd=out)
    if not result.is_file():
        fail("the simulation wrote no output")
    lines = result.read_text().split()
    if len(lines) != cycles + 1 or any(len(line) != width for line in lines):
        fail(f"the simulation wrote {len(lines)} lines, {cycles + 1} expected")

    # Line n holds scan_out after n rising edges, so a chain of length L must
    # show the bit that went in L edges earlier.
    rows = []
    failures = 0
    for bit in range(width):
        length = len(chains[bit])
        compared = 0
        wrong = []
        for line in range(length, cycles + 1):
            observed = lines[line][width - 1 - bit]
            compared += 1
            if observed != str(streams[bit][line - length]):
                wrong.append(line)
        good = compared > 0 and not wrong
        failures += not good
        first = str(wrong[0]) if wrong else "-"
        rows.append(f"{bit:>5}  {length:>6}  {len(synchronizers.get(bit, [])):>6}  {compared:>8}  {len(wrong):>6}  {first:>7}  "
                    f"{'pass' if good else 'FAIL'}")

    report = [f"level {args.level}, netlists {', '.join(str(path) for path in files)}",
              f"{cycles} shift cycles of {2 * HALF_PERIOD_NS} ns, scan_mode 1, scan_en 1, resets 1",
              "",
              f"{'chain':>5}  {'flops':>6}  {'syncs':>6}  {'compared':>8}  {'wrong':>6}  {'first':>7}  result"]
    report += rows
    report.append(f"SCAN SHIFT {'PASS' if failures == 0 else 'FAIL'} ({failures} of {width} chains failed)")
    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
