# ============================================================================
# column_detours.py
# Buffers nets that would cross the SRAM column
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

HALO_X = 4.80
HALO_Y = 3.78
DETOUR_CELL = "sg13g2_buf_4"
DETOUR_OFFSET = 10.0
PASSES = 3
MOUTH_STEPS = 40

# The SRAMs block Metal1 to Metal4, so no vertical track crosses the column.
# A net whose pins all lie west of the column's east edge, on both sides of
# an SRAM, must run around it through the east band, which lies outside its
# bounding box, and the global router does not search there. Such a net gets
# a buffer in the east band at the mouth of each band or channel other than
# its driver's, and the buffer drives the loads there.


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()
    master = db.findMaster(DETOUR_CELL)

    # Repair may size a buffer up in place, and the legalizer cannot move a
    # fixed one, so each is given the room of the widest buffer.
    widest = db.findMaster("sg13g2_buf_16").getWidth()

    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getBBox().yMin())
    if not srams:
        sys.exit("column_detours: no SRAM in the design")
    column_right = max(inst.getBBox().xMax() for inst in srams) + int(HALO_X * dbu)
    centers = [(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in srams]
    spans = [(inst.getBBox().yMin() - int(HALO_Y * dbu), inst.getBBox().yMax() + int(HALO_Y * dbu)) for inst in srams]
    core = block.getCoreArea()
    rows = list(block.getRows())

    # Sites held by the buffers of an earlier run, each with the room of
    # the widest buffer.
    taken = {}
    for inst in block.getInsts():
        if inst.getName().startswith("detour_"):
            x, y = inst.getLocation()
            taken.setdefault(y, []).append((x, x + widest))

    def site_at(x, y, low, high):
        """The free site nearest (x, y) on a row between low and high, at x or east of it, and the row."""
        candidates = [row for row in rows if row.getBBox().xMin() <= x < row.getBBox().xMax()]
        # A cell that global placement left over an SRAM has no rows in its
        # slot, and its buffer takes the nearest row instead.
        inside = [row for row in candidates if low <= row.getBBox().yMin() and row.getBBox().yMax() <= high]
        candidates = inside or candidates
        candidates.sort(key=lambda row: abs(row.getBBox().yMin() - y))
        for step in range(MOUTH_STEPS):
            for row in candidates:
                box = row.getBBox()
                pitch = row.getSite().getWidth()
                site = box.xMin() + -(-(x - box.xMin()) // pitch) * pitch + step * (widest + pitch)
                span = (site, site + widest + pitch)
                used = taken.setdefault(box.yMin(), [])
                if span[1] <= box.xMax() and all(span[1] <= start or end <= span[0] for start, end in used):
                    used.append(span)
                    return site, row
        sys.exit(f"column_detours: no free site near ({x / dbu:.2f}, {y / dbu:.2f})")

    def slot_of(pin):
        """None east of the column, else the number of SRAMs below the pin."""
        box = pin.getBBox()
        if (box.xMin() + box.xMax()) // 2 >= column_right:
            return None
        middle = (box.yMin() + box.yMax()) // 2
        return sum(1 for center in centers if center < middle)

    def is_driver(pin):
        if isinstance(pin, odb.dbITerm):
            return pin.isOutputSignal()
        return pin.getIoType() == "INPUT"

    def crossing(net):
        """The net's pins by slot west of the column when they lie in more than one, else None."""
        slots = {}
        for pin in list(net.getITerms()) + list(net.getBTerms()):
            slots.setdefault(slot_of(pin), []).append(pin)
        if len([slot for slot in slots if slot is not None]) < 2:
            return None
        return slots

    def slot_range(slot):
        if slot == 0:
            return core.yMin(), spans[0][0]
        if slot == len(srams):
            return spans[-1][1], core.yMax()
        return spans[slot - 1][1], spans[slot][0]

    def nets():
        return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]

    def clock_input(net):
        return any(pin.getMTerm().getSigType() == "CLOCK" for pin in net.getITerms())

    # The clock is checked once its tree stands, whose nets are marked CLOCK.
    def crossing_nets():
        return [net.getName() for net in nets() if crossing(net) is not None
                and (net.getSigType() == "CLOCK" or not clock_input(net))]

    # The blockages over the SRAM pin channels steer global placement only.
    for blockage in list(block.getBlockages()):
        if blockage.isSoft() or blockage.getMaxDensity() > 0.0:
            odb.dbBlockage_destroy(blockage)

    # After the last repair no buffer is added, since it would drive an
    # unrepaired net. Repair puts some of its buffers on Steiner points over
    # an SRAM or in a channel, from where the legalizer can move them into
    # another band than their net's. Each buffer on a crossing net is moved
    # just east of the column instead, which never makes a net cross, and
    # the stage fails on any net that still crosses.
    if os.environ.get("SETTLE") == "1":
        moved = set()
        for name in crossing_nets():
            for pin in block.findNet(name).getITerms():
                inst = pin.getInst()
                if (inst.getName() in moved or inst.getPlacementStatus() == "FIRM"
                        or not inst.getMaster().getName().startswith("sg13g2_buf_") or slot_of(pin) is None):
                    continue
                inst.setLocation(column_right + int(HALO_X * dbu), inst.getLocation()[1])
                moved.add(inst.getName())
        if moved:
            design.evalTclString("detailed_placement")
        left = crossing_nets()
        print(f"column_detours: {len(moved)} repair buffers moved east of the column, {len(left)} nets cross it")
        if left:
            sys.exit(f"column_detours: nets cross the column after repair: {' '.join(left[:20])}")
        design.evalTclString("check_placement")
        design.writeDb(os.environ["OUT"])
        return

    # A second run numbers its buffers after those of the first.
    count = sum(1 for inst in block.getInsts() if inst.getName().startswith("detour_"))
    first = count

    # Legalizing around the new buffers can push a cell at the column's edge
    # to its far side, so the search repeats until no net is left.
    for number in range(PASSES):
        added = 0
        for net in nets():
            # Clock nets are the trunk script's and the tree builder's.
            if net.getSigType() == "CLOCK" or clock_input(net):
                continue
            slots = crossing(net)
            if slots is None:
                continue
            drivers = [(pin, slot) for slot, pins in slots.items() for pin in pins if is_driver(pin)]
            if len(drivers) != 1:
                continue

            # The driver keeps the loads of its own slot, or with a driver east
            # of the column those of its largest slot. Every other slot gets a
            # buffer of its own, so that no part of the net runs up the column.
            kept = drivers[0][1]
            if kept is None:
                kept = max((slot for slot in slots if slot is not None), key=lambda slot: (len(slots[slot]), slot))
            for slot, pins in sorted(slots.items(), key=lambda item: (item[0] is None, item[0])):
                if slot is None or slot == kept:
                    continue
                low, high = slot_range(slot)
                middle = sum((pin.getBBox().yMin() + pin.getBBox().yMax()) // 2 for pin in pins) // len(pins)
                x, row = site_at(column_right + int(DETOUR_OFFSET * dbu), middle, low, high)

                # An instance and a net of one name make the written Verilog
                # illegal, so the output net has a name of its own.
                buffer = odb.dbInst_create(block, master, f"detour_{count}")
                output = odb.dbNet_create(block, f"detour_net_{count}")
                buffer.findITerm("A").connect(net)
                buffer.findITerm("X").connect(output)
                for pin in pins:
                    if not isinstance(pin, odb.dbITerm):
                        sys.exit(f"column_detours: port {pin.getName()} is a load across the column")
                    pin.disconnect()
                    pin.connect(output)

                # The buffers are fixed, so that later legalization keeps
                # them east of the column. A fixed cell keeps its orientation,
                # which must be the row's, or its rails short VDD to VSS.
                buffer.setOrient(row.getOrient())
                buffer.setLocation(x, row.getBBox().yMin())
                buffer.setPlacementStatus("FIRM")
                count += 1
                added += 1
        print(f"column_detours: pass {number}, {added} buffers")
        if added == 0:
            break
        design.evalTclString("detailed_placement")

    left = crossing_nets()
    print(f"column_detours: {count - first} nets buffered around the SRAM column, {len(left)} left")
    if left:
        sys.exit(f"column_detours: nets still cross the column: {' '.join(left[:20])}")

    design.evalTclString("check_placement")
    design.evalTclString("global_connect")
    design.writeDb(os.environ["OUT"])


main()
