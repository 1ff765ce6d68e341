# ============================================================================
# antennas_top.py
# Antenna diodes at the partition pins and their loads
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

DIODE = "sg13g2_antennanp"


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    master = db.findMaster(DIODE)

    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def nearest_row(x, y):
        best = None
        for left, bottom, right, top in rows:
            point = (min(max(x, left), right - master.getWidth()), min(max(y, bottom), top - master.getHeight()))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, point)
        return best[1]

    # ------------------------------------------------------------------------
    # Diodes
    # ------------------------------------------------------------------------

    # The partition's abstract carries no antenna values, so the router cannot
    # see the gate area behind an input pin. A diode goes into the row next
    # to each input pin, and beside each top-level gate that a partition
    # output drives, because those wires reach the gate before they reach
    # any diffusion of the partition.
    count = 0

    def add_diode(net, x, y):
        nonlocal count
        inst = odb.dbInst_create(block, master, f"antenna_partition_{count}")
        inst.findITerm("A").connect(net)
        x, y = nearest_row(x, y)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        count += 1

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "client_partition"),
                        key=lambda inst: inst.getName())
    if len(partitions) != 4:
        sys.exit(f"antennas_top: found {len(partitions)} partitions")
    inputs = 0
    gates = 0
    for partition in partitions:
        for iterm in partition.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            # The clock pin's driver stands right under it, so its diffusion
            # joins the Metal4 drop as soon as that is made. A diode there
            # would also pull the trunk net down to Metal1.
            if iterm.getMTerm().getName() == "clk_core":
                continue
            if iterm.isInputSignal():
                box = iterm.getBBox()
                add_diode(net, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                inputs += 1
            elif iterm.isOutputSignal():
                for load in net.getITerms():
                    if not load.isInputSignal() or load.getInst().getMaster().isBlock():
                        continue
                    box = load.getBBox()
                    add_diode(net, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                    gates += 1

    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement")
    design.evalTclString("global_connect")
    print(f"antennas_top: {count} diodes, {inputs} at partition inputs and {gates} at gates that partition outputs drive")
    design.writeDb(os.environ["OUT"])


main()
