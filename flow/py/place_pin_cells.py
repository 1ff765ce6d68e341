# ============================================================================
# place_pin_cells.py
# Moves SRAM pin registers and ties under their pins
# ============================================================================

import os
import sys

from openroad import Design, Tech

HALO_Y = 3.78
TIES = ("sg13g2_tiehi", "sg13g2_tielo")

# Each SRAM's pin edge faces a band or channel that holds its pin registers
# and ties. The placer sees no wall between the column's channels, so it
# leaves many of them on the far side of an SRAM, from where every wire must
# run round the column through the east band. Each cell that serves one SRAM
# pin alone is moved into the first row past the halo, under its pin. The
# read access leaves about 1 ns of the period, so a B_DOUT pin must drive its
# register over a few microns and no buffer.


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = int(round(HALO_Y * dbu))
    rows = [row.getBBox() for row in block.getRows()]

    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not srams:
        sys.exit("place_pin_cells: no SRAM in the design")

    def pin_cell(sram, iterm):
        """The cell that serves this SRAM pin alone, or None."""
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getBTerms():
            return None
        others = [pin for pin in net.getITerms() if pin.getInst() != sram]
        name = iterm.getMTerm().getName()
        if name.startswith("B_DOUT"):
            if len(others) != 1 or others[0].getMTerm().getName() != "D":
                names = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in others]
                sys.exit(f"place_pin_cells: {sram.getName()}/{name} drives {names}, not one register")
            return others[0].getInst()
        drivers = [pin for pin in others if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName() in TIES:
            return driver if len(others) == 1 else None
        # A register whose output reaches this SRAM only, besides the scan
        # input of the next flop in its chain.
        loads = [pin for pin in others if not pin.isOutputSignal()]
        if driver.findITerm("CLK") is not None and all(pin.getMTerm().getName() == "SCD" for pin in loads):
            return driver
        return None

    moved = {}
    for sram in srams:
        box = sram.getBBox()
        pins_south = sram.getOrient() == "R0"
        if pins_south:
            row_y = max(row.yMin() for row in rows if row.yMax() <= box.yMin() - halo)
        else:
            row_y = min(row.yMin() for row in rows if row.yMin() >= box.yMax() + halo)
        for iterm in sram.getITerms():
            cell = pin_cell(sram, iterm)
            if cell is None or cell.getName() in moved:
                continue
            width = cell.getMaster().getWidth()
            pin = iterm.getBBox()
            x = min(max((pin.xMin() + pin.xMax()) // 2 - width // 2, core.xMin()), core.xMax() - width)
            cell.setLocation(x, row_y)
            cell.setPlacementStatus("PLACED")
            moved[cell.getName()] = cell.getMaster().getName()

    registers = sum(1 for master in moved.values() if master not in TIES)
    print(f"place_pin_cells: {registers} registers and {len(moved) - registers} ties under the pins of {len(srams)} SRAMs")
    design.writeDb(os.environ["OUT"])


main()
