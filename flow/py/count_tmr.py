#!/usr/bin/env python3
# ============================================================================
# count_tmr.py
# Counts the three copies of every triplicated register bit
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLOP = re.compile(r"^sg13g2_s?df")
COPY = re.compile(r"copy([012])")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-bits", type=int, default=1,
                        help="fewest triplicated bits that must be found")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"count_tmr: {error}")

    copies = defaultdict(set)
    for cell, name in INSTANCE.findall(text):
        if not FLOP.match(cell):
            continue
        name = name.lstrip("\\")
        found = COPY.findall(name)
        if len(found) != 1:
            continue
        bit = COPY.sub("copy#", name).split("$")[0]
        copies[bit].add(found[0])

    groups = defaultdict(lambda: [0, 0])
    missing = []
    for bit, seen in sorted(copies.items()):
        group = re.sub(r"\[\d+\]$", "", bit)
        groups[group][0] += 1
        if seen == {"0", "1", "2"}:
            groups[group][1] += 1
        else:
            missing.append(f"{bit}: copies {''.join(sorted(seen))} only")

    lines = [f"{'group':<48} {'bits':>5} {'complete':>9}"]
    lines += [f"{group:<48} {bits:>5} {complete:>9}" for group, (bits, complete) in sorted(groups.items())]
    lines.append(f"{'total':<48} {len(copies):>5} {len(copies) - len(missing):>9}")
    lines += missing
    ok = not missing and len(copies) >= args.min_bits
    if len(copies) < args.min_bits:
        lines.append(f"only {len(copies)} triplicated bits found, {args.min_bits} expected")
    lines.append("TMR PASS" if ok else "TMR FAIL")
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    print(report, end="")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
