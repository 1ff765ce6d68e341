# ============================================================================
# halo_intrusions.py
# Changed nets' wires inside the halos that the held ECO route keeps beside
# the nets of release 1.0's slowest paths
# ============================================================================
#
# Run in OpenROAD's Python:
#
#   START=build/demapper/final.odb FINAL=build/demapper_eco/patch.odb \
#       CRITICAL=build/demapper_eco/critical_nets.txt \
#       openroad -python -exit scripts/halo_intrusions.py
#
# The held route (make eco ECO_ROUTE=held, doc/eco.rst, section 2.5) puts a
# halo of HALO_UM (default 0.30 um) beside each wire segment of the nets
# named in CRITICAL whose connections did not change, on Metal3 to Metal5,
# as flow/py/eco_top.py does. This script rebuilds those halos from the
# start database and counts, in the final database, the wire segments of
# nets whose connections changed that lie on the same layer inside one of
# them. It prints the count of (critical net, changed
# net, layer) pairs and lists the first of them; it exits with an error
# when a file is missing or no halo was built.

import collections
import os
import sys

import odb


def load(path):
    if not os.path.exists(path):
        sys.exit(f"halo_intrusions: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def segments(net):
    wire = net.getWire()
    found = []
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def members(net):
    return frozenset((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()) \
        | frozenset(("PIN", bterm.getName()) for bterm in net.getBTerms())


if not os.path.exists(os.environ["CRITICAL"]):
    sys.exit(f"halo_intrusions: no net list {os.environ['CRITICAL']}")
start = load(os.environ["START"])
final = load(os.environ["FINAL"])
units = start.getDbUnitsPerMicron()
halo = round(float(os.environ.get("HALO_UM", "0.30")) * units)
tech = start.getDataBase().getTech()
horizontal = {name: tech.findLayer(name).getDirection() == "HORIZONTAL"
              for name in ("Metal3", "Metal4", "Metal5")}

BIN = 20000
halos = collections.defaultdict(list)
count = 0
for name in open(os.environ["CRITICAL"]).read().split():
    net = start.findNet(name)
    if net is None:
        sys.exit(f"halo_intrusions: critical net {name} is not in the start database")
    after = final.findNet(name)
    if after is None or members(after) != members(net):
        # a net whose connections changed is routed again, with no halo
        continue
    for layer, x1, y1, x2, y2 in segments(net):
        if layer not in horizontal:
            continue
        box = (x1, y1 - halo, x2, y2 + halo) if horizontal[layer] else (x1 - halo, y1, x2 + halo, y2)
        count += 1
        for gx in range(box[0] // BIN, box[2] // BIN + 1):
            for gy in range(box[1] // BIN, box[3] // BIN + 1):
                halos[(layer, gx, gy)].append(box + (name,))
if count == 0:
    sys.exit("halo_intrusions: no halo built")

pairs = set()
changed = 0
for net in final.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    before = start.findNet(net.getName())
    if before is not None and members(before) == members(net):
        continue
    changed += 1
    for layer, x1, y1, x2, y2 in segments(net):
        for gx in range(x1 // BIN, x2 // BIN + 1):
            for gy in range(y1 // BIN, y2 // BIN + 1):
                for hx1, hy1, hx2, hy2, owner in halos.get((layer, gx, gy), []):
                    if owner != net.getName() and x1 < hx2 and x2 > hx1 and y1 < hy2 and y2 > hy1:
                        pairs.add((owner, net.getName(), layer))
print(f"halo_intrusions: {count} halo boxes, {changed} nets with changed connections, "
      f"{len(pairs)} (critical net, changed net, layer) pairs inside a halo")
for owner, name, layer in sorted(pairs)[:20]:
    print(f"  {owner} {name} {layer}")
