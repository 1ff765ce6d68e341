# ============================================================================
# spread_copies.py
# Moves the three copies of each triplicated bit apart
# ============================================================================

import os
import re
import sys
from collections import defaultdict

from openroad import Design, Tech

# The copies must end at least 10 um apart, outline to outline. They are set
# 22 um apart in x about their common center, measured between outlines,
# which leaves 12 um for repair and the legalizer. With 16 um, one copy of
# the wider P8 outline was legalized 6.9 um towards its neighbour.
GAP = 22.0
COPY = re.compile(r"copy([012])")


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    groups = defaultdict(dict)
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        found = COPY.findall(inst.getName())
        if len(found) != 1:
            continue
        groups[COPY.sub("copy#", inst.getName()).split("$")[0]][int(found[0])] = inst

    moved = 0
    for bit, copies in sorted(groups.items()):
        if sorted(copies) != [0, 1, 2]:
            sys.exit(f"spread_copies: {bit} has copies {sorted(copies)} only")
        x = sum(inst.getLocation()[0] for inst in copies.values()) / 3
        y = sum(inst.getLocation()[1] for inst in copies.values()) / 3
        width = max(inst.getMaster().getWidth() for inst in copies.values())
        step = width + int(GAP * dbu)

        # The center stays inside the core, so the outer copies do too.
        x = min(max(x, core.xMin() + step), core.xMax() - step - width)
        for index, inst in copies.items():
            inst.setLocation(int(x + (index - 1) * step), int(y))
            moved += 1

    print(f"spread_copies: {len(groups)} triplicated bits, {moved} flops moved")
    design.writeDb(os.environ["OUT"])


main()
