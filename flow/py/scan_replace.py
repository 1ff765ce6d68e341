# ============================================================================
# scan_replace.py
# Swaps every flop for its scan twin
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

tech = Tech()
for lef in os.environ["LEFS"].split():
    tech.readLef(lef)
for lib in os.environ["LIBS"].split():
    tech.readLiberty(lib)

design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link(os.environ["DESIGN"])
block = design.getBlock()
db = tech.getDB()

# ABC's buffers are left to the placer's own repair.
design.evalTclString("remove_buffers")

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    sys.exit("scan_replace: no scan_en port")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(enable_net)

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A new instance takes the old one's name and nets, because the scan twin has
# two more pins and odb swaps only masters with equal pins. The scan input
# stays open until the chains are stitched after global placement.
swapped = 0
other = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if name in SCAN_TWIN.values():
        continue
    if name not in SCAN_TWIN:
        if design.isSequential(master):
            other[name] = other.get(name, 0) + 1
        continue
    twin = db.findMaster(SCAN_TWIN[name])
    if twin is None:
        sys.exit(f"scan_replace: no master {SCAN_TWIN[name]}")
    instance_name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, instance_name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SCE").connect(enable_net)
    swapped += 1

if other:
    sys.exit("scan_replace: sequential cells without a scan twin: "
             + ", ".join(f"{count} {name}" for name, count in sorted(other.items())))

print(f"scan_replace: {swapped} flops swapped")
design.writeDb(os.environ["OUT"])
