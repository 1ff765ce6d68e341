# ============================================================================
# trunk_report.py
# Clock trunk segments against the trunk rule
# ============================================================================

# Run as: openroad -python -exit scripts/trunk_report.py --db DATABASE ...

import argparse
import fnmatch
import json
import math
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

DECODER = odb.dbWireDecoder
RECT_OPCODE = 14
LEAF_FANOUT = 8
WORST_PLACES = 25

# A clock pin is a Metal1 shape of a cell or a narrow block pin, so the via
# stack and a short jog below the trunk layers are needed to reach it. A
# segment off the rule is taken as such a pin landing only when its whole
# box lies inside a pin shape of the same net grown by this distance.
LANDING_UM = 1.5

# Neighbour shapes are kept in square bins of this size for the spacing search.
BIN_UM = 10.0

failures = []


def fail(message):
    print(f"FAIL  {message}")
    print("TRUNK FAIL")
    sys.exit(1)


def um(value, dbu):
    return value / dbu


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class Network:
    """Every net that a clock reaches from its port through tree cells."""

    def __init__(self, block, ends):
        self.block = block
        self.ends = ends
        self.nets = {}
        self.gates = {}

    def passes_clock(self, inst):
        """A sequential cell whose output drives clock pins gates the clock on."""
        if inst.getName() not in self.gates:
            found = False
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isOutputSignal() or net is None:
                    continue
                found = found or any(load.isInputSignal() and load.getMTerm().getSigType() == "CLOCK"
                                     for load in net.getITerms())
            self.gates[inst.getName()] = found
        return self.gates[inst.getName()]

    def trace(self, port):
        term = self.block.findBTerm(port)
        if term is None or term.getNet() is None:
            fail(f"no clock port {port}")
        queue = [(term.getNet(), 0)]
        while queue:
            net, depth = queue.pop()
            if net.getName() in self.nets:
                continue
            entry = {"net": net, "clock": port, "depth": depth, "sinks": [], "ends": [],
                     "cells": [], "dummies": 0, "antennas": 0, "other": []}
            self.nets[net.getName()] = entry
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                clock_pin = iterm.getMTerm().getSigType() == "CLOCK"
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if master.getType() == "CORE_ANTENNACELL":
                    entry["antennas"] += 1
                elif master.isBlock() and master.getName() in self.ends:
                    entry["ends"].append(pin)
                elif master.isBlock() or (master.isSequential() and not self.passes_clock(inst)):
                    if clock_pin:
                        entry["sinks"].append((pin, master.isBlock()))
                    else:
                        entry["other"].append(f"{pin} ({master.getName()})")
                else:
                    entry["cells"].append(inst)
                    outputs = [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
                    if not outputs:
                        entry["dummies"] += 1
                    queue.extend((output, depth + 1) for output in outputs)

    def is_trunk(self, entry):
        return not entry["sinks"] or bool(entry["ends"])


def driver_name(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getName()
    return None


def net_class(entry, labels):
    """Report class of a trunk net. The labels follow the flow's names and only group the totals."""
    net = entry["net"]
    if entry["ends"]:
        return "partition pin"
    if net.getBTerms():
        return "block pin"
    driver = driver_name(net) or ""
    for label, patterns in labels:
        if any(fnmatch.fnmatchcase(driver, pattern) for pattern in patterns):
            return label
    return "under tap"


# ----------------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------------

# The decoder gives a patch's layer but not its offsets, so they are read
# from the wire's own codes: the patch code carries the first offset and the
# three codes after it the rest.
def raw_rectangles(wire):
    found = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            found.append(tuple(wire.getData(index + offset) for offset in range(4)))
            index += 4
        else:
            index += 1
    return found


def via_boxes(via, point):
    """Metal boxes of a via placed at a point, by layer."""
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            boxes.append((layer.getName(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                            point[0] + box.xMax(), point[1] + box.yMax())))
    return boxes


def segment_box(start, end, width, extension):
    half = width // 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half, max(start[0], end[0]) + extension, start[1] + half)
    return (start[0] - half, min(start[1], end[1]) - extension, start[0] + half, max(start[1], end[1]) + extension)


def decode(net):
    """Wires, vias and patches of a routed net, or None for a net without wire."""
    wire = net.getWire()
    if wire is None:
        return None
    rectangles = iter(raw_rectangles(wire))
    shapes = []
    points = {}
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    rule = None
    point = None
    extension = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            rule = None
            point = None
            if opcode != DECODER.PATH:
                point = points.get(decoder.getJunctionValue())
                if point is None:
                    fail(f"{net.getName()} branches from a point that this report did not read")
        elif opcode == DECODER.RULE:
            rule = decoder.getRule()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                values = decoder.getPoint()
                here_extension = None
            else:
                values = decoder.getPoint_ext()
                here_extension = values[2]
            here = (values[0], values[1])
            points[decoder.getJunctionId()] = here
            if point is not None and here != point:
                width = rule.getWidth() if rule is not None else layer.getWidth()
                ends = [value for value in (extension, here_extension) if value is not None]
                reach = max(ends) if ends else width // 2
                shapes.append({"kind": "wire", "layer": layer.getName(), "width": width,
                               "rule": rule.getNonDefaultRule() if rule is not None else None,
                               "start": point, "end": here,
                               "length": abs(here[0] - point[0]) + abs(here[1] - point[1]),
                               "boxes": [(layer.getName(), segment_box(point, here, width, reach))]})
            point = here
            extension = here_extension
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if opcode == DECODER.VIA else decoder.getTechVia()
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            if point is None:
                fail(f"{net.getName()} has a via without a point")
            points[decoder.getJunctionId()] = point
            shapes.append({"kind": "via", "layer": f"{bottom.getName()}-{top.getName()}", "width": None,
                           "rule": rule.getNonDefaultRule() if rule is not None else None,
                           "via": via.getName(), "start": point, "end": point, "length": 0,
                           "metals": (bottom.getName(), top.getName()), "boxes": via_boxes(via, point)})
            layer = bottom if layer is not None and layer.getName() == top.getName() else top
            rule = rule.getNonDefaultRule().getLayerRule(layer) if rule is not None else None
            extension = None
        elif opcode == DECODER.RECT:
            dx1, dy1, dx2, dy2 = next(rectangles)
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            shapes.append({"kind": "patch", "layer": layer.getName(), "width": min(dx2 - dx1, dy2 - dy1),
                           "rule": None, "start": (box[0], box[1]), "end": (box[2], box[3]),
                           "length": max(dx2 - dx1, dy2 - dy1), "boxes": [(layer.getName(), box)]})
    return shapes


# ----------------------------------------------------------------------------
# Pin landings
# ----------------------------------------------------------------------------

def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(),
                           f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), term.getName()))
    return shapes


