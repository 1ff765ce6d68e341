#!/usr/bin/env python3
# ============================================================================
# timing_summary.py
# Aged against unaged slack of every timing report
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

LEVELS = [("client_partition", "partition"), ("demapper", "top"), ("flat", "flat")]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]


def fail(message):
    print(f"FAIL  timing_summary: {message}")
    sys.exit(1)


def load(reports, level, mode, corner, age):
    path = reports / level / f"{mode}_{corner}_{age}.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    for check in CHECKS:
        if check not in figures or not {"wns", "tns", "violating"} <= figures[check].keys():
            fail(f"{path} has no {check} figures")
    return figures


def slack(value):
    return "-" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/reports")
    parser.add_argument("--out", default="runs/timing_summary.rst")
    parser.add_argument("--run", default="", help="name of the run, given with the commit in the text")
    args = parser.parse_args()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    if not commit:
        sys.exit("timing_summary: no git commit to name")
    reports = Path(args.reports)

    header = ["Level", "Mode", "Corner", "Check", "Aged WNS", "Aged TNS", "Violating",
              "Unaged WNS", "Unaged TNS", "Violating", "Aged less unaged"]
    rows = []
    for level, label in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                aged = load(reports, level, mode, corner, "aged")
                unaged = load(reports, level, mode, corner, "unaged")
                for check in CHECKS:
                    old, new = aged[check], unaged[check]
                    cost = "-"
                    if old["wns"] is not None and new["wns"] is not None:
                        cost = f"{old['wns'] - new['wns']:+.3f}"
                    rows.append([label, mode, corner, check,
                                 slack(old["wns"]), slack(old["tns"]), str(old["violating"]),
                                 slack(new["wns"]), slack(new["tns"]), str(new["violating"]), cost])

    lines = [
        f".. Written by scripts/timing_summary.py (make reports) from {args.reports}",
        "",
        "Timing summary",
        "==============",
        "",
        "The table below gives the worst slack (WNS), the total negative slack (TNS) and the number of",
        "violating endpoints of the partition, the top with the partition's timing views, and the flat top",
        "with its four partitions, from the final databases with extracted parasitics. Slacks are in ns.",
        "The aged corners add the grade's late cell derate for end-of-life aging to the OCV derates, and",
        "the last column gives the aged WNS less the unaged WNS. Sign-off judges the slow corner aged and",
        "the fast corner unaged.",
        "",
        f"Every row comes from {'run ' + args.run + ' at ' if args.run else ''}commit {commit}.",
        "",
    ]
    lines.extend(table(header, rows))
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"timing_summary: {len(rows)} rows in {out}")


if __name__ == "__main__":
    main()
