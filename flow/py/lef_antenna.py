#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py
# Writes antenna values into an abstract's pins
# ============================================================================

import argparse
import json
import re
import sys

PIN = re.compile(r"^(\s*)PIN\s+(\S+)\s*$")
PIN_END = re.compile(r"^\s*END\s+(\S+)\s*$")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
PORT = re.compile(r"^\s*PORT\s*$")


def fail(message):
    sys.exit(f"lef_antenna: {message}")


def antenna_lines(values, indent, own_metal_limit=None):
    lines = []
    if own_metal_limit is not None:
        # The top's flow and sign-off view: an input's gate area less the
        # block's own wire over the limit, so that the top's wire at the pin
        # is held to what the block's own wire leaves of the limit. The
        # block's diffusion is left out, since it may join the pin only above
        # the pin's layer. Outputs carry nothing, as in the plain abstract,
        # so that the top's gates see no diffusion from the block.
        if values["direction"] != "INPUT" or values["gate_area"] <= 0:
            return lines
        own = sum(values["metal_area"].values())
        effective = values["gate_area"] - own / own_metal_limit
        if effective <= 0:
            fail(f"the own metal of an input ({own:.4f} um2) reaches the limit of {own_metal_limit:g} alone")
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines.append(f"{indent}  ANTENNAGATEAREA {effective:.5f} ;")
        return lines
    for layer, area in values["metal_area"].items():
        lines.append(f"{indent}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
    for layer, area in values["cut_area"].items():
        lines.append(f"{indent}ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;")
    if values["diff_area"] > 0:
        lines.append(f"{indent}ANTENNADIFFAREA {values['diff_area']:.4f} ;")
    if values["gate_area"] > 0:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
        lines.append(f"{indent}  ANTENNAGATEAREA {values['gate_area']:.4f} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--values", required=True, help="written by flow/py/antenna_values.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--own-metal-limit", type=float,
                        help="write the top's view: each input's gate area less its own metal over this ratio")
    args = parser.parse_args()

    with open(args.values) as file:
        pins = json.load(file)["pins"]
    with open(args.lef) as file:
        lines = file.read().split("\n")

    # ------------------------------------------------------------------------
    # Pin blocks
    # ------------------------------------------------------------------------

    # The values go after USE, ahead of the first PORT, where the kit's cell
    # LEF has them too.
    written = []
    pin = None
    indent = ""
    signal = False
    placed = False
    for line in lines:
        if pin is None:
            match = PIN.match(line)
            if match:
                indent = match[1] + "  "
                pin = match[2]
                signal = True
                placed = False
            written.append(line)
            continue

        if "ANTENNA" in line:
            fail(f"pin {pin} of {args.lef} has antenna values already")
        match = USE.match(line)
        if match:
            signal = match[1] not in ("POWER", "GROUND")
        if PORT.match(line) and signal and not placed:
            if pin not in pins:
                fail(f"pin {pin} of {args.lef} has no values in {args.values}")
            written.extend(antenna_lines(pins.pop(pin), indent, args.own_metal_limit))
            placed = True
        written.append(line)
        match = PIN_END.match(line)
        if match and match[1] == pin:
            if signal and not placed:
                fail(f"pin {pin} of {args.lef} has no PORT")
            pin = None

    if pin is not None:
        fail(f"pin {pin} of {args.lef} has no END")
    if pins:
        fail(f"{len(pins)} pins of {args.values} are not in {args.lef}, e.g. {sorted(pins)[0]}")

    with open(args.out, "w") as file:
        file.write("\n".join(written))


main()
