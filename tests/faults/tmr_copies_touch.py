# ============================================================================
# tmr_copies_touch.py
# deliberate test bug: two copies of an integrator bit abut
# ============================================================================

# Run as: openroad -python -exit tests/faults/tmr_copies_touch.py

from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"
FIRST = "u_loop.u_integrator_tmr.copy0[0]"
SECOND = "u_loop.u_integrator_tmr.copy1[0]"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
flops = {inst.getName().split("$")[0].replace("\\", ""): inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("sg13g2_sdf")}
first = flops[FIRST]
second = flops[SECOND]
x, y = first.getLocation()
second.setLocation(x + first.getMaster().getWidth(), y)
design.writeDb(DATABASE)
print(f"tmr_copies_touch: {second.getName()} placed against {first.getName()}")
