#!/usr/bin/env python3
# ============================================================================
# grade.py
# Long-life grade derived from the installed kit
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

OCV = 0.05
AGING = 0.04

CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "voltage": 1.08, "temperature": 125.0, "aged": True},
    "typical": {"name": "typ_1p20V_25C", "voltage": 1.20, "temperature": 25.0, "aged": False},
    "fast": {"name": "fast_1p32V_m40C", "voltage": 1.32, "temperature": -40.0, "aged": False},
}

# The timing reports also read the slow corner unaged and the fast corner
# aged. No stage of the flow reads these, so they go to a table of their own
# and grade.tcl keeps exactly the sign-off's three corners.
REPORT_CORNERS = {"slow_unaged": ("slow", False), "fast_aged": ("fast", True)}

# The SRAM views are characterized at -55 C for the fast corner.
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

TRUNK_LAYERS = ["Metal4", "Metal5", "TopMetal1"]
SETUP_UNCERTAINTY = 0.22
HOLD_UNCERTAINTY = 0.05
CLOCK_TRANSITION = 0.6
DATA_TRANSITION = 1.0


def fail(message):
    sys.exit(f"grade: {message}")


def liberty_header(path):
    if not path.is_file():
        fail(f"missing Liberty file {path}")
    text = path.read_text(errors="replace")[:20000]
    found = {}
    for key in ("time_unit", "nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        if not match:
            fail(f"{path.name} has no {key}")
        found[key] = match.group(1).strip()
    if found["time_unit"] != "1ns":
        fail(f"{path.name} has time unit {found['time_unit']}, not 1ns")
    return float(found["nom_voltage"]), float(found["nom_temperature"])


def layer_rules(lef, name):
    match = re.search(rf"^LAYER\s+{name}\s*$(.*?)^END\s+{name}\s*$", lef, re.M | re.S)
    if not match:
        fail(f"technology LEF has no layer {name}")
    body = match.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if not width:
        fail(f"layer {name} has no minimum WIDTH")

    # A plain SPACING statement, or else the first entry of the spacing table.
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    if not spacing:
        spacing = re.search(r"SPACINGTABLE.*?^\s*WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.M | re.S)
    if not spacing:
        fail(f"layer {name} has no minimum spacing")
    return float(width.group(1)), float(spacing.group(1))


def derates(aged):
    aging = AGING if aged else 0.0
    return {
        "cell_late": round((1 + OCV) * (1 + aging), 4),
        "cell_early": round(1 - OCV, 4),
        "net_late": round(1 + OCV, 4),
        "net_early": round(1 - OCV, 4),
    }


def tcl_table(title, rows):
    column = max(len(key) for key, _ in rows) + len("set grade()")
    lines = [f"# {title}, written by scripts/grade.py from the installed kit", ""]
    lines.extend(f"{'set grade(' + key + ')':<{column}} {value}" for key, value in rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/grade")
    args = parser.parse_args()

    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not kit.is_dir():
        fail(f"no kit at {kit}")

    corners = {}
    for role, corner in CORNERS.items():
        cells = kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner['name']}.lib"
        sram = kit / "sg13g2_sram" / "lib" / f"{SRAM}_{SRAM_CORNERS[role]}.lib"
        voltage, temperature = liberty_header(cells)
        liberty_header(sram)
        if abs(voltage - corner["voltage"]) > 1e-6 or abs(temperature - corner["temperature"]) > 1e-6:
            fail(f"{cells.name} is at {voltage} V and {temperature} C")
        corners[role] = {"name": corner["name"], "liberty": [str(cells), str(sram)], **derates(corner["aged"])}

    tech = kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    if not tech.is_file():
        fail(f"missing technology LEF {tech}")
    lef = tech.read_text(errors="replace")
    trunk = {}
    for layer in TRUNK_LAYERS:
        width, spacing = layer_rules(lef, layer)
        trunk[layer] = {"min_width": width, "min_spacing": spacing,
                        "width": round(2 * width, 4), "spacing": round(2 * spacing, 4)}

    grade = {
        "ocv": OCV,
        "aging": AGING,
        "corners": corners,
        "setup_uncertainty": SETUP_UNCERTAINTY,
        "hold_uncertainty": HOLD_UNCERTAINTY,
        "clock_transition": CLOCK_TRANSITION,
        "data_transition": DATA_TRANSITION,
        "trunk": trunk,
        "technology_lef": str(tech),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "grade.json").write_text(json.dumps(grade, indent=2) + "\n")

    rows = [("setup_uncertainty", SETUP_UNCERTAINTY), ("hold_uncertainty", HOLD_UNCERTAINTY),
            ("clock_transition", CLOCK_TRANSITION), ("data_transition", DATA_TRANSITION)]
    for role, corner in corners.items():
        rows.append((f"{role},corner", corner["name"]))
        rows.extend((f"{role},{key}", corner[key]) for key in ("cell_late", "cell_early", "net_late", "net_early"))
    for layer, rule in trunk.items():
        rows.append((f"trunk,{layer},width", rule["width"]))
        rows.append((f"trunk,{layer},spacing", rule["spacing"]))
    (out / "grade.tcl").write_text(tcl_table("Long-life grade", rows))

    # Aged and unaged report corners
    rows = []
    for role, (base, aged) in REPORT_CORNERS.items():
        rows.append((f"{role},corner", corners[base]["name"]))
        rows.extend((f"{role},{key}", value) for key, value in derates(aged).items())
    (out / "aging.tcl").write_text(tcl_table("Report corners of the long-life grade", rows))

    print(f"grade: slow cells {corners['slow']['cell_late']}/{corners['slow']['cell_early']}, "
          + ", ".join(f"{layer} {rule['width']}/{rule['spacing']} um" for layer, rule in trunk.items()))


if __name__ == "__main__":
    main()
