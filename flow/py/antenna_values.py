# ============================================================================
# antenna_values.py
# Antenna values of each block pin, from the routed layout
# ============================================================================

import json
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# Wire opcodes of odb's encoding, for the patches that dbWirePathItr skips
PATH = 0
SHORT = 1
JUNCTION = 2
X = 4
Y = 5
VIA = 7
TECH_VIA = 8
OPERAND = 11
VWIRE = 13
RECT = 14
OPCODE_MASK = 0x1F


def fail(message):
    sys.exit(f"antenna_values: {message}")


def union_area(boxes):
    """Area covered by the boxes, each (x1, y1, x2, y2), counting overlaps once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def largest(entries):
    """The largest of a pin's per-layer areas, as check_antennas takes it."""
    return max((area for area, _ in entries), default=0.0)


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    db_tech = design.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()

    def via_boxes(via, x, y):
        for box in via.getBoxes():
            yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)

    def other_layer(via, layer):
        return via.getBottomLayer() if via.getTopLayer() == layer else via.getTopLayer()

    # ------------------------------------------------------------------------
    # Wire shapes of a net
    # ------------------------------------------------------------------------

    def wire_shapes(wire):
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    shapes.extend(via_boxes(via, x, y))
                else:
                    shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))

        # The path iterator leaves out the router's patches (RECT), so they
        # are read from the opcodes, relative to the last point on the
        # current layer.
        states = []
        layer = None
        x = y = 0
        index = 0
        while index < wire.length():
            opcode = wire.getOpcode(index) & OPCODE_MASK
            data = wire.getData(index)
            if opcode in (PATH, SHORT, VWIRE):
                layer = odb.dbTechLayer_getTechLayer(db_tech, data)
            elif opcode == JUNCTION:
                layer, x, y = states[data]
            elif opcode == X:
                x = data
            elif opcode == Y:
                y = data
            elif opcode == TECH_VIA:
                layer = other_layer(odb.dbTechVia_getTechVia(db_tech, data), layer)
            elif opcode == VIA:
                layer = other_layer(odb.dbVia_getVia(block, data), layer)
            elif opcode == RECT:
                deltas = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
                if any(wire.getOpcode(index + step) & OPCODE_MASK != OPERAND for step in (1, 2, 3)):
                    fail(f"a patch of {wire.getNet().getName()} is not followed by its corners")
                shapes.append((layer, (x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3])))
                states.extend([(layer, x, y)] * 4)
                index += 4
                continue
            states.append((layer, x, y))
            index += 1
        return shapes

    # ------------------------------------------------------------------------
    # Values of each pin
    # ------------------------------------------------------------------------

    pins = {}
    for port in sorted(block.getBTerms(), key=lambda port: port.getName()):
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        net = port.getNet()
        if net is None:
            fail(f"pin {port.getName()} has no net")

        gate_area = 0.0
        diff_area = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()

            # A macro without antenna values would hide its gates, as the
            # partition's plain abstract does at the top.
            if iterm.getInst().getMaster().isBlock() and not mterm.hasDefaultAntennaModel() and not mterm.getDiffArea():
                fail(f"{iterm.getInst().getName()}/{mterm.getName()} on {net.getName()} has no antenna values")
            if mterm.hasDefaultAntennaModel():
                gate_area += largest(mterm.getDefaultAntennaModel().getGateArea())
            diff_area += largest(mterm.getDiffArea())

        shapes = []
        for pin in port.getBPins():
            shapes.extend((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for box in pin.getBoxes())
        if net.getWire() is not None:
            shapes.extend(wire_shapes(net.getWire()))
        if net.getSWires():
            fail(f"signal net {net.getName()} has special wires")

        by_layer = defaultdict(list)
        for layer, box in shapes:
            by_layer[layer].append(box)
        metal = {}
        cut = {}
        for layer, boxes in by_layer.items():
            area = union_area(boxes) / dbu / dbu
            if layer.getType() == "ROUTING":
                metal[layer.getName()] = round(area, 4)
            elif layer.getType() == "CUT":
                cut[layer.getName()] = round(area, 4)

        pins[port.getName()] = {
            "direction": port.getIoType(),
            "gate_area": round(gate_area, 4),
            "diff_area": round(diff_area, 4),
            "metal_area": dict(sorted(metal.items(), key=lambda item: db_tech.findLayer(item[0]).getNumber())),
            "cut_area": dict(sorted(cut.items(), key=lambda item: db_tech.findLayer(item[0]).getNumber())),
        }

    with open(os.environ["OUT"], "w") as out:
        json.dump({"block": block.getName(), "pins": pins}, out, indent=1)
        out.write("\n")

    gated = sum(1 for values in pins.values() if values["gate_area"] > 0)
    diffused = sum(1 for values in pins.values() if values["diff_area"] > 0)
    print(f"antenna_values: {len(pins)} signal pins of {block.getName()}, {gated} with gate area, "
          f"{diffused} with diffusion area")


main()
