#!/usr/bin/env python3
# ============================================================================
# liberty_changes.py
# What changed between two Liberty timing views of one block
# ============================================================================

# Run as: python3 scripts/liberty_changes.py OLD.lib NEW.lib
#
# Each timing table is named by its pin, related pin, timing type and table
# kind. The script prints the tables only one view has, and for the tables
# that both have, the largest change of any value, largest first. It stops
# on a view in which it finds no timing table, since that is no view.

import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+?)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+?)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'^\s*values\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;')


def tables(path):
    found = {}
    pin = related = kind = table = None
    values = None
    with open(path) as stream:
        for line in stream:
            match = PIN.match(line)
            if match:
                pin, related, kind = match.group(1), None, None
                continue
            match = CAPACITANCE.match(line)
            if match and pin is not None:
                found[(pin, "-", "-", "capacitance")] = [float(match.group(1))]
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            if VALUES.match(line):
                values = []
            if values is not None:
                values.extend(float(number) for number in NUMBER.findall(line.split("values", 1)[-1]))
                if ");" in line:
                    found[(pin, related or "-", kind or "combinational", table or "-")] = values
                    values = None
    if not any(key[3] != "capacitance" for key in found):
        sys.exit(f"liberty_changes: no timing table in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_changes.py OLD.lib NEW.lib")
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    changes = []
    for key in sorted(set(old) & set(new)):
        a, b = old[key], new[key]
        if len(a) != len(b):
            changes.append((float("inf"), key, "table size changed"))
        elif a != b:
            index = max(range(len(a)), key=lambda i: abs(a[i] - b[i]))
            changes.append((abs(a[index] - b[index]), key, f"{a[index]:.4f} -> {b[index]:.4f}"))
    changes.sort(key=lambda item: (-item[0], item[1]))
    print(f"tables: {len(old)} old, {len(new)} new, {len(only_old)} only old, {len(only_new)} only new, "
          f"{len(changes)} changed")
    for key in only_old:
        print("only old: " + " ".join(key))
    for key in only_new:
        print("only new: " + " ".join(key))
    for size, key, text in changes[:25]:
        print(f"changed {size:8.4f}  {' '.join(key)}  largest {text}")


if __name__ == "__main__":
    main()
