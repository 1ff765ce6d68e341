# ============================================================================
# partition_moved_east.py
# deliberate test bug: the east partition placed 12 um off its slot
# ============================================================================

# Run as: openroad -python -exit tests/faults/partition_moved_east.py

from openroad import Design, Tech

DATABASE = "build/demapper/final.odb"
SHIFT_UM = 12.0

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
inst = block.findInst("u_client3")
x, y = inst.getLocation()
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + round(SHIFT_UM * block.getDbUnitsPerMicron()), y)
inst.setPlacementStatus(status)
design.writeDb(DATABASE)
print(f"partition_moved_east: u_client3 moved {SHIFT_UM} um east")
