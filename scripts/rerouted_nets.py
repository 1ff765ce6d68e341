# ============================================================================
# rerouted_nets.py
# Nets whose wires an ECO changed, against the start database
# ============================================================================
#
# Run in OpenROAD's Python:
#
#   START=build/demapper/final.odb FINAL=build/demapper_eco/final.odb \
#       openroad -python -exit scripts/rerouted_nets.py
#
# A signal net counts as changed in connection where it is new or its
# instance pins or ports differ from the start's, and as routed again where
# its connections are the same but its wire shapes (layer and box of each
# segment and via) differ. Prints both counts and writes the names of the
# nets routed again to OUT (default build/rerouted_nets.txt). The sign-off's
# nets_rerouted figure is its own; on the route of run E15 this script gave
# 3,273 in run E22 where the sign-off gave 3,274.

import os
import sys

import odb


def load(path):
    if not os.path.exists(path):
        sys.exit(f"rerouted_nets: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = set()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechLayer().getName() if shape.getTechLayer() else "via"
            shapes.add((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return frozenset(shapes)


def members(net):
    return frozenset((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()) \
        | frozenset(("PIN", bterm.getName()) for bterm in net.getBTerms())


start = load(os.environ["START"])
final = load(os.environ["FINAL"])
signal = changed = rerouted = 0
names = []
for net in final.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    signal += 1
    before = start.findNet(net.getName())
    if before is None or members(before) != members(net):
        changed += 1
        continue
    if net.isSpecial() or before.isSpecial():
        continue
    if wire_shapes(before) != wire_shapes(net):
        rerouted += 1
        names.append(net.getName())
print(f"rerouted_nets: {signal} signal nets, {changed} with changed connections, "
      f"{rerouted} with the same connections routed again, {changed + rerouted} in all")
with open(os.environ.get("OUT", "build/rerouted_nets.txt"), "w") as out:
    out.write("".join(f"{name}\n" for name in names))