def within(box, pins, reach):
    return any(pin[0] - reach <= box[0] and pin[1] - reach <= box[1]
               and box[2] <= pin[2] + reach and box[3] <= pin[3] + reach for pin in pins)


def outline(shape):
    boxes = [box for _, box in shape["boxes"]]
    if not boxes:
        return (shape["start"][0], shape["start"][1], shape["end"][0], shape["end"][1])
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def nearest_pin(point, pins):
    best = None
    for pin in pins:
        dx = max(pin[0] - point[0], 0, point[0] - pin[2])
        dy = max(pin[1] - point[1], 0, point[1] - pin[3])
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            best = (distance, pin[4])
    return best


# ----------------------------------------------------------------------------
# Neighbour shapes
# ----------------------------------------------------------------------------

class Neighbours:
    """Shapes of other nets on the trunk layers, for the spacing search."""

    def __init__(self, block, layers, dbu):
        self.size = int(BIN_UM * dbu)
        self.bins = {}
        self.count = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    for box in swire.getWires():
                        self.add_special(net, box, layers)
                continue
            shapes = decode(net)
            for shape in shapes or []:
                for layer, box in shape["boxes"]:
                    if layer in layers:
                        self.add(layer, box, net.getName())
            for term in net.getBTerms():
                for pin in term.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() in layers:
                            self.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                     net.getName())
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().isBlock():
                    for layer, rect in iterm.getGeometries():
                        if layer.getName() in layers:
                            self.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                     net.getName())

    def add_special(self, net, box, layers):
        if not box.isVia():
            if box.getTechLayer().getName() in layers:
                self.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName())
            return
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        for layer, shape in via_boxes(via, (x, y)):
            if layer in layers:
                self.add(layer, shape, net.getName())

    def add(self, layer, box, owner):
        self.count += 1
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.bins.setdefault((layer, column, row), []).append((box, owner))

    def nearest(self, layer, box, owner, reach):
        """Closest shape of another net within reach of a box, as (distance, owner)."""
        best = None
        for column in range((box[0] - reach) // self.size, (box[2] + reach) // self.size + 1):
            for row in range((box[1] - reach) // self.size, (box[3] + reach) // self.size + 1):
                for other, name in self.bins.get((layer, column, row), []):
                    if name == owner:
                        continue
                    dx = max(other[0] - box[2], 0, box[0] - other[2])
                    dy = max(other[1] - box[3], 0, box[1] - other[3])
                    distance = math.hypot(dx, dy)
                    if distance < reach and (best is None or distance < best[0]):
                        best = (distance, name)
        return best


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(shape, rules, dbu):
    """The rule that a shape breaks, or None."""
    if shape["kind"] == "via":
        return None if all(metal in rules for metal in shape["metals"]) else "layer"
    if shape["layer"] not in rules:
        return "layer"
    if shape["kind"] == "wire" and shape["width"] < round(rules[shape["layer"]]["width"] * dbu):
        return "width"
    return None


def rule_spacing(shape, tech, dbu):
    """Spacing that the shape's own rule gives on its layer, in um."""
    if shape["kind"] != "wire":
        return None
    layer = tech.findLayer(shape["layer"])
    layer_rule = shape["rule"].getLayerRule(layer) if shape["rule"] is not None else None
    if layer_rule is not None and layer_rule.getSpacing() > 0:
        return layer_rule.getSpacing() / dbu
    return layer.getSpacing() / dbu


def parse_labels(text):
    labels = []
    for group in text.split(";"):
        if group.strip():
            label, patterns = group.split("=", 1)
            labels.append((label.strip(), [pattern.strip() for pattern in patterns.split(",")]))
    return labels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports of the level, as 'clk_core clk_axi'")
    parser.add_argument("--ends", default="", help="masters of hardened blocks, whose clock pins are reached by trunk")
    parser.add_argument("--labels", default="", help="report classes by driver name, as 'tap=clock_tap_*;trunk buffer=clock_*'")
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
    db_tech = block.getTech()
    ports = args.clocks.split()
    labels = parse_labels(args.labels)
    landing = round(LANDING_UM * dbu)

    # Clock network and trunk
    network = Network(block, set(args.ends.split()))
    for port in ports:
        network.trace(port)
    entries = network.nets
    trunk = {name: entry for name, entry in entries.items() if network.is_trunk(entry)}
    leaves = {name: entry for name, entry in entries.items() if not network.is_trunk(entry)}
    classes = {name: net_class(entry, labels) for name, entry in trunk.items()}
    other_loads = [load for entry in entries.values() for load in entry["other"]]

    structure = []
    for port in ports:
        mine = [entry for entry in entries.values() if entry["clock"] == port]
        sinks = [sink for entry in mine for sink in entry["sinks"]]
        depths = [entry["depth"] for entry in mine if entry["sinks"]]
        ends = [pin for entry in mine for pin in entry["ends"]]
        structure.append((port, len(mine), sum(network.is_trunk(entry) for entry in mine),
                          sum(not macro for _, macro in sinks), sum(macro for _, macro in sinks), len(ends),
                          f"{min(depths)} to {max(depths)}" if depths else "-"))
        if not sinks and not ends:
            failures.append(f"clock {port} reaches no sink")

    # Neighbour shapes for the spacing search
    neighbours = Neighbours(block, set(rules), dbu)

    # Segments of every trunk net
    rows = []
    unrouted = []
    without_rule = []
    by_layer = {}
    by_class = {}
    failing = []
    landings = 0
    spacing_checked = 0
    for name in sorted(trunk):
        entry = trunk[name]
        net = entry["net"]
        label = classes[name]
        shapes = decode(net)
        if not shapes:
            unrouted.append(name)
            continue
        pins = pin_shapes(net)

        rule = net.getNonDefaultRule()
        used = sorted({shape["layer"] for shape in shapes if shape["kind"] == "wire" and shape["layer"] in rules})
        if rule is None:
            without_rule.append(f"{name} (no non-default rule)")
        for layer_name in used if rule is not None else []:
            layer_rule = rule.getLayerRule(db_tech.findLayer(layer_name)) if rule is not None else None
            spacing = layer_rule.getSpacing() if layer_rule is not None else 0
            width = layer_rule.getWidth() if layer_rule is not None else 0
            if spacing < round(rules[layer_name]["spacing"] * dbu) or width < round(rules[layer_name]["width"] * dbu):
                without_rule.append(f"{name} on {layer_name} (rule {rule.getName()}, "
                                    f"width {width / dbu:.2f} um, spacing {spacing / dbu:.2f} um)")

        for shape in shapes:
            broken = judge(shape, rules, dbu)
            nearest = None
            if broken is not None and within(outline(shape), pins, landing):
                result = "landing"
                landings += 1
            elif broken is not None:
                result = f"FAIL {broken}"
            else:
                result = "pass"
                if shape["kind"] == "wire" and not within(outline(shape), pins, landing):
                    reach = round(rules[shape["layer"]]["spacing"] * dbu)
                    nearest = neighbours.nearest(shape["layer"], shape["boxes"][0][1], name, reach)
                    spacing_checked += 1
                    if nearest is not None:
                        result = "FAIL spacing"
            bad = result.startswith("FAIL")
            length = shape["length"] / dbu

            layer_key = shape["layer"] if shape["kind"] != "via" else "vias"
            totals = by_layer.setdefault(layer_key, {"count": 0, "length": 0.0, "narrowest": None, "failed": 0,
                                                     "failed_length": 0.0, "landing": 0, "nets": set()})
            totals["count"] += 1
            totals["length"] += length
            if shape["kind"] == "wire":
                totals["narrowest"] = min(shape["width"], totals["narrowest"] or shape["width"])
            totals["failed"] += bad
            totals["failed_length"] += bad * length
            totals["landing"] += result == "landing"
            if bad:
                totals["nets"].add(name)

            group = by_class.setdefault(label, {"nets": set(), "failing": set(), "count": 0, "failed": 0,
                                                "failed_length": 0.0, "layers": {}})
            group["nets"].add(name)
            group["count"] += 1
            if bad:
                group["failing"].add(name)
                group["failed"] += 1
                group["failed_length"] += length
                group["layers"][layer_key] = group["layers"].get(layer_key, 0) + 1
                middle = ((shape["start"][0] + shape["end"][0]) // 2, (shape["start"][1] + shape["end"][1]) // 2)
                failing.append((name, label, shape, length, middle, result, nearest_pin(middle, pins)))

            rule_name = shape["rule"].getName() if shape["rule"] is not None else "default"
            spacing = rule_spacing(shape, db_tech, dbu)
            width = f"{shape['width'] / dbu:6.2f}" if shape["width"] is not None else f"{'-':>6}"
            where = (f"({um(shape['start'][0], dbu):.2f}, {um(shape['start'][1], dbu):.2f})" if shape["kind"] == "via" else
                     f"({um(shape['start'][0], dbu):.2f}, {um(shape['start'][1], dbu):.2f}) to "
                     f"({um(shape['end'][0], dbu):.2f}, {um(shape['end'][1], dbu):.2f})")
            closest = f"{nearest[0] / dbu:.2f} {nearest[1]}" if nearest is not None else ""
            rows.append(f"{name:<30} {label:<13} {shape['kind']:<5} {shape['layer']:<16} {width} "
                        f"{rule_name:<8} {(f'{spacing:.2f}' if spacing is not None else '-'):>7} {length:>8.2f}  "
                        f"{where}  {result}{'  ' + closest if closest else ''}")

    # Leaf fanout
    loads = {name: len(entry["cells"]) + len(entry["sinks"]) + len(entry["ends"]) + len(entry["other"])
             for name, entry in leaves.items()}
    over = sorted(((count, name) for name, count in loads.items() if count > LEAF_FANOUT), reverse=True)
    dummies = sum(entry["dummies"] for entry in leaves.values())

    # Report
    failed_segments = len(failing)
    failing_nets = {item[0] for item in failing}
    lines = [f"Clock trunk of {block.getName()} in {args.db}, clocks {args.clocks}"
             + (f", hardened blocks {args.ends}" if args.ends else ""), ""]
    lines.append("A trunk net is a net of the clock network that drives no register or SRAM clock pin, or that "
                 "reaches the clock pin of a hardened block.")
    layer_rules = ", ".join(f"{layer} width {rule['width']:.2f} um spacing {rule['spacing']:.2f} um"
                            for layer, rule in rules.items())
    lines.append(f"Rule: {layer_rules}; pin landing within {LANDING_UM} um of a pin shape of the net.")
    lines.append("Spacing is measured from each trunk wire to the wires, vias, patches, supply shapes and block and "
                 "macro pins of other nets on its layer.")
    lines.append("")
    lines.append(f"{'clock':<10} {'nets':>6} {'trunk':>6} {'registers':>10} {'SRAM pins':>10} {'block pins':>11} "
                 f"{'sink depth':>11}")
    for port, count, trunk_count, registers, srams, ends, depth in structure:
        lines.append(f"{port:<10} {count:>6} {trunk_count:>6} {registers:>10} {srams:>10} {ends:>11} {depth:>11}")
    lines.append(f"{len(trunk)} trunk nets and {len(leaves)} leaf nets, "
                 f"{sum(entry['antennas'] for entry in entries.values())} antenna diodes on them, "
                 f"{len(other_loads)} other loads; {landings} segments excepted as pin landings; "
                 f"{neighbours.count} neighbour shapes, {spacing_checked} trunk wires searched for spacing")
    lines.append("")

    lines.append("Totals by layer (vias together):")
    lines.append(f"{'layer':<10} {'segments':>9} {'length um':>10} {'narrowest um':>13} {'width rule':>11} "
                 f"{'landing':>8} {'failed':>7} {'failed um':>10} {'failed nets':>12}")
    for layer, totals in sorted(by_layer.items()):
        width_rule = f"{rules[layer]['width']:.2f}" if layer in rules else "none"
        narrowest = f"{totals['narrowest'] / dbu:.2f}" if totals["narrowest"] is not None else "-"
        lines.append(f"{layer:<10} {totals['count']:>9} {totals['length']:>10.1f} {narrowest:>13} {width_rule:>11} "
                     f"{totals['landing']:>8} {totals['failed']:>7} {totals['failed_length']:>10.1f} {len(totals['nets']):>12}")
    causes = {}
    for item in failing:
        causes[item[5][5:]] = causes.get(item[5][5:], 0) + 1
    lines.append(f"Failed segments by cause: {', '.join(f'{cause} {count}' for cause, count in sorted(causes.items())) or 'none'}")
    lines.append("")

    lines.append("Totals by net class:")
    lines.append(f"{'class':<14} {'nets':>6} {'failing nets':>13} {'segments':>9} {'failed':>7} {'failed um':>10}  "
                 f"failed segments by layer")
    for label, group in sorted(by_class.items()):
        spread = ", ".join(f"{layer} {count}" for layer, count in sorted(group["layers"].items())) or "-"
        lines.append(f"{label:<14} {len(group['nets']):>6} {len(group['failing']):>13} {group['count']:>9} "
                     f"{group['failed']:>7} {group['failed_length']:>10.1f}  {spread}")
    lines.append("")

    lines.append(f"Worst places, by failed length of a net (at most {WORST_PLACES}):")
    lines.append(f"{'net':<30} {'class':<13} {'failed':>6} {'failed um':>10}  longest failure at (x, y) um, nearest pin")
    per_net = {}
    for name, label, shape, length, middle, result, near in failing:
        item = per_net.setdefault(name, [label, 0, 0.0, None])
        item[1] += 1
        item[2] += length
        if item[3] is None or length > item[3][0]:
            item[3] = (length, middle, shape["layer"], result, near)
    for name, (label, count, total, longest) in sorted(per_net.items(), key=lambda item: -item[1][2])[:WORST_PLACES]:
        length, middle, layer, result, near = longest
        lines.append(f"{name:<30} {label:<13} {count:>6} {total:>10.2f}  ({um(middle[0], dbu):.2f}, {um(middle[1], dbu):.2f}) "
                     f"{layer} {result[5:]}, {near[1]} at {near[0] / dbu:.2f} um")
    lines.append("")

    for load in other_loads:
        lines.append(f"FAIL  clock reaches {load}")
    for name in unrouted:
        lines.append(f"FAIL  trunk net {name} is not routed")
    for entry in without_rule:
        lines.append(f"FAIL  trunk net without the trunk rule: {entry}")
    for message in failures:
        lines.append(f"FAIL  {message}")
    for count, name in over:
        lines.append(f"FAIL  leaf net {name} has {count} loads")
    leaf_good = bool(leaves) and not over
    lines.append(f"LEAF FANOUT {'PASS' if leaf_good else 'FAIL'}: {len(leaves)} leaf nets drive "
                 f"{min(loads.values(), default=0)} to {max(loads.values(), default=0)} loads, limit {LEAF_FANOUT}, "
                 f"{len(over)} over, {dummies} dummy loads of the tree builder among them")
    lines.append("")
    header = (f"{'net':<30} {'class':<13} {'kind':<5} {'layer':<16} {'width':>6} {'rule':<8} {'spacing':>7} "
              f"{'length':>8}  place  result  nearest other net within the rule")
    lines.append(header)
    lines += rows

    good = (bool(rows) and not failing and not unrouted and not without_rule and not other_loads
            and not failures and leaf_good)
    lines.append(f"TRUNK {'PASS' if good else 'FAIL'} ({failed_segments} segments on {len(failing_nets)} nets break the rule, "
                 f"{len(unrouted)} nets not routed, {len(without_rule)} without the rule, "
                 f"{len(other_loads)} other loads, {len(over)} leaf nets over {LEAF_FANOUT} loads)")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print("\n".join(lines[:lines.index(header) - 1]))
    print(lines[-1])
    sys.exit(0 if good else 1)


main()
