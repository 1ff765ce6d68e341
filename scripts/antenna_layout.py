#!/usr/bin/env python3
# ============================================================================
# antenna_layout.py
# Antenna ratios of a level's GDS, across the hierarchy and into the macros
# ============================================================================
#
#   python3 scripts/antenna_layout.py --gds build/client_partition/final.gds \
#       --top client_partition --out build/checks/client_partition/antenna
#
# Sign-off's antenna check reads the routed database, in which a macro or a
# hardened partition is its abstract: the wires inside it are not seen. The
# kit's antenna deck reads the GDS, with every wire and gate, but counts a
# net as protected once any diffusion joins it on some layer, so a gate whose
# wires reach a driver or diode only through a higher metal passes. This
# check runs a copy of the kit's deck, written at run time into the output
# folder, in which a layer's metal counts towards the cumulative ratio
# wherever no more than 0.16 um2 of diffusion joins the gate by that layer,
# and every ratio is held to the limit without a diode (rule Ant.b, 200).
# Every other rule of the deck stands as the kit gives it.
#
# The check fails on any marker of the deck, on a deck whose text no longer
# takes the three changes, and on a run that does not write every rule's
# category.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The three changes to the kit's deck, each to be made exactly as often as
# given: the diode flag is never set, each layer's ratio is evaluated with
# the diffusion that joins the gate by that layer, and the layer's metal
# counts only where that diffusion is 0.16 um2 or less.
CHANGES = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{name}" for name in METALS]
              + [f"Ant.e_{name}" for name in METALS] + [f"Ant.d_{name}" for name in VIAS]
              + [f"Ant.f_{name}" for name in VIAS])


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def write_deck(out):
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement, count in CHANGES:
        text, made = re.subn(pattern, lambda match: replacement, text)
        if made != count:
            fail(f"the kit's antenna deck took the change '{replacement}' {made} times, not {count}")

    # The copy lies outside the kit, so the rule values are read from the
    # kit's folder.
    text, made = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match[1]}script_dir = '{DECKS}'", text,
                         flags=re.M)
    if made != 1:
        fail(f"the kit's antenna deck sets script_dir {made} times, not once")
    deck = out / "strict_antenna.drc"
    deck.write_text(f"# Written by scripts/antenna_layout.py from {DECKS / 'antenna.drc'}\n" + text)
    return deck


# The deck's property that holds a rule's cumulative ratio
RATIO = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1", "Ant.f_Via1": "sum_v1"}
for index, name in enumerate(METALS[1:], 2):
    short = {"TopMetal1": "tm1", "TopMetal2": "tm2"}.get(name, f"m{index}")
    RATIO[f"Ant.b_{name}"] = RATIO[f"Ant.e_{name}"] = f"sum_m1_{short}"
for index, name in enumerate(VIAS[1:], 2):
    short = {"TopVia1": "tv1", "TopVia2": "tv2"}.get(name, f"v{index}")
    RATIO[f"Ant.d_{name}"] = RATIO[f"Ant.f_{name}"] = f"sum_v1_{short}"
POLYGON = re.compile(r"polygon: \(([^)]*)\)")
PROPERTY = re.compile(r"\[#(\w+)\] float: ([-\d.e+]+)")


def read_report(path):
    """Categories of the report, and each marker's rule, centre (um) and ratio."""
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")}
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        polygon = POLYGON.search(text)
        if polygon is None:
            fail(f"a marker of {category} in {path} has no polygon: {text[:200]}")
        points = [[float(value) for value in point.split(",")] for point in polygon[1].split(";")]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        properties = {name: float(value) for name, value in PROPERTY.findall(text)}
        ratio = properties.get(RATIO.get(category, ""))
        markers.append((category, centre, ratio))
    return categories, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--reread", action="store_true", help="read the report of the last run in --out again")
    args = parser.parse_args()

    # KLayout takes a relative report path from the layout's folder.
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    summary = out / "antenna.rpt"
    summary.unlink(missing_ok=True)
    if not Path(args.gds).is_file():
        fail(f"missing {args.gds}")

    deck = write_deck(out)
    if args.reread:
        # The deck's report of an earlier run in the same folder is read
        # again, as when only this script changed.
        if not report.is_file():
            fail(f"no report {report} to read again")
    else:
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as file:
                result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the antenna deck did not end within {args.timeout} s, see {log}")
        if result.returncode != 0:
            fail(f"the antenna deck ended with status {result.returncode}, see {log}")
        if not report.is_file():
            fail(f"the antenna deck wrote no report, see {log}")

    categories, markers = read_report(report)
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        fail(f"the report lacks {len(missing)} rules, e.g. {missing[0]}: the deck did not run to its end")

    counts = {name: 0 for name in CATEGORIES}
    for category, _, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    lines = [f"antenna deck of the kit, strict copy {deck}, on {args.gds} ({args.top})",
             f"{len(markers)} markers in {len(categories)} rules, markers by rule:"]
    lines.extend(f"  {name:16} {count}" for name, count in counts.items())
    for category, (x, y), ratio in sorted(markers, key=lambda marker: (marker[0], marker[1])):
        value = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        lines.append(f"marker {category:16} gate at ({x:.2f}, {y:.2f}) um, {value}")
    verdict = "ANTENNA FAIL" if markers else "ANTENNA PASS"
    lines.append(verdict)
    summary.write_text("\n".join(lines) + "\n")
    shown = [line for line in lines if line.startswith("marker")]
    print("\n".join(lines[:2] + shown[:30] + ([f"... {len(shown) - 30} more in {summary}"] if len(shown) > 30 else [])
                    + [verdict]))
    sys.exit(1 if markers else 0)


if __name__ == "__main__":
    main()
