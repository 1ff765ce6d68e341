# ============================================================================
# tmr_lost_copy.py
# deliberate test bug: one copy of a frequency bit removed
# ============================================================================

# Run as: openroad -python -exit tests/faults/tmr_lost_copy.py

import odb
from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"
REGISTER = "u_loop.u_frequency_tmr.copy1[5]"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
found = [inst for inst in block.getInsts() if inst.getName().split("$")[0].replace("\\", "") == REGISTER]
if len(found) != 1:
    raise SystemExit(f"tmr_lost_copy: {len(found)} flops of {REGISTER}")
odb.dbInst.destroy(found[0])
design.writeDb(DATABASE)
print(f"tmr_lost_copy: {REGISTER} removed")
