#!/usr/bin/env python3
# ============================================================================
# stage_signoff_views.py
# Sign-off netlists and parasitics from the hand-off copies
# ============================================================================

# Used by the faults of the clock-tree and flat-timing checks ahead of their
# own deliberate test bug. The copy that a release run plants a fault in
# holds the hand-off package but not the sign-off run's own outputs, so the
# netlist and the parasitics that those checks read are taken from the
# hand-off, whose files equal sign-off's apart from the SPEF date line.

import shutil
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

for level in sys.argv[1:]:
    handoff = Path("build/handoff") / level
    signoff = Path("build/signoff") / level
    (signoff / "layout").mkdir(parents=True, exist_ok=True)
    (signoff / "parasitics").mkdir(parents=True, exist_ok=True)
    netlist = handoff / f"{level}.v"
    if not netlist.is_file():
        sys.exit(f"stage_signoff_views: missing {netlist}")
    target = signoff / "layout" / "final.v"
    if not target.is_file():
        shutil.copyfile(netlist, target)
    for short, corner in CORNERS.items():
        spef = handoff / f"{level}_{short}.spef"
        if not spef.is_file():
            sys.exit(f"stage_signoff_views: missing {spef}")
        target = signoff / "parasitics" / f"{corner}.spef"
        if not target.is_file():
            shutil.copyfile(spef, target)
    print(f"stage_signoff_views: netlist and parasitics of {level} in {signoff}")
