# ============================================================================
# clock_trunk.py
# Partition clock trunk buffers and their taps
# ============================================================================

import json
import math
import os
import sys

import odb
from openroad import Design, Tech

CLOCK = "clk_core"
FANOUT = 8

# Stock CTS builds the leaf buffers under each tap, and the tree stage
# takes out the root buffer that it puts beside the tap. With at most 48
# sinks in at most 150 um, the tap drives the leaf buffers directly, so
# every sink sits the same number of buffers below the pin.
TAP_SINKS = 48
TAP_SPAN = 150.0

TRUNK_CELL = "sg13g2_buf_16"
TAP_CELL = "sg13g2_buf_8"
LEAF_CELL = "sg13g2_buf_8"
HALO_X = 4.80
HALO_Y = 3.78
COLUMN_OFFSET = 10.0


class Node:
    def __init__(self, name, x, y, members):
        self.name = name
        self.x = x
        self.y = y
        self.members = members


def center(points):
    return (sum(point.x for point in points) / len(points), sum(point.y for point in points) / len(points))


def split(items, count):
    """Cuts items into count groups of nearly equal size, each cut across the longer side."""
    if count == 1:
        return [items]
    width = max(item.x for item in items) - min(item.x for item in items)
    height = max(item.y for item in items) - min(item.y for item in items)
    if width >= height:
        items = sorted(items, key=lambda item: (item.x, item.y, item.name))
    else:
        items = sorted(items, key=lambda item: (item.y, item.x, item.name))
    left = count // 2
    cut = round(len(items) * left / count)
    return split(items[:cut], left) + split(items[cut:], count - left)


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    def micron(value):
        return value / dbu

    # ------------------------------------------------------------------------
    # Sinks
    # ------------------------------------------------------------------------

    clock = block.findNet(CLOCK)
    port = block.findBTerm(CLOCK)
    if clock is None or port is None:
        sys.exit(f"clock_trunk: no port net {CLOCK}")
    pin_box = port.getBBox()

    sinks = []
    for iterm in clock.getITerms():
        if not iterm.isInputSignal():
            sys.exit(f"clock_trunk: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} drives {CLOCK}")
        box = iterm.getBBox()
        sinks.append(Node(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                          micron(box.xMin() + box.xMax()) / 2, micron(box.yMin() + box.yMax()) / 2, iterm))

    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    keepouts = []
    for sram in srams:
        box = sram.getBBox()
        keepouts.append((micron(box.xMin()) - HALO_X, micron(box.yMin()) - HALO_Y,
                         micron(box.xMax()) + HALO_X, micron(box.yMax()) + HALO_Y))

    # ------------------------------------------------------------------------
    # Tap groups
    # ------------------------------------------------------------------------

    # The SRAM taps are built here down to the leaves. Both clock pins of an
    # SRAM share a leaf buffer with the six B_DOUT registers nearest B_CLK,
    # and its other B_DOUT registers sit on leaf buffers of the same parent.
    by_name = {sink.name: sink for sink in sinks}
    sram_groups = []
    for sram in srams:
        clock_pins = []
        registers = []
        for iterm in sram.getITerms():
            name = iterm.getMTerm().getName()
            if name in ("A_CLK", "B_CLK") and iterm.getNet() == clock:
                clock_pins.append(by_name.pop(f"{sram.getName()}/{name}"))
            elif name.startswith("B_DOUT") and iterm.getNet() is not None:
                for load in iterm.getNet().getITerms():
                    if load.getInst() != sram and load.getMTerm().getName() == "D":
                        key = f"{load.getInst().getName()}/CLK"
                        if key in by_name:
                            registers.append(by_name.pop(key))
        if len(clock_pins) != 2:
            sys.exit(f"clock_trunk: {sram.getName()} has {len(clock_pins)} clock pins on {CLOCK}")
        read_x = next(pin.x for pin in clock_pins if pin.name.endswith("B_CLK"))
        registers.sort(key=lambda sink: (abs(sink.x - read_x), sink.name))
        shared = FANOUT - len(clock_pins)
        leaves = [clock_pins + registers[:shared]]
        rest = sorted(registers[shared:], key=lambda sink: (sink.x, sink.name))
        if rest:
            leaves.extend(split(rest, math.ceil(len(rest) / FANOUT)))
        sram_groups.append((sram.getName(), leaves))

    # The other sinks are split by the band or channel they sit in, so that
    # no tap reaches across an SRAM.
    column_right = max(box[2] for box in keepouts)
    column_bottom = min(box[1] for box in keepouts)
    column_top = max(box[3] for box in keepouts)

    def region(sink):
        if sink.y < column_bottom:
            return "south"
        if sink.y > column_top:
            return "north"
        if sink.x >= column_right:
            return "east"
        for index, (lower, upper) in enumerate(zip(keepouts, keepouts[1:])):
            if lower[3] <= sink.y <= upper[1]:
                return f"channel{index}"
        sys.exit(f"clock_trunk: sink {sink.name} lies inside the SRAM column")

    regions = {}
    for sink in by_name.values():
        regions.setdefault(region(sink), []).append(sink)
    groups = []
    for name in sorted(regions):
        members = regions[name]
        span = max(max(sink.x for sink in members) - min(sink.x for sink in members),
                   max(sink.y for sink in members) - min(sink.y for sink in members))
        count = max(math.ceil(len(members) / TAP_SINKS), math.ceil(span / TAP_SPAN))
        for index, group in enumerate(split(members, count)):
            groups.append((f"{name}{index}", group))

    # ------------------------------------------------------------------------
    # Buffers
    # ------------------------------------------------------------------------

    # A buffer goes to the nearest point of a row, so that it never lands
    # over an SRAM or in the gap between two.
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((micron(box.xMin()), micron(box.yMin()), micron(box.xMax()), micron(box.yMax())))

    def on_row(x, y):
        best = None
        for left, bottom, right, top in rows:
            point = (min(max(x, left + 2.0), right - 2.0), min(max(y, bottom), top))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, point)
        return best[1]

    def place_buffer(name, cell, x, y, loads):
        master = db.findMaster(cell)
        # The net needs a name of its own, because sign-off's readers take an
        # instance and a net of one name for each other.
        inst = odb.dbInst_create(block, master, name)
        net = odb.dbNet_create(block, f"{name}_net")
        net.setSigType("CLOCK")
        inst.findITerm("X").connect(net)
        for load in loads:
            load.disconnect()
            load.connect(net)
        x, y = on_row(x, y)
        inst.setLocation(int(round(x * dbu)) - master.getWidth() // 2, int(round(y * dbu)) - master.getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        return Node(name, x, y, inst.findITerm("A"))

    levels = []
    taps = []
    for index, (name, group) in enumerate(groups):
        x, y = center(group)
        taps.append(place_buffer(f"clock_tap_{index}", TAP_CELL, x, y, [sink.members for sink in group]))
        levels.append({"buffer": taps[-1].name, "group": name, "sinks": len(group),
                       "x_um": round(taps[-1].x, 2), "y_um": round(taps[-1].y, 2)})

    # The SRAM taps repeat the tree that the tree stage leaves under the
    # others: the tap drives its leaf buffers directly.
    for index, (name, leaves) in enumerate(sram_groups):
        buffers = []
        for number, group in enumerate(leaves):
            x, y = center(group)
            buffers.append(place_buffer(f"clock_sram_{index}_leaf_{number}", LEAF_CELL, x, y,
                                        [sink.members for sink in group]))
        x, y = center(buffers)
        taps.append(place_buffer(f"clock_sram_{index}_tap", TAP_CELL, x, y, [node.members for node in buffers]))
        levels.append({"buffer": taps[-1].name, "group": name, "sinks": sum(len(group) for group in leaves),
                       "leaves": [len(group) for group in leaves],
                       "x_um": round(taps[-1].x, 2), "y_um": round(taps[-1].y, 2)})

    # Trunk levels above the taps, each with at most eight loads a buffer.
    # Metal4 cannot cross an SRAM, so a trunk net may reach west of the
    # column's edge into one band or channel only. The buffers of a level are
    # grouped by band or channel, and a group in a channel or the north band
    # is driven from the east band at its mouth. The root stands in the south
    # band, so groups there keep their place.
    centers = sorted((box[1] + box[3]) / 2 for box in keepouts)

    def slot(node):
        return None if node.x >= column_right else sum(1 for middle in centers if middle < node.y)

    nodes = taps
    depth = 0
    trunk = []
    while len(nodes) > FANOUT:
        upper = []
        slots = {}
        for node in nodes:
            slots.setdefault(slot(node), []).append(node)
        for key in sorted(slots, key=lambda key: -1 if key is None else key):
            for group in split(slots[key], math.ceil(len(slots[key]) / FANOUT)):
                x, y = center(group)
                if key not in (None, 0):
                    x = column_right + COLUMN_OFFSET
                name = f"clock_trunk_{depth}_{len(upper)}"
                upper.append(place_buffer(name, TRUNK_CELL, x, y, [node.members for node in group]))
                trunk.append({"buffer": name, "loads": [node.name for node in group],
                              "x_um": round(upper[-1].x, 2), "y_um": round(upper[-1].y, 2)})
        nodes = upper
        depth += 1

    # The root stands just inside the edge at the clock pin.
    root_x = micron(pin_box.xMin() + pin_box.xMax()) / 2
    root_y = micron(core.yMin()) + 2.0
    root = place_buffer("clock_root", TRUNK_CELL, root_x, root_y, [node.members for node in nodes])
    trunk.append({"buffer": root.name, "loads": [node.name for node in nodes], "x_um": round(root.x, 2), "y_um": round(root.y, 2)})
    root_input = block.findInst("clock_root").findITerm("A")
    root_input.connect(clock)

    if len(clock.getITerms()) != 1:
        sys.exit(f"clock_trunk: {CLOCK} still drives {len(clock.getITerms())} pins")

    with open(os.environ["REPORT"], "w") as file:
        json.dump({"taps": levels, "trunk": trunk}, file, indent=1)
    sizes = [entry["sinks"] for entry in levels]
    print(f"clock_trunk: {len(sinks)} sinks on {len(taps)} taps ({min(sizes)} to {max(sizes)} sinks), "
          f"{len(trunk) - 1} trunk buffers in {depth} levels under the root")
    design.writeDb(os.environ["OUT"])


main()
