#!/usr/bin/env python3
# ============================================================================
# unique_names.py
# Netlist and SPEF copies without instance and net name clashes
# ============================================================================

# The flow's clock and detour buffers drive a net of their own name. A SPEF
# reader then takes an internal node such as clock_root:6 for a pin of the
# instance clock_root and drops it, which leaves the trunk's resistance out
# of every delay. The copies written here give each such instance the
# suffix _cell, in the netlist and in the SPEF's name map alike.

import argparse
import re
import sys
from pathlib import Path

import netlist

NAME_MAP_ENTRY = re.compile(r"^\*(\d+) (\S+)$", re.M)
INSTANCE_PIN = re.compile(r"^\*I \*(\d+):", re.M)
PIN_REFERENCE = re.compile(r"(?<![^\s])([^\s:*]+):([^\s:]+)")


def rename_pin(match, renamed):
    if match.group(1) in renamed and not match.group(2).isdigit():
        return f"{match.group(1)}{netlist.CLASH_SUFFIX}:{match.group(2)}"
    return match.group(0)


def fail(message):
    print(f"FAIL  unique_names: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.spef:
        if not Path(path).is_file():
            fail(f"missing {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text, renamed = netlist.rename_clashes(Path(args.netlist).read_text())
    (out / Path(args.netlist).name).write_text(text)

    for path in args.spef:
        spef = Path(path).read_text()
        start = spef.find("*D_NET")
        if start < 0:
            fail(f"{path} holds no net")
        head, body = spef[:start], spef[start:]
        instances = set(INSTANCE_PIN.findall(body))

        def rename(match):
            if match.group(1) in instances and match.group(2) in renamed:
                return f"*{match.group(1)} {match.group(2)}{netlist.CLASH_SUFFIX}"
            return match.group(0)

        # Without a name map, an instance pin is written as name:pin and an
        # internal node of a net as name:number.
        head, count = NAME_MAP_ENTRY.subn(rename, head)
        if count == 0:
            body = PIN_REFERENCE.sub(lambda match: rename_pin(match, renamed), body)
        (out / Path(path).name).write_text(head + body)

    print(f"unique_names: {len(renamed)} instances of {args.netlist} renamed, {len(args.spef)} SPEF files")


if __name__ == "__main__":
    main()
