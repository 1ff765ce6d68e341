# ============================================================================
# hold_buffer_flood.py
# deliberate test bug: hold repair leaves too many delay cells
# ============================================================================

# Run as: openroad -python -exit tests/faults/hold_buffer_flood.py

import odb
from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"
COUNT = 4000

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
master = tech.getDB().findMaster("sg13g2_dlygate4sd3_1")
for index in range(COUNT):
    odb.dbInst_create(block, master, f"hold{900000 + index}")
design.writeDb(DATABASE)
print(f"hold_buffer_flood: {COUNT} delay cells added")
