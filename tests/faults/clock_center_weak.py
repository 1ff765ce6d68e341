#!/usr/bin/env python3
# ============================================================================
# clock_center_weak.py
# deliberate test bug: the top's H-tree center buffer made weak
# ============================================================================

from pathlib import Path

NETLIST = Path("build/signoff/demapper/layout/final.v")
BEFORE = "sg13g2_buf_16 clock_center ("
AFTER = "sg13g2_buf_1 clock_center ("

text = NETLIST.read_text()
if text.count(BEFORE) != 1:
    raise SystemExit(f"clock_center_weak: {text.count(BEFORE)} lines '{BEFORE}' in {NETLIST}")
NETLIST.write_text(text.replace(BEFORE, AFTER))
print(f"clock_center_weak: clock_center is sg13g2_buf_1 in {NETLIST}")
