#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin tables of the LEF abstracts, as reStructuredText
# ============================================================================

# Run as: python3 scripts/pin_table.py --run demapper=T6 --run client_partition=P7

import argparse
import re
import shlex
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

LEFS = ["build/demapper/demapper.lef", "build/client_partition/client_partition.lef"]
EDGES = ["north", "east", "south", "west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
RECT = re.compile(r"^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$")
TOLERANCE = 0.0005

# Statements that carry no semicolon
BLOCK_KEYWORDS = {"END", "MACRO", "PIN", "PORT", "OBS", "UNITS", "SITE", "PROPERTYDEFINITIONS"}


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def statements(path):
    """Yield the LEF's statements, one list of words each, with the line number."""
    words = []
    start = 1
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        opens_block = line.split()[0] in BLOCK_KEYWORDS
        if words and opens_block:
            fail(f"{path}: unfinished statement at line {start}")
        if not words:
            start = number
        words.extend(line.split())
        if line.endswith(";") or opens_block:
            yield start, words
            words = []
    if words:
        fail(f"{path}: unfinished statement at line {start}")


def read_macro(path):
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_port = False
    in_obs = False

    for line, words in statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one macro")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            match = RECT.match(" ".join(words))
            if not match:
                fail(f"{path}:{line}: cannot read {' '.join(words)}")
            box = tuple(float(value) for value in match.groups())
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_port:
                pin["shapes"].append((layer, box))
            elif in_obs:
                obstructions[layer].append(box)
            else:
                fail(f"{path}:{line}: RECT outside a port or obstruction")
        elif keyword in ("POLYGON", "VIA"):
            fail(f"{path}:{line}: {keyword} shapes are not read")
        elif keyword == "END":
            name = words[1] if len(words) > 1 else None
            if in_port and name is None:
                in_port = False
            elif in_obs and name is None:
                in_obs = False
            elif pin is not None and name == pin["name"]:
                if not pin["shapes"]:
                    fail(f"{path}: pin {pin['name']} has no shapes")
                pins[pin["name"]] = pin
                pin = None
            elif name == macro:
                break
    if macro is None or size is None:
        fail(f"{path}: no macro with a size")
    return {"name": macro, "size": size, "pins": pins, "obstructions": obstructions}


# ----------------------------------------------------------------------------
# Edges and buses
# ----------------------------------------------------------------------------

def touches(box, size):
    width, height = size
    edges = []
    if abs(box[3] - height) < TOLERANCE:
        edges.append("north")
    if abs(box[2] - width) < TOLERANCE:
        edges.append("east")
    if abs(box[1]) < TOLERANCE:
        edges.append("south")
    if abs(box[0]) < TOLERANCE:
        edges.append("west")
    return edges


def along(edge, box):
    """Centre along the edge, the drawn width along it and the depth into the block."""
    if edge in ("north", "south"):
        return (box[0] + box[2]) / 2, box[2] - box[0], box[3] - box[1]
    return (box[1] + box[3]) / 2, box[3] - box[1], box[2] - box[0]


def index_ranges(indices):
    indices = sorted(indices)
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return ",".join(parts)


def number(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def pitch_text(centres):
    if len(centres) < 2:
        return "-"
    steps = [round(abs(second - first), 3) for first, second in zip(centres, centres[1:])]
    counts = defaultdict(int)
    for step in steps:
        counts[step] += 1
    if len(counts) == 1:
        return number(steps[0])
    ordered = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{number(step)} ({count})" for step, count in ordered)


def signal_rows(macro):
    groups = defaultdict(list)
    depths = set()
    for pin in macro["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        placed = False
        for layer, box in pin["shapes"]:
            for edge in touches(box, macro["size"]):
                centre, width, depth = along(edge, box)
                depths.add(round(depth, 3))
                direction = DIRECTIONS.get(pin["direction"], (pin["direction"] or "-").lower())
                groups[(edge, layer, base, direction)].append((index, centre, width))
                placed = True
        if not placed:
            fail(f"{macro['name']}: pin {pin['name']} reaches no edge")

    rows = []
    for (edge, layer, base, direction), bits in groups.items():
        bits.sort(key=lambda bit: (bit[0] if bit[0] is not None else -1, bit[1]))
        indices = [bit[0] for bit in bits if bit[0] is not None]
        name = f"{base}[{index_ranges(indices)}]" if indices else base
        centres = [bit[1] for bit in bits]
        widths = sorted({round(bit[2], 3) for bit in bits})
        if len(centres) == 1:
            span = number(centres[0])
        else:
            span = f"{number(centres[0])} to {number(centres[-1])}"
            ascending = all(second > first for first, second in zip(centres, centres[1:]))
            descending = all(second < first for first, second in zip(centres, centres[1:]))
            if not (ascending or descending):
                span += " (out of order)"
        rows.append({
            "edge": edge,
            "layer": layer,
            "name": name,
            "direction": direction,
            "bits": len(bits),
            "width": " to ".join(number(width) for width in widths),
            "span": span,
            "pitch": pitch_text(sorted(centres)),
            "start": min(centres),
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["layer"], row["start"]))
    return rows, depths


def supply_rows(macro):
    width, height = macro["size"]
    rows = []
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            straps = {"horizontal": [], "vertical": []}
            stubs = []
            for box in boxes:
                box_width = box[2] - box[0]
                box_height = box[3] - box[1]
                if box_width >= width / 2 and box_width > box_height:
                    straps["horizontal"].append(((box[1] + box[3]) / 2, box_height, box[0], box[2]))
                elif box_height >= height / 2 and box_height > box_width:
                    straps["vertical"].append(((box[0] + box[2]) / 2, box_width, box[1], box[3]))
                else:
                    stubs.append(box)
            for orientation, lines in straps.items():
                if not lines:
                    continue
                centres = sorted({round(line[0], 3) for line in lines})
                axis = "y" if orientation == "horizontal" else "x"
                extent = width if orientation == "horizontal" else height
                full = {round(line[0], 3) for line in lines if line[3] - line[2] >= extent - TOLERANCE}
                rows.append({
                    "net": pin["name"],
                    "layer": layer,
                    "kind": f"{orientation} straps",
                    "count": len(centres),
                    "width": " to ".join(number(value) for value in sorted({round(line[1], 3) for line in lines})),
                    "span": f"{axis} {number(centres[0])} to {number(centres[-1])}",
                    "pitch": pitch_text(centres),
                    "reach": f"{len(full)} of {len(centres)}",
                })
            # Pin shapes on an edge that lie on a strap of the same layer add nothing.
            across = {"north": "vertical", "south": "vertical", "east": "horizontal", "west": "horizontal"}
            edge_pins = defaultdict(list)
            for box in stubs:
                for edge in touches(box, macro["size"]):
                    centre, drawn, _ = along(edge, box)
                    if not any(abs(line[0] - centre) < TOLERANCE for line in straps[across[edge]]):
                        edge_pins[edge].append((centre, drawn))
            for edge in EDGES:
                if not edge_pins[edge]:
                    continue
                centres = sorted({round(pin_shape[0], 3) for pin_shape in edge_pins[edge]})
                axis = "x" if edge in ("north", "south") else "y"
                rows.append({
                    "net": pin["name"],
                    "layer": layer,
                    "kind": f"pins on the {edge} edge",
                    "count": len(centres),
                    "width": " to ".join(number(value) for value in sorted({round(shape[1], 3) for shape in edge_pins[edge]})),
                    "span": f"{axis} {number(centres[0])} to {number(centres[-1])}",
                    "pitch": pitch_text(centres),
                    "reach": "-",
                })
    rows.sort(key=lambda row: (row["layer"], row["net"], row["kind"]))
    return rows


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def list_table(lines, header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            bullet = "*" if position == 0 else " "
            lines.append(f"   {bullet} - {cell}" if cell != "" else f"   {bullet} -")
    lines.append("")


def paragraph(lines, text):
    lines.extend(textwrap.wrap(text, 72, break_long_words=False, break_on_hyphens=False))
    lines.append("")


def title(lines, text, rule, over=False):
    if over:
        lines.append(rule * len(text))
    lines.append(text)
    lines.append(rule * len(text))
    lines.append("")


def obstruction_text(macro):
    layers = macro["obstructions"]
    if not layers:
        return "The abstract has no obstructions."
    boxes = {tuple(tuple(box) for box in boxes) for boxes in layers.values()}
    names = list(layers)
    if len(boxes) == 1 and len(next(iter(boxes))) == 1:
        box = next(iter(boxes))[0]
        return (f"The abstract obstructs {', '.join(names[:-1])} and {names[-1]} over "
                f"x {number(box[0])} to {number(box[2])} and y {number(box[1])} to {number(box[3])}.")
    return f"The abstract obstructs parts of {', '.join(names[:-1])} and {names[-1]}."


def write_level(lines, section, macro, run):
    width, height = macro["size"]
    title(lines, f"{section} {macro['name']}", "=")
    source = f" of run {run}" if run else ""
    paragraph(lines, f"The abstract{source} has an outline of {number(width)} x {number(height)} um. "
              + obstruction_text(macro))

    rows, depths = signal_rows(macro)
    count = sum(row["bits"] for row in rows)
    title(lines, f"{section}.1 Signal pins", "-")
    depth = " to ".join(number(value) for value in sorted(depths))
    paragraph(lines, f"The {count} signal pins are listed below by edge and layer, in order along "
              f"each edge. Every signal pin is {depth} um deep.")
    header = ["edge", "layer", "pin", "dir", "width (um)", "span (um)", "pitch (um)"]
    list_table(lines, header, [
        [row["edge"], row["layer"], f"``{row['name']}``", row["direction"], row["width"],
         ("x " if row["edge"] in ("north", "south") else "y ") + row["span"], row["pitch"]]
        for row in rows])

    supplies = supply_rows(macro)
    title(lines, f"{section}.2 Supply pins", "-")
    if not supplies:
        paragraph(lines, "The abstract has no supply pins.")
        return
    paragraph(lines, "The supply pin shapes are listed below by layer and net. A pitch with a "
              "count in parentheses is one of several steps between neighbours.")
    header = ["layer", "net", "shapes", "count", "width (um)", "span (um)", "pitch (um)", "edge to edge"]
    list_table(lines, header, [
        [row["layer"], f"``{row['net']}``", row["kind"], str(row["count"]), row["width"],
         row["span"], row["pitch"], row["reach"]]
        for row in supplies])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", help="LEF abstract, in the order of the sections")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, named in the text")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()

    lefs = args.lef or LEFS
    runs = {}
    for item in args.run:
        if "=" not in item:
            fail(f"--run takes LEVEL=RUN, not {item}")
        level, run = item.split("=", 1)
        runs[level] = run
    for path in lefs:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    macros = [read_macro(path) for path in lefs]
    unknown = set(runs) - {macro["name"] for macro in macros}
    if unknown:
        fail(f"--run names a level that no LEF holds: {', '.join(sorted(unknown))}")

    command = " ".join(["python3", "scripts/pin_table.py"] + [shlex.quote(arg) for arg in sys.argv[1:]])
    lines = [f".. Generated by scripts/pin_table.py ({command}). Edit the script, not this file.", ""]
    title(lines, "Dingo-Laysan demapper: pin tables", "=", over=True)
    sources = " and ".join(f"``{path}``" for path in lefs)
    paragraph(lines, f"The tables give the pins of the LEF abstracts {sources}. Coordinates are "
              "pin centres in um from the lower left corner of the level's outline, x along "
              "the north and south edges and y along the east and west edges. A bus on one "
              "edge and layer is one row, and its span runs from its lowest bit to its "
              "highest, so a falling span means that the bits run down along the edge. Width "
              "is the drawn width of a pin along its edge.")
    for section, macro in enumerate(macros, start=1):
        write_level(lines, section, macro, runs.get(macro["name"]))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    pins = sum(len(macro["pins"]) for macro in macros)
    print(f"pin_table: {pins} pins of {', '.join(macro['name'] for macro in macros)} written to {args.out}")


if __name__ == "__main__":
    main()
