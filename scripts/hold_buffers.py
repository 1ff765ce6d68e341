# ============================================================================
# hold_buffers.py
# Hold buffer area against the standard cell area
# ============================================================================

# Run as: openroad -python -exit scripts/hold_buffers.py --db DATABASE ...

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

LIMIT = 0.10

# repair_timing -hold names its buffers hold<N>. Delay cells count wherever
# they came from, because no other stage has a reason to use them.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
NOT_CELL_AREA = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="a database after hold repair")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not Path(args.db).is_file():
        print(f"FAIL  missing database {args.db}, so hold repair has not run")
        print("HOLD BUFFERS FAIL")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    by_master = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(NOT_CELL_AREA):
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        cell_area += area
        if HOLD_NAME.match(inst.getName()) or DELAY_CELL.match(name):
            hold_area += area
            count, total = by_master.get(name, (0, 0.0))
            by_master[name] = (count + 1, total + area)

    share = hold_area / cell_area if cell_area else 1.0
    good = cell_area > 0 and share < LIMIT
    lines = [f"Hold buffers of {block.getName()} in {args.db}", "",
             f"{'master':<24} {'cells':>7} {'area um2':>11}"]
    lines += [f"{name:<24} {count:>7} {area:>11.1f}" for name, (count, area) in sorted(by_master.items())]
    lines += ["",
              f"{'hold buffer area':<24} {hold_area:>11.1f} um2",
              f"{'standard cell area':<24} {cell_area:>11.1f} um2",
              f"{'share':<24} {100 * share:>11.2f} %  (limit {100 * LIMIT:.0f} %)",
              f"HOLD BUFFERS {'PASS' if good else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(0 if good else 1)


main()
