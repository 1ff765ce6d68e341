# ============================================================================
# trunk_report.py
# Clock trunk layers and widths, leaf fanout and depth
# ============================================================================

# Run as: openroad -python -exit scripts/trunk_report.py --db DATABASE ...

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|lgcp|slgcp|mux2)")
ANTENNA = re.compile(r"^sg13g2_antenna")
DECODER = odb.dbWireDecoder
RECT_OPCODE = 14
LEAF_FANOUT = 8

# A pin's via stack may need a short jog off the trunk's layers, or a
# narrow run onto a pin shape of minimum width. Such wire is excepted where
# it forms one connected run from a pin's box to the rule-conforming wire,
# shorter than this in total. Longer runs are trunk wire and fail.
LANDING_UM = 1.5


def fail(message):
    print(f"FAIL  {message}")
    print("TRUNK FAIL")
    sys.exit(1)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

def trace_trunk(block, ports, trunk_buffers, taps, ends):
    """Trunk nets by port, the taps and block pins at their ends, and stray loads."""
    trunk = {}
    reached_taps = []
    reached_ends = []
    antennas = 0
    stray = []
    for port in ports:
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            fail(f"no clock port {port}")
        queue = [term.getNet()]
        while queue:
            net = queue.pop()
            if net.getName() in trunk:
                continue
            trunk[net.getName()] = (port, net)
            for iterm in loads(net):
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if matches(inst.getName(), taps):
                    reached_taps.append(inst)
                elif matches(inst.getName(), trunk_buffers):
                    following = output_net(inst)
                    if following is None:
                        stray.append(f"{inst.getName()} drives no net")
                    else:
                        queue.append(following)
                elif master in ends:
                    reached_ends.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                elif ANTENNA.match(master):
                    antennas += 1
                else:
                    stray.append(f"{net.getName()} reaches {inst.getName()}/{iterm.getMTerm().getName()} ({master})")
    return trunk, reached_taps, reached_ends, antennas, stray


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# The decoder gives a patch's layer but not its offsets, so they are read
# from the wire's own codes: the patch code carries the first offset and the
# three codes after it the rest.
def raw_rectangles(wire):
    """Patch rectangles in wire order, as offsets from the point before them."""
    found = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            found.append(tuple(wire.getData(index + offset) for offset in range(4)))
            index += 4
        else:
            index += 1
    return found


