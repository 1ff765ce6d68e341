# ============================================================================
# sram_antenna.py
# The SRAM's own wire and gate area behind each input pin, from its layout
# ============================================================================
#
# Run with KLayout: klayout -b -r flow/py/sram_antenna.py -rd gds=GDS
#   -rd lef=LEF -rd tech=TECH_LEF -rd cell=NAME -rd out=JSON -rd lef_out=LEF
#
# The SRAM's LEF gives each input a gate area and the partial metal of one
# layer, while the macro's own wires reach further. This script extracts
# the nets of the SRAM's layout with the connections of the kit's antenna
# deck (GatPoly, Cont, Metal1 to TopMetal1 and their vias) and writes, for
# each input pin of the LEF, the gate area and the metal area of each layer
# on the pin's net, and the diffusion that joins it. The router's own wire
# at that pin must then stay under the limit times the gate area less this
# metal, summed over the layers.
#
# lef_out is the flow's run-time copy of the SRAM's LEF, in which each input
# pin's ANTENNAGATEAREA is that gate area less the own metal over the limit
# (the technology LEF's ANTENNACUMAREARATIO of the metal layers). The
# router's antenna check and repair then hold the router's wire at each pin
# to what the SRAM's own wire leaves of the limit. The kit's LEF is not
# changed.

import json
import re

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "pSD": (14, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0),
    "TopMetal1": (126, 0),
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
STACK = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
         "TopMetal1"]


# KLayout ends with status 0 on sys.exit, so failures raise instead.
def fail(message):
    raise RuntimeError(f"sram_antenna: {message}")


def lef_inputs(path, cell):
    """Input pins of the macro with their gate area and port rectangles (um)."""
    text = open(path).read()
    macro = re.search(rf"MACRO\s+{re.escape(cell)}\b(.*?)END\s+{re.escape(cell)}\b", text, re.S)
    if macro is None:
        fail(f"{cell} not in {path}")
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", macro[1], re.S):
        name, body = match[1], match[2]
        if not re.search(r"DIRECTION\s+INPUT", body) or re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        gate = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", body)
        rects = []
        for port in re.finditer(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port[2]):
                rects.append((port[1], [float(value) for value in rect.groups()]))
        if not rects:
            fail(f"pin {name} has no port")
        pins[name] = {"lef_gate_area": float(gate[1]) if gate else 0.0, "rects": rects}
    if not pins:
        fail(f"no input pin of {cell} in {path}")
    return pins


def metal_limit(path):
    """The technology LEF's cumulative area ratio, the same on every metal layer."""
    limits = set()
    for match in re.finditer(r"LAYER\s+(\S+)\s*\n(.*?)END\s+\1\s", open(path).read(), re.S):
        if re.search(r"TYPE\s+ROUTING", match[2]):
            limits.update(float(value) for value in re.findall(r"ANTENNACUMAREARATIO\s+([\d.]+)", match[2]))
    if len(limits) != 1:
        fail(f"the routing layers of {path} give the cumulative area ratios {sorted(limits)}")
    return limits.pop()


def write_lef(values, limit):
    """The run-time copy of the LEF, with each input's gate area less its own metal over the limit."""
    text = open(lef).read()

    # A pin whose gate area the LEF gives layer by layer keeps the kit's
    # entries (the two BIST enables of this SRAM).
    entries = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", text, re.S):
        entries[match[1]] = len(re.findall(r"ANTENNAGATEAREA", match[2]))
    pin = None
    written = []
    changed = 0
    for line in text.split("\n"):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match[1]
        elif pin is not None and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        match = re.match(r"(\s*ANTENNAGATEAREA\s+)([\d.]+)(.*)$", line)
        if match and pin in values and entries[pin] > 1:
            values[pin]["effective_gate_area"] = None
        elif match and pin in values:
            value = values[pin]
            if abs(float(match[2]) - value["lef_gate_area"]) > 1e-9:
                fail(f"pin {pin} has two gate areas in {lef}")
            effective = value["gate_area"] - value["own_metal"] / limit
            if effective <= 0:
                fail(f"the own metal of pin {pin} reaches the limit of {limit:g} alone")
            value["effective_gate_area"] = round(effective, 5)
            line = f"{match[1]}{effective:.5f}{match[3]}"
            changed += 1
        written.append(line)
    missing = [name for name, value in values.items() if "effective_gate_area" not in value]
    if missing:
        fail(f"{len(missing)} input pins have no ANTENNAGATEAREA in {lef}, e.g. {missing[0]}")
    with open(lef_out, "w") as file:
        file.write(f"# Written by flow/py/sram_antenna.py from {lef}: the ANTENNAGATEAREA of each input\n")
        file.write(f"# is its gate area less its own metal over {limit:g}, the technology LEF's limit.\n")
        file.write("\n".join(written))
    return changed


def main():
    for key in ("gds", "lef", "tech", "cell", "out", "lef_out"):
        if key not in globals():
            fail(f"-rd {key}=... is missing")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(cell)
    if top is None:
        fail(f"{cell} not in {gds}")
    dbu = layout.dbu

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = 4
    regions = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        regions[name] = l2n.make_polygon_layer(index if index is not None else layout.layer(layer, datatype), name)

    # The antenna deck's derived layers: gates on Activ, poly off it, and the
    # source and drain diffusion that a contact reaches.
    gate = regions["GatPoly"] & regions["Activ"]
    poly = regions["GatPoly"] - regions["Activ"]
    diffusion = regions["Activ"] - regions["GatPoly"]
    l2n.register(gate, "gate")
    l2n.register(poly, "poly")
    l2n.register(diffusion, "diffusion")
    l2n.connect(gate)
    l2n.connect(poly)
    l2n.connect(diffusion)
    l2n.connect(poly, gate)
    l2n.connect(gate, regions["Cont"])
    l2n.connect(poly, regions["Cont"])
    l2n.connect(diffusion, regions["Cont"])
    for name in STACK:
        l2n.connect(regions[name])
    for lower, upper in zip(STACK, STACK[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()

    pins = lef_inputs(lef, cell)
    values = {}
    for name, pin in sorted(pins.items()):
        net = None
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            point = db.Point(int(round((x1 + x2) / 2 / dbu)), int(round((y1 + y2) / 2 / dbu)))
            net = l2n.probe_net(regions[layer], point)
            if net is not None:
                break
        if net is None:
            fail(f"no net of {cell} under pin {name}")

        def area(region):
            shapes = l2n.shapes_of_net(net, region, True)
            return shapes.merged().area() * dbu * dbu

        metal = {layer: round(area(regions[layer]), 4) for layer in METALS}
        values[name] = {
            "lef_gate_area": pin["lef_gate_area"],
            "gate_area": round(area(gate), 5),
            "diff_area": round(area(diffusion), 4),
            "metal_area": {layer: value for layer, value in metal.items() if value > 0},
            "own_metal": round(sum(metal.values()), 4),
        }
        if values[name]["gate_area"] <= 0:
            fail(f"pin {name} reaches no gate in {gds}")

    limit = metal_limit(tech)
    changed = write_lef(values, limit)
    with open(out, "w") as file:
        json.dump({"cell": cell, "gds": gds, "limit": limit, "pins": values}, file, indent=1)
        file.write("\n")
    worst = max(values, key=lambda name: values[name]["own_metal"] / values[name]["gate_area"])
    ratio = values[worst]["own_metal"] / values[worst]["gate_area"]
    print(f"sram_antenna: {len(values)} input pins of {cell}, own metal over gate area at most {ratio:.1f} ({worst}), "
          f"{changed} gate areas written to {lef_out}")


main()
