#!/usr/bin/env python3
# ============================================================================
# axi_response_unreset.py
# deliberate test bug: the AXI write response valid loses its reset
# ============================================================================

from pathlib import Path

SOURCE = Path("rtl/top/axi_slave.sv")
BEFORE = "            s_axi_bvalid <= 1'b0;\n            s_axi_bresp <= OKAY;\n"
AFTER = "            s_axi_bresp <= OKAY;\n"

text = SOURCE.read_text()
if text.count(BEFORE) != 1:
    raise SystemExit(f"axi_response_unreset: the reset of s_axi_bvalid is not found once in {SOURCE}")
SOURCE.write_text(text.replace(BEFORE, AFTER))
print(f"axi_response_unreset: s_axi_bvalid has no reset value in {SOURCE}")
