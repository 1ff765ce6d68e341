# ============================================================================
# clock_tree_top.py
# Top clock trunk, H-tree, branches and taps
# ============================================================================

import json
import math
import os
import sys

import odb
from openroad import Design, Tech

FANOUT = 8

# Stock CTS builds the tree under each tap, as in the partition.
TAP_SINKS = 48
TAP_SPAN = 150.0

TRUNK_CELL = "sg13g2_buf_16"
TAP_CELL = "sg13g2_buf_8"

# A repeater every 650 um or less. Metal5 at the trunk width has about
# 0.34 ohm and 0.09 fF a micron, so a segment adds far less delay than the
# buffer that drives it.
REPEATER_SPAN = 650.0

PARTITIONS = ["u_client0", "u_client1", "u_client2", "u_client3"]


class Node:
    def __init__(self, name, x, y, pin):
        self.name = name
        self.x = x
        self.y = y
        self.pin = pin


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
    # Rows and strip
    # ------------------------------------------------------------------------

    partitions = [block.findInst(name) for name in PARTITIONS]
    if any(inst is None for inst in partitions):
        sys.exit("clock_tree_top: the top has not all of u_client0 to u_client3")
    row_bottom = min(micron(inst.getBBox().yMin()) for inst in partitions)

    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((micron(box.xMin()), micron(box.yMin()), micron(box.xMax()), micron(box.yMax())))
    strip_rows = [row for row in rows if row[3] <= row_bottom]
    strip_bottom = min(row[1] for row in strip_rows)
    strip_top = max(row[3] for row in strip_rows)
    row_height = strip_rows[0][3] - strip_rows[0][1]

    # The trunk runs east along the lower half of the strip and the H-tree
    # along the upper half, so their buffers do not pile up at one place.
    trunk_y = strip_bottom + (strip_top - strip_bottom) * 0.35
    tree_y = strip_bottom + (strip_top - strip_bottom) * 0.65

    def on_row(x, y):
        best = None
        for left, bottom, right, top in rows:
            point = (min(max(x, left + 2.0), right - 2.0), min(max(y, bottom), top))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                best = (distance, point)
        return best[1]

    # ------------------------------------------------------------------------
    # Buffers
    # ------------------------------------------------------------------------

    record = []

    # A net never shares a name with an instance, because a SPEF reader then
    # takes the net's nodes for the instance's pins and drops its parasitics.
    def place_buffer(name, cell, x, y, loads):
        master = db.findMaster(cell)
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
        record.append({"buffer": name, "cell": cell, "loads": len(loads), "x_um": round(x, 2), "y_um": round(y, 2)})
        return Node(name, x, y, inst.findITerm("A"))

    def repeat(name, start, end, loads):
        """Repeaters evenly spaced between two nodes; returns what the start node drives."""
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        segments = max(1, math.ceil(length / REPEATER_SPAN - 1e-6))
        for step in range(segments - 1, 0, -1):
            x = start[0] + (end[0] - start[0]) * step / segments
            y = start[1] + (end[1] - start[1]) * step / segments
            loads = [place_buffer(f"{name}_{segments - 1 - step}", TRUNK_CELL, x, y, loads).pin]
        return loads

    def taps_for(prefix, sinks, first):
        """Tap buffers over groups of sinks, then buffers of at most eight loads up to one node."""
        groups = []
        span = max(max(sink.x for sink in sinks) - min(sink.x for sink in sinks),
                   max(sink.y for sink in sinks) - min(sink.y for sink in sinks))
        count = max(math.ceil(len(sinks) / TAP_SINKS), math.ceil(span / TAP_SPAN))
        for group in split(sinks, count):
            x, y = center(group)
            groups.append(place_buffer(f"clock_tap_{first + len(groups)}", TAP_CELL, x, y, [sink.pin for sink in group]))
        nodes = groups
        depth = 0
        while len(nodes) > FANOUT:
            upper = []
            for group in split(nodes, math.ceil(len(nodes) / FANOUT)):
                x, y = center(group)
                upper.append(place_buffer(f"{prefix}_{depth}_{len(upper)}", TRUNK_CELL, x, y,
                                          [node.pin for node in group]))
            nodes = upper
            depth += 1
        return groups, nodes

    # ------------------------------------------------------------------------
    # Core clock sinks
    # ------------------------------------------------------------------------

    def sinks_of(clock_name):
        net = block.findNet(clock_name)
        port = block.findBTerm(clock_name)
        if net is None or port is None:
            sys.exit(f"clock_tree_top: no port net {clock_name}")
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                sys.exit(f"clock_tree_top: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} drives {clock_name}")
            box = iterm.getBBox()
            found.append(Node(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                              micron(box.xMin() + box.xMax()) / 2, micron(box.yMin() + box.yMax()) / 2, iterm))
        return net, port, found

    core_net, core_port, core_sinks = sinks_of("clk_core")
    partition_pins = {}
    registers = []
    for sink in core_sinks:
        inst = sink.pin.getInst()
        if inst.getMaster().isBlock():
            partition_pins[inst.getName()] = sink
        else:
            registers.append(sink)
    if sorted(partition_pins) != PARTITIONS:
        sys.exit(f"clock_tree_top: clk_core reaches the partitions {sorted(partition_pins)}")

    # Each register belongs to the partition column above it, the gaps split
    # halfway, and is fed from that partition's branch.
    columns = []
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        left = micron(core.xMin()) if index == 0 else (micron(box.xMin()) + micron(partitions[index - 1].getBBox().xMax())) / 2
        right = micron(core.xMax()) if index == 3 else (micron(box.xMax()) + micron(partitions[index + 1].getBBox().xMin())) / 2
        columns.append((left, right))
    regions = {name: [] for name in PARTITIONS}
    for sink in registers:
        index = next(number for number, (left, right) in enumerate(columns) if sink.x <= right or number == 3)
        regions[PARTITIONS[index]].append(sink)

    # ------------------------------------------------------------------------
    # Partition drivers and top branches
    # ------------------------------------------------------------------------

    # Each partition pin has a driver of its own in the strip's top row,
    # straight below the pin, so the last net is a short Metal4 drop. The
    # top's registers under the partition hang from a branch that starts at
    # the same H-tree node, and their delay is matched in the tree stage.
    #
    # The trunk rule keeps that drop at twice the minimum width, apart from
    # 1.5 um at each pin. Centred below the pin, the driver's output was
    # reached 1.92 um west of the pin's centre, and in run R9 the router
    # joined the two with a jog at the minimum width beside the pin. The
    # driver therefore stands shifted by whole sites, so that an upright
    # Metal1 finger of its output lies under the pin's centre, with the
    # most room on both sides of it.
    def aligned_x(cell, pin_x):
        """The centre of a driver whose west edge lies on a site of the strip's rows."""
        master = db.findMaster(cell)
        site = master.getSite().getWidth() / dbu
        width = master.getWidth() / dbu
        fingers = []
        for mpin in master.findMTerm("X").getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "Metal1" and box.getDY() > box.getDX():
                    fingers.append((box.xMin() / dbu, box.xMax() / dbu))
        origin = strip_rows[0][0]
        base = origin + math.floor((pin_x - width / 2 - origin) / site + 1e-6) * site
        best = None
        for step in range(-12, 13):
            west = base + step * site
            local = pin_x - west
            for left, right in fingers:
                if left < local < right:
                    key = (-min(local - left, right - local), abs(step))
                    if best is None or key < best[0]:
                        best = (key, west + width / 2)
        if best is None:
            sys.exit(f"clock_tree_top: no Metal1 finger of {cell}/X can stand under a partition pin")
        return best[1]

    taps = []
    leaves = {}
    branches = []
    for index, name in enumerate(PARTITIONS):
        pin = partition_pins[name]
        driver = place_buffer(f"clock_partition_{index}", TRUNK_CELL, aligned_x(TRUNK_CELL, pin.x),
                              strip_top - row_height / 2, [pin.pin])
        loads = [driver.pin]
        if regions[name]:
            groups, nodes = taps_for(f"clock_region_{index}", regions[name], len(taps))
            taps.extend(groups)
            head = place_buffer(f"clock_region_{index}", TRUNK_CELL, pin.x, tree_y, [node.pin for node in nodes])
            branches.append({"head": head.name, "clock": "clk_core", "taps": [tap.name for tap in groups]})
            loads.append(head.pin)
        leaves[name] = (pin.x, loads)

    # ------------------------------------------------------------------------
    # H-tree
    # ------------------------------------------------------------------------

    # Level two sits at each partition pin's x, level one halfway between two
    # partition pins and the center halfway between level one. Every path
    # from the center to a partition pin has the same length and the same
    # buffers.
    level_two = []
    for name in PARTITIONS:
        x, loads = leaves[name]
        level_two.append(place_buffer(f"clock_h2_{PARTITIONS.index(name)}", TRUNK_CELL, x, tree_y, loads))
    level_one = []
    for side in range(2):
        pair = level_two[2 * side:2 * side + 2]
        x = (pair[0].x + pair[1].x) / 2
        loads = []
        for number, node in enumerate(pair):
            loads += repeat(f"clock_h1_{side}_arm_{number}", (x, tree_y), (node.x, tree_y), [node.pin])
        level_one.append(place_buffer(f"clock_h1_{side}", TRUNK_CELL, x, tree_y, loads))
    middle = (level_one[0].x + level_one[1].x) / 2
    loads = []
    for side, node in enumerate(level_one):
        loads += repeat(f"clock_h1_feed_{side}", (middle, tree_y), (node.x, tree_y), [node.pin])
    hub = place_buffer("clock_center", TRUNK_CELL, middle, tree_y, loads)

    # ------------------------------------------------------------------------
    # Trunk from the southwest corner
    # ------------------------------------------------------------------------

    pin_box = core_port.getBBox()
    port_x = micron(core.xMin()) + 2.0
    port_y = micron(pin_box.yMin() + pin_box.yMax()) / 2
    loads = repeat("clock_trunk", (port_x, trunk_y), (middle, trunk_y), [hub.pin])
    root = place_buffer("clock_root", TRUNK_CELL, port_x, port_y, loads)
    root.pin.connect(core_net)
    if len(core_net.getITerms()) != 1:
        sys.exit(f"clock_tree_top: clk_core still drives {len(core_net.getITerms())} pins")

    # ------------------------------------------------------------------------
    # AXI and time reference clocks
    # ------------------------------------------------------------------------

    # Each starts at a root beside its south-edge pin. The tree stage puts a
    # delay chain behind the root until the registers line up with the core
    # clock's.
    for clock_name, short in (("clk_axi", "axi"), ("clk_tref", "tref")):
        net, port, sinks = sinks_of(clock_name)
        groups, nodes = taps_for(f"clock_{short}", sinks, len(taps))
        taps.extend(groups)
        box = port.getBBox()
        x = micron(box.xMin() + box.xMax()) / 2
        head = place_buffer(f"clock_{short}_root", TRUNK_CELL, x, micron(core.yMin()), [node.pin for node in nodes])
        head.pin.connect(net)
        branches.append({"head": head.name, "clock": clock_name, "taps": [tap.name for tap in groups]})

    with open(os.environ["REPORT"], "w") as file:
        json.dump({"branches": branches, "buffers": record}, file, indent=1)
    print(f"clock_tree_top: {len(registers)} clk_core registers and 4 partition pins, "
          f"{len(taps)} taps, {len(record)} buffers, trunk at y {trunk_y:.1f} um, H-tree at y {tree_y:.1f} um")
    design.writeDb(os.environ["OUT"])


main()
