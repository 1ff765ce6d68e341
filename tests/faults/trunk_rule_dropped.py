# ============================================================================
# trunk_rule_dropped.py
# deliberate test bug: a partition clock net without the trunk rule
# ============================================================================

# Run as: openroad -python -exit tests/faults/trunk_rule_dropped.py

from openroad import Design, Tech

DATABASE = "build/demapper/final.odb"

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
pins = [iterm for inst in block.getInsts() if inst.getMaster().getName() == "client_partition"
        for iterm in inst.getITerms() if iterm.getMTerm().getName() == "clk_core"]
net = sorted(pins, key=lambda iterm: iterm.getInst().getName())[-1].getNet()
net.setNonDefaultRule(None)
design.writeDb(DATABASE)
print(f"trunk_rule_dropped: {net.getName()} has no rule")
