# ============================================================================
# trunk_on_metal3.py
# deliberate test bug: a trunk wire under a tap on Metal3
# ============================================================================

# Run as: openroad -python -exit tests/faults/trunk_on_metal3.py

import odb
from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"
DECODER = odb.dbWireDecoder
RECT_OPCODE = 14

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
metal3 = block.getTech().findLayer("Metal3")


def drives_sink(net):
    return any(iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


def output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Nets that the tree builder made one buffer level above the leaves, where
# every load is a buffer whose output drives clock pins.
candidates = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None or drives_sink(net):
        continue
    driver = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not driver or driver[0].startswith("clock_"):
        continue
    loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
    following = [output(inst) for inst in loads]
    if loads and all(item is not None and drives_sink(item) for item in following):
        candidates.append(net)

# Wire items of each candidate, with its longest single-layer path on Metal4
# or Metal5.
best = None
for net in candidates:
    items = []
    decoder = DECODER()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode == DECODER.PATH:
            items.append(["path", decoder.getLayer(), decoder.getWireType(), None, 0, False])
        elif opcode in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            items = None
            break
        elif opcode == DECODER.RULE:
            items[-1][3] = decoder.getRule()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            point = decoder.getPoint() if opcode == DECODER.POINT else decoder.getPoint_ext()
            items.append(["point", tuple(point)])
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            items.append(["via", decoder.getVia() if opcode == DECODER.VIA else decoder.getTechVia(), opcode])
            for item in reversed(items):
                if item[0] == "path":
                    item[5] = True
                    break
        elif opcode == DECODER.RECT:
            items.append(["rect"])
    if items is None:
        continue
    path = None
    previous = None
    for item in items:
        if item[0] == "path":
            path = item
            previous = None
        elif item[0] == "point":
            if previous is not None:
                path[4] += abs(item[1][0] - previous[0]) + abs(item[1][1] - previous[1])
            previous = item[1]
    for item in items:
        if item[0] == "path" and not item[5] and item[1].getName() in ("Metal4", "Metal5"):
            if best is None or item[4] > best[2][4]:
                best = (net, items, item)

if best is None:
    raise SystemExit("trunk_on_metal3: no wire above the leaves to move")
net, items, moved = best
moved[1] = metal3
moved[3] = None

# The patch offsets are read from the wire's own codes.
wire = net.getWire()
raw = []
index = 0
while index < wire.length():
    if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
        raw.append([wire.getData(index + offset) for offset in range(4)])
        index += 4
    else:
        index += 1

odb.dbWire.destroy(wire)
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
rectangles = iter(raw)
for item in items:
    if item[0] == "path":
        if item[3] is not None:
            encoder.newPath(item[1], item[2], item[3])
        else:
            encoder.newPath(item[1], item[2])
    elif item[0] == "point":
        if len(item[1]) == 3:
            encoder.addPoint(item[1][0], item[1][1], item[1][2])
        else:
            encoder.addPoint(item[1][0], item[1][1])
    elif item[0] == "via":
        if item[2] == DECODER.VIA:
            encoder.addVia(item[1])
        else:
            encoder.addTechVia(item[1])
    elif item[0] == "rect":
        encoder.addRect(*next(rectangles))
encoder.end()
design.writeDb(DATABASE)
print(f"trunk_on_metal3: {moved[4] / block.getDbUnitsPerMicron():.2f} um of {net.getName()} moved to Metal3")
