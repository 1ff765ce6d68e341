#!/usr/bin/env python3
# ============================================================================
# clock_root_weak.py
# deliberate test bug: the partition's clock root buffer made weak
# ============================================================================

from pathlib import Path

NETLIST = Path("build/signoff/client_partition/layout/final.v")
BEFORE = "sg13g2_buf_16 clock_root ("
AFTER = "sg13g2_buf_1 clock_root ("

text = NETLIST.read_text()
if text.count(BEFORE) != 1:
    raise SystemExit(f"clock_root_weak: {text.count(BEFORE)} lines '{BEFORE}' in {NETLIST}")
NETLIST.write_text(text.replace(BEFORE, AFTER))
print(f"clock_root_weak: clock_root is sg13g2_buf_1 in {NETLIST}")
