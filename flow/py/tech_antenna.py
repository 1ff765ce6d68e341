#!/usr/bin/env python3
# ============================================================================
# tech_antenna.py
# The flow's copy of the technology LEF, with a margin on the antenna ratios
# ============================================================================
#
#   python3 flow/py/tech_antenna.py --lef TECH_LEF --margin 5 --out LEF
#
# The router's antenna check takes each gate's area from the cell LEF, and
# the kit's antenna deck on the GDS from the cell layouts. The two differ by
# a little: in run R8 a net that check_antennas put at a cumulative ratio of
# 199.62 read 200.3 in the deck, and repair_antennas' -ratio_margin does not
# change which nets it repairs on detailed routes. The flow therefore reads
# a copy of the technology LEF in which each routing layer's cumulative
# ratio without a diode (ANTENNACUMAREARATIO, and the points of
# ANTENNACUMDIFFAREARATIO below 0.16 um2 of diffusion) is lowered by the
# margin, so that the check and the repair hold every net that far below
# the kit's limit. Nothing else of the LEF changes.

import argparse
import re
import sys


def fail(message):
    sys.exit(f"tech_antenna: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--margin", type=float, required=True, help="percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scale = 1 - args.margin / 100
    if not 0 < scale <= 1:
        fail(f"margin {args.margin} is not a percentage below 100")

    text = open(args.lef).read()
    changed = []

    def layer(match):
        name, body = match[1], match[2]
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            return match[0]
        count = 0

        def ratio(found):
            nonlocal count
            count += 1
            return f"{found[1]}{float(found[2]) * scale:g}{found[3]}"

        def table(found):
            nonlocal count
            points = re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", found[2])
            if not points:
                fail(f"layer {name} has an ANTENNACUMDIFFAREARATIO table without points")
            written = []
            for area, value in points:
                if float(area) < 0.16:
                    value = f"{float(value) * scale:g}"
                    count += 1
                written.append(f"( {area} {value} )")
            return f"{found[1]}( {' '.join(written)} ){found[3]}"

        body = re.sub(r"^(\s*ANTENNACUMAREARATIO\s+)([\d.]+)(\s*;)", ratio, body, flags=re.M)
        body = re.sub(r"^(\s*ANTENNACUMDIFFAREARATIO\s+PWL\s*)\((.*)\)(\s*;)", table, body, flags=re.M)
        if count:
            changed.append(name)
        return f"LAYER {name}\n{body}END {name}"

    text = re.sub(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", layer, text, flags=re.S | re.M)
    if not changed:
        fail(f"no routing layer of {args.lef} has a cumulative antenna ratio")
    with open(args.out, "w") as file:
        file.write(f"# Written by flow/py/tech_antenna.py from {args.lef}: cumulative antenna ratios without a diode\n"
                   f"# lowered by {args.margin:g}% on {', '.join(changed)}.\n")
        file.write(text)
    print(f"tech_antenna: cumulative antenna ratios lowered by {args.margin:g}% on {len(changed)} routing layers")


if __name__ == "__main__":
    main()
