# ============================================================================
# scan_stitch.py
# Stitches the scan chains by placed location
# ============================================================================

import json
import os
import sys

import odb
from openroad import Design, Tech

BAND = 20.0


def clock_root(net, depth=0):
    """The port that a clock net comes from, through buffers and gates."""
    for term in net.getBTerms():
        return term.getName()
    if depth > 64:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            source = iterm.getInst()
            for pin in source.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None and pin.getMTerm().getName() in ("A", "CLK", "GATE"):
                    return clock_root(pin.getNet(), depth + 1)
    return None


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # CHAINS is "clock:port,port ..." with the scan port bits of each clock.
    chains = {}
    for entry in os.environ["CHAINS"].split():
        clock, ports = entry.split(":")
        chains[clock] = [int(bit) for bit in ports.split(",")]

    # ------------------------------------------------------------------------
    # Flops by clock
    # ------------------------------------------------------------------------

    flops = {clock: [] for clock in chains}
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        clock_net = inst.findITerm("CLK").getNet()
        root = clock_root(clock_net) if clock_net is not None else None
        if root not in flops:
            sys.exit(f"scan_stitch: {inst.getName()} is clocked from {root}, which has no chain")
        flops[root].append(inst)

    # ------------------------------------------------------------------------
    # Order
    # ------------------------------------------------------------------------

    # A serpentine through bands of 20 um from south to north, cut into
    # chains of equal length, keeps each chain's wires short.
    def serpentine(inst):
        x, y = inst.getLocation()
        band = int(y / dbu // BAND)
        return (band, x if band % 2 == 0 else -x)

    def first_stage(inst):
        return "stage1" in inst.getName()

    report = {}
    for clock, ports in chains.items():
        ordered = sorted(flops[clock], key=serpentine)
        if len(ordered) < len(ports):
            sys.exit(f"scan_stitch: {len(ordered)} flops on {clock} for {len(ports)} chains")
        size = -(-len(ordered) // len(ports))
        for index, bit in enumerate(ports):
            chain = ordered[index * size:(index + 1) * size]

            # A chain never ends on a synchronizer's first stage, whose output
            # must reach only the second stage.
            position = len(chain) - 1
            while position > 0 and first_stage(chain[position]):
                position -= 1
            chain.append(chain.pop(position))

            scan_in = block.findBTerm(f"scan_in[{bit}]")
            scan_out = block.findBTerm(f"scan_out[{bit}]")
            if scan_in is None or scan_out is None:
                sys.exit(f"scan_stitch: no scan port of bit {bit}")
            previous = scan_in.getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_in[{bit}]")
                scan_in.connect(previous)

            for inst in chain:
                data = inst.findITerm("SCD")
                data.disconnect()
                data.connect(previous)
                output = inst.findITerm("Q")
                if output.getNet() is None:
                    net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
                    output.connect(net)
                previous = output.getNet()

            # The RTL ties the scan output low. The tie is removed and the port
            # joins the last flop's output, which the port buffer then drives.
            old = scan_out.getNet()
            scan_out.disconnect()
            if old is not None:
                for iterm in list(old.getITerms()):
                    tie = iterm.getInst()
                    if tie.getMaster().getName().startswith("sg13g2_tie") and iterm.isOutputSignal():
                        odb.dbInst_destroy(tie)
                if not list(old.getITerms()) and not list(old.getBTerms()):
                    odb.dbNet_destroy(old)
            scan_out.connect(previous)

            report[f"scan_in[{bit}]"] = {"clock": clock, "flops": len(chain),
                                         "first": chain[0].getName(), "last": chain[-1].getName()}

    with open(os.environ["REPORT"], "w") as file:
        json.dump(report, file, indent=2)
    for port, chain in report.items():
        print(f"scan_stitch: {port} {chain['clock']} {chain['flops']} flops")
    design.writeDb(os.environ["OUT"])


main()