def decode(net):
    """Wire segments as (layer, width, start, end) and patches as (layer, box)."""
    wire = net.getWire()
    if wire is None:
        return None
    rectangles = iter(raw_rectangles(wire))
    found = []
    patches = []
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    rule = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            # The router writes every branch as a path of its own, so a
            # branch from a junction would be read without its first point.
            fail(f"{net.getName()} holds a junction, short or virtual wire, which this report does not read")
        if opcode == DECODER.PATH:
            layer = decoder.getLayer()
            rule = None
            point = None
        elif opcode == DECODER.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            values = decoder.getPoint() if opcode == DECODER.POINT else decoder.getPoint_ext()
            here = (values[0], values[1])
            if point is not None and here != point:
                layer_rule = rule.getLayerRule(layer) if rule is not None else None
                width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
                found.append((layer, width, point, here))
            point = here
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if opcode == DECODER.VIA else decoder.getTechVia()
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
        elif opcode == DECODER.RECT:
            dx1, dy1, dx2, dy2 = next(rectangles)
            patches.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
    return found, patches


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in net.getBTerms():
        for pin in term.getBPins():
            box = pin.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def landing_runs(pieces, boxes, limit):
    """Indices of the off-rule pieces that form a short run from a pin."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    owner = {}
    for index, (start, end, _) in enumerate(pieces):
        for point in (start, end):
            if point in owner:
                parent[root(index)] = root(owner[point])
            else:
                owner[point] = index
    runs = {}
    for index in range(len(pieces)):
        runs.setdefault(root(index), []).append(index)

    excepted = set()
    for members in runs.values():
        total = sum(pieces[index][2] for index in members)
        at_pin = any(inside(point, box) for index in members for point in pieces[index][:2] for box in boxes)
        if at_pin and total < limit:
            excepted.update(members)
    return excepted


# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

def clock_sinks(net, tree_cells):
    """Load pins of a clock net that are no tree cell: flops, latches, SRAMs and blocks."""
    return [iterm for iterm in loads(net) if iterm.getInst().getName() not in tree_cells]


def local_trees(block, ports, trunk, taps):
    """Every clock net with its driver, and each tap's sink depths."""
    tree_cells = set()
    nets = {}
    queue = [block.findBTerm(port).getNet() for port in ports]
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in loads(net):
            inst = iterm.getInst()
            if TREE_CELL.match(inst.getMaster().getName()):
                tree_cells.add(inst.getName())
                following = output_net(inst)
                if following is not None:
                    queue.append(following)

    leaves = []
    for net in nets.values():
        if net.getName() in trunk:
            continue
        sinks = [iterm for iterm in clock_sinks(net, tree_cells) if not ANTENNA.match(iterm.getInst().getMaster().getName())]
        if sinks:
            dummies = sum(1 for iterm in loads(net) if iterm.getInst().getName() in tree_cells
                          and output_net(iterm.getInst()) is None)
            leaves.append((net.getName(), len(loads(net)), len(sinks), dummies))

    depths = {}
    for tap in taps:
        found = set()
        level = [(output_net(tap), 0)]
        while level:
            net, depth = level.pop()
            if net is None:
                continue
            for iterm in loads(net):
                inst = iterm.getInst()
                if inst.getName() in tree_cells:
                    level.append((output_net(inst), depth + 1))
                elif not ANTENNA.match(inst.getMaster().getName()):
                    found.add(depth)
        depths[tap.getName()] = found
    return leaves, depths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports of the level, as 'clk_core clk_axi'")
    parser.add_argument("--trunk-buffers", required=True, help="name patterns of the trunk's buffers")
    parser.add_argument("--taps", required=True, help="name patterns of the tap buffers that end the trunk")
    parser.add_argument("--ends", default="", help="masters whose clock pins end the trunk, as a hardened block")
    parser.add_argument("--grade", default="build/grade/grade.json")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.db, args.grade):
        if not Path(path).is_file():
            fail(f"missing {path}")
    with open(args.grade) as file:
        rules = json.load(file)["trunk"]

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        fail(f"{args.db} holds no block")
    dbu = block.getDbUnitsPerMicron()
    ports = args.clocks.split()
    landing = LANDING_UM * dbu

    # Trunk structure
    trunk, taps, ends, antennas, stray = trace_trunk(block, ports, args.trunk_buffers.split(),
                                                     args.taps.split(), args.ends.split())

    # Segments of every trunk net
    rows = []
    failures = 0
    failing_nets = set()
    landings = 0
    landing_length = 0.0
    unrouted = []
    without_rule = []
    patch_count = 0
    totals = {}
    for name in sorted(trunk):
        port, net = trunk[name]
        decoded = decode(net)
        if decoded is None:
            unrouted.append(name)
            continue
        found, patches = decoded
        rule = net.getNonDefaultRule()
        used = set()

        results = []
        for layer, width, start, end in found:
            target = rules.get(layer.getName())
            if target is None:
                results.append("FAIL not on Metal4, Metal5 or TopMetal1")
            elif width < round(target["width"] * dbu):
                results.append(f"FAIL under {target['width']:.2f} um")
            else:
                results.append("pass")
            if target is not None:
                used.add(layer.getName())
        off_rule = [index for index, result in enumerate(results) if result != "pass"]
        pieces = [(found[index][2], found[index][3],
                   abs(found[index][3][0] - found[index][2][0]) + abs(found[index][3][1] - found[index][2][1]))
                  for index in off_rule]
        for piece in landing_runs(pieces, pin_boxes(net), landing):
            results[off_rule[piece]] = "landing"
            landings += 1
            landing_length += pieces[piece][2] / dbu

        for (layer, width, start, end), result in zip(found, results):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            broken = result.startswith("FAIL")
            failures += broken
            if broken:
                failing_nets.add(name)
            count, total, narrowest, off_count, off_length = totals.get(layer.getName(), (0, 0.0, width, 0, 0.0))
            totals[layer.getName()] = (count + 1, total + length / dbu, min(narrowest, width),
                                       off_count + broken, off_length + broken * length / dbu)
            rows.append(f"{name:<32} {layer.getName():<10} {width / dbu:>6.2f} {length / dbu:>8.2f}  "
                        f"({start[0] / dbu:.2f}, {start[1] / dbu:.2f}) to ({end[0] / dbu:.2f}, {end[1] / dbu:.2f})  {result}")

        for layer, box in patches:
            patch_count += 1
            longest = max(box[2] - box[0], box[3] - box[1])
            if longest >= landing:
                failures += 1
                rows.append(f"{name:<32} {layer.getName():<10} patch {longest / dbu:.2f} um at "
                            f"({box[0] / dbu:.2f}, {box[1] / dbu:.2f})  FAIL patch of {LANDING_UM} um or more")

        # Spacing is held by the net's non-default rule on each trunk layer.
        for layer_name in sorted(used):
            layer_rule = rule.getLayerRule(block.getTech().findLayer(layer_name)) if rule is not None else None
            spacing = layer_rule.getSpacing() if layer_rule is not None else 0
            if spacing < round(rules[layer_name]["spacing"] * dbu):
                without_rule.append(f"{name} on {layer_name} ({spacing / dbu:.2f} um)")

    # Leaf fanout and local tree depth
    leaves, depths = local_trees(block, ports, trunk, taps)
    over = [leaf for leaf in leaves if leaf[1] > LEAF_FANOUT]
    fanouts = [leaf[1] for leaf in leaves]
    all_depths = set().union(*depths.values()) if depths else set()
    uneven = [tap for tap, found in depths.items() if len(found) > 1]
    dummies = sum(leaf[3] for leaf in leaves)

    # Report
    lines = [f"Clock trunk of {block.getName()} in {args.db}, clocks {args.clocks}",
             f"trunk buffers {args.trunk_buffers}, taps {args.taps}" + (f", ends {args.ends}" if args.ends else ""),
             "",
             f"{len(trunk)} trunk nets end on {len(taps)} taps and {len(ends)} block clock pins, "
             f"{antennas} antenna diodes on them, {len(stray)} other loads",
             f"{len(rows)} trunk segments, {landings} segments in landing runs under {LANDING_UM} um from a pin "
             f"({landing_length:.2f} um) and {patch_count} patches excepted, vias left out",
             "",
             f"{'layer':<10} {'segments':>9} {'length um':>10} {'narrowest um':>13} {'width rule':>11} "
             f"{'failed':>7} {'failed um':>10}"]
    for layer, (count, total, narrowest, off_count, off_length) in sorted(totals.items()):
        width_rule = f"{rules[layer]['width']:.2f}" if layer in rules else "none"
        lines.append(f"{layer:<10} {count:>9} {total:>10.1f} {narrowest / dbu:>13.2f} {width_rule:>11} "
                     f"{off_count:>7} {off_length:>10.1f}")
    lines.append("")
    for entry in stray:
        lines.append(f"FAIL  trunk load {entry}")
    for name in unrouted:
        lines.append(f"FAIL  trunk net {name} is not routed")
    for entry in without_rule:
        lines.append(f"FAIL  spacing rule under twice the minimum: {entry}")
    for name, count, sinks, dummy in sorted(over, key=lambda leaf: -leaf[1]):
        lines.append(f"FAIL  leaf net {name} has {count} loads ({sinks} sinks, {dummy} dummy loads)")

    depth_text = (f"{min(all_depths)} to {max(all_depths)} buffers" if all_depths else "no sink")
    leaf_good = bool(leaves) and not over
    lines.append(f"LEAF FANOUT {'PASS' if leaf_good else 'FAIL'}: {len(leaves)} leaf buffers drive "
                 f"{min(fanouts, default=0)} to {max(fanouts, default=0)} loads, limit {LEAF_FANOUT}, {len(over)} over, "
                 f"{dummies} dummy loads of the tree builder among them; local trees under {len(depths)} taps are "
                 f"{depth_text} deep below the tap, {len(uneven)} taps with uneven depth")
    lines.append("")
    lines.append(f"{'net':<32} {'layer':<10} {'width':>6} {'length':>8}  span  result")
    lines += rows

    trunk_good = bool(rows) and failures == 0 and not unrouted and not stray and not without_rule and bool(taps or ends)
    good = trunk_good and leaf_good
    lines.append(f"TRUNK {'PASS' if good else 'FAIL'} ({failures} segments on {len(failing_nets)} nets break the rule, "
                 f"{len(unrouted)} nets not routed, "
                 f"{len(without_rule)} spacing rules short, {len(stray)} other loads, {len(over)} leaf buffers over "
                 f"{LEAF_FANOUT} loads)")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    summary_end = lines.index(f"{'net':<32} {'layer':<10} {'width':>6} {'length':>8}  span  result")
    print("\n".join(lines[:summary_end - 1][:60]))
    print(lines[-1])
    sys.exit(0 if good else 1)


main()
