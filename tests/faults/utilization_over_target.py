# ============================================================================
# utilization_over_target.py
# deliberate test bug: fill cells swapped for buffers
# ============================================================================

# Run as: openroad -python -exit tests/faults/utilization_over_target.py

import odb
from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"
ADDED_UM2 = 60000.0

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
database = tech.getDB()

# Each 8-site fill cell gives its place to a buffer of the same width, whose
# supply pins join the block's supply nets.
filler = database.findMaster("sg13g2_fill_8")
buffer = next(master for library in database.getLibs() for master in library.getMasters()
              if master.getName().startswith("sg13g2_buf_") and master.getWidth() == filler.getWidth())
supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
area = buffer.getWidth() * buffer.getHeight() / dbu ** 2

added = 0
for inst in list(block.getInsts()):
    if added * area >= ADDED_UM2:
        break
    if inst.getMaster().getName() != filler.getName():
        continue
    x, y = inst.getLocation()
    orient = inst.getOrient()
    odb.dbInst.destroy(inst)
    cell = odb.dbInst.create(block, buffer, f"fault_buffer_{added}")
    cell.setOrient(orient)
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    for iterm in cell.getITerms():
        if iterm.getSigType() in supplies:
            iterm.connect(supplies[iterm.getSigType()])
    added += 1

design.writeDb(DATABASE)
print(f"utilization_over_target: {added} {buffer.getName()} ({added * area:.0f} um2) in place of fill")
