# ============================================================================
# scan_enable_tied_low.py
# deliberate test bug: one chain flop's scan enable tied low
# ============================================================================

# Run as: openroad -python -exit tests/faults/scan_enable_tied_low.py

from openroad import Design, Tech

DATABASE = "build/client_partition/final.odb"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()

# The flop that scan_in[0] reaches first, through buffers.
net = block.findBTerm("scan_in[0]").getNet()
flop = None
for _ in range(16):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    if scan:
        flop = scan[0].getInst()
        break
    net = loads[0].getInst().findITerm("X").getNet()
if flop is None:
    raise SystemExit("scan_enable_tied_low: no flop found on chain 0")

low = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tielo")
enable = flop.findITerm("SCE")
enable.disconnect()
enable.connect(low.findITerm("L_LO").getNet())
design.writeDb(DATABASE)
print(f"scan_enable_tied_low: {flop.getName()}/SCE tied to {low.getName()}")
