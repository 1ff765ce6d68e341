#!/usr/bin/env python3
# ============================================================================
# hold_fixes_lost.py
# deliberate test bug: the partition's hold delay cells become buffers
# ============================================================================

import re
from pathlib import Path

NETLIST = Path("build/signoff/client_partition/layout/final.v")

text = NETLIST.read_text()
text, count = re.subn(r"^(\s*)sg13g2_dlygate4sd3_1(\s)", r"\1sg13g2_buf_1\2", text, flags=re.M)
if count == 0:
    raise SystemExit(f"hold_fixes_lost: no delay cell in {NETLIST}")
NETLIST.write_text(text)
print(f"hold_fixes_lost: {count} delay cells are sg13g2_buf_1 in {NETLIST}")
