# ============================================================================
# check_floorplan.py
# Placed level against its floorplan and scan targets
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py --level LEVEL ...

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PARTITION = {
    "utilization": 0.52,
    # The floorplan is sized from the synthesized cells, and the routed
    # database is judged on its own cells.
    "utilization_tolerance": 0.015,
    "final_tolerance": 0.01,
    # Repair and port buffers may add up to 8 points before the clock tree.
    "placed_utilization_max": 0.60,
    "pin_channel_um": 70.0,
    "pin_layer": "Metal4",
    "orientations": {"sram0": "R0", "sram1": "R0", "sram2": "MX", "sram3": "MX"},
    "chains": {"clk_core": 4},
    "north_prefixes": ("client_",),
    "copy_spacing_um": 10.0,
    # The smallest accepted loop width (20 bits) and the frequency word.
    "triplicated_bits_min": 52,
}

TOP = {
    "partition_gap_um": 30.0,
    "side_gap_um": 20.0,
    "north_gap_um": 30.0,
    "channel_max_um": 40.0,
    "aspect": 4.0,
    "aspect_tolerance": 0.10,
    "chains": {"clk_core": 2, "clk_axi": 1, "clk_tref": 1},
    "west_prefixes": ("otu_data", "clk_core", "rst_core_n"),
    "north_pattern": re.compile(r"^client(\d)_"),
    "south_prefixes": ("s_axi_", "clk_axi", "rst_axi_n", "clk_tref", "rst_tref_n", "tref_sync", "scan_"),
    "east_part_prefixes": ("scan_",),
}

failures = []
lines = []


def check(condition, message):
    lines.append(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["client_partition", "demapper"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's summary")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--layers", required=True, help="the flow's signal routing layers, as Metal2-Metal5")
    parser.add_argument("--chains", required=True, help="the flow's chain setting, as clock:bit,bit ...")
    parser.add_argument("--stitched", action="store_true", help="trace the chains in the database")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so keep-outs and copy spacing are left to a later run")
    parser.add_argument("--final", action="store_true",
                        help="the database is the routed level, whose utilization is judged against the target")
    parser.add_argument("--report")
    args = parser.parse_args()

    missing = [path for path in (args.db, args.floorplan, args.limits) if not Path(path).is_file()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        print("FLOORPLAN FAIL")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(args.floorplan) as file:
        floorplan = json.load(file)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)

    die = block.getDieArea()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    check_legality(block, dbu, core, macros, cells)
    if args.final:
        check_routed(block)
    check_layers(block, args, limits)
    check_chain_setting(args.chains, PARTITION["chains"] if args.level == "client_partition" else TOP["chains"])
    if args.level == "client_partition":
        check_partition(block, dbu, die, core, macros, cells, floorplan, args.global_placement, args.final)
    else:
        check_top(block, dbu, die, macros)
    if args.stitched:
        check_chains(block, args.chains)

    lines.append(f"FLOORPLAN {'PASS' if not failures else 'FAIL'} ({len(failures)} failed)")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# Edges that only touch do not overlap. The halo edges are sums of floats,
# so a cell that abuts one can read a few picometres inside it.
TOUCH_UM = 0.001


def overlaps(a, b):
    return (a[0] < b[2] - TOUCH_UM and b[0] < a[2] - TOUCH_UM
            and a[1] < b[3] - TOUCH_UM and b[1] < a[3] - TOUCH_UM)


def check_legality(block, dbu, core, macros, cells):
    grid = block.getTech().getManufacturingGrid()
    core_um = box_um(core, dbu)
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        x, y = inst.getLocation()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {inst.getName()} is fixed")
        check(box[0] >= core_um[0] - 1e-6 and box[1] >= core_um[1] - 1e-6
              and box[2] <= core_um[2] + 1e-6 and box[3] <= core_um[3] + 1e-6, f"macro {inst.getName()} lies inside the core")
        check(x % grid == 0 and y % grid == 0, f"macro {inst.getName()} is on the manufacturing grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check(not overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)),
                  f"macros {first.getName()} and {second.getName()} do not overlap")

    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    check(not unplaced, f"every standard cell is placed ({len(unplaced)} not)")

    # Supply pins of every instance are on a supply net.
    open_supply = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    open_supply.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not open_supply, f"every supply pin is on its supply net ({len(open_supply)} open{', e.g. ' + open_supply[0] if open_supply else ''})")


# A net of one pin, such as an unused output, needs no wire.
def check_routed(block):
    connected = 0
    open_nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        connected += 1
        if net.getWire() is None:
            open_nets.append(net.getName())
    check(connected > 0 and not open_nets,
          f"the database is routed ({len(open_nets)} of {connected} signal nets have no wire"
          f"{', e.g. ' + open_nets[0] if open_nets else ''})")


def layer_number(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"check_floorplan: no layer {name}")
    return layer.getRoutingLevel()


def check_layers(block, args, limits):
    tech = block.getTech()
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer", top_layer)
    check(top_layer is not None, "the limits name a top routing layer")
    if top_layer is None:
        return
    lowest, highest = args.layers.split("-")
    check(highest == top_layer, f"the flow routes signals up to {highest}, the limit is {top_layer}")
    check(layer_number(tech, lowest) <= 2, f"the flow's lowest signal layer {lowest} is Metal2 or below")

    top_level = layer_number(tech, top_layer)
    supply_level = layer_number(tech, supply_layer)
    high_pins = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                limit = supply_level if term.getSigType() in ("POWER", "GROUND") else top_level
                if level > limit:
                    high_pins.append(term.getName())
    check(not high_pins, f"no pin lies above its layer limit ({', '.join(sorted(set(high_pins))[:5])})")

    high_supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > supply_level:
                    high_supply.add(wire.getTechLayer().getName())
    check(not high_supply, f"no supply wire lies above {supply_layer} ({', '.join(sorted(high_supply))})")


def check_chain_setting(setting, target):
    found = {}
    for entry in setting.split():
        clock, bits = entry.split(":")
        found[clock] = len(bits.split(","))
    check(found == target, f"the flow's chains {found} are the target {target}")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def skip(message):
    lines.append(f"skip  {message} (judged after detailed placement)")


def is_filler(master):
    return master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_"))


def union_area(boxes):
    """Area covered by boxes that may overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def check_partition(block, dbu, die, core, macros, cells, floorplan, unlegalized, final):
    target = PARTITION
    halo_x, halo_y = floorplan["halo_um"]
    core_um = box_um(core, dbu)
    die_um = box_um(die, dbu)

    # Utilization over the core less the SRAMs and their halos
    blocked = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        blocked.append([max(box[0] - halo_x, core_um[0]), max(box[1] - halo_y, core_um[1]),
                        min(box[2] + halo_x, core_um[2]), min(box[3] + halo_y, core_um[3])])
    core_area = (core_um[2] - core_um[0]) * (core_um[3] - core_um[1])
    free_area = core_area - union_area(blocked)
    counted = [inst for inst in cells if inst.isPlaced() and not is_filler(inst.getMaster())]
    fillers = [inst for inst in cells if is_filler(inst.getMaster())]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted) / dbu ** 2
    filler_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in fillers) / dbu ** 2
    placed = cell_area / free_area
    planned = floorplan["utilization"]
    lines.append(f"note  {len(counted)} placed cells take {cell_area:.1f} um2, ties, buffers and antenna diodes included; "
                 f"{len(fillers)} fill and decap cells ({filler_area:.1f} um2) are left out")
    lines.append(f"note  free core {free_area:.1f} um2 is the core ({core_area:.1f} um2) less the SRAMs and their halos "
                 f"({halo_x:.2f} um in x, {halo_y:.2f} um in y)")
    if final:
        lines.append(f"note  floorplan utilization {100 * planned:.1f}% of the synthesized cells")
        check(abs(placed - target["utilization"]) <= target["final_tolerance"] + 1e-9,
              f"utilization {100 * placed:.1f}% of the final database is {100 * target['utilization']:.0f}% "
              f"within {100 * target['final_tolerance']:.1f} point")
    else:
        check(abs(planned - target["utilization"]) <= target["utilization_tolerance"],
              f"floorplan utilization {100 * planned:.1f}% is {100 * target['utilization']:.0f}% within {100 * target['utilization_tolerance']:.1f} points")
        check(placed <= target["placed_utilization_max"],
              f"placed utilization {100 * placed:.1f}% is at most {100 * target['placed_utilization_max']:.0f}%")

    # SRAM column
    srams = {}
    for inst in macros:
        match = re.search(r"(sram\d)$", inst.getName())
        if match:
            srams[match.group(1)] = inst
    check(sorted(srams) == sorted(target["orientations"]), f"the SRAMs are {', '.join(sorted(target['orientations']))}")
    if sorted(srams) != sorted(target["orientations"]):
        return
    for name, orient in target["orientations"].items():
        check(srams[name].getOrient() == orient, f"{name} is placed {orient} ({srams[name].getOrient()})")
    boxes = {name: box_um(inst.getBBox(), dbu) for name, inst in srams.items()}
    check(all(abs(box[0] - core_um[0]) < 1e-3 for box in boxes.values()), "the SRAMs stand in one column on the west edge of the core")
    order = sorted(boxes, key=lambda name: boxes[name][1])
    check(order == ["sram0", "sram1", "sram2", "sram3"], f"the SRAMs run sram0 to sram3 from south to north ({' '.join(order)})")
    for lower, upper in [("sram0", "sram1"), ("sram2", "sram3")]:
        gap = boxes[upper][1] - boxes[lower][3]
        check(gap >= target["pin_channel_um"] - 1e-3, f"the pin channel between {lower} and {upper} is {gap:.2f} um, at least {target['pin_channel_um']:.0f}")
    back = boxes["sram2"][1] - boxes["sram1"][3]
    check(back <= 2 * halo_y + 3.78 + 1e-3, f"sram1 and sram2 stand back to back ({back:.2f} um apart)")

    # Keep-outs: no cell in a halo
    if unlegalized:
        skip("no standard cell lies in an SRAM or its halo")
    else:
        inside = [inst.getName() for inst in cells
                  if any(overlaps(box_um(inst.getBBox(), dbu), box) for box in blocked)]
        check(not inside, f"no standard cell lies in an SRAM or its halo ({len(inside)} do)")

    # Supply: Metal5 straps only over the SRAMs. Short pieces are the landing
    # pads of the via stacks from the rails to TopMetal1.
    stray = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "Metal5":
                    continue
                box = [wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu]
                if max(box[2] - box[0], box[3] - box[1]) < 10.0:
                    continue
                if not any(box[0] >= b[0] - 1e-3 and box[2] <= b[2] + 1e-3 and box[1] >= b[1] - 1e-3 and box[3] <= b[3] + 1e-3 for b in blocked):
                    stray += 1
    check(stray == 0, f"Metal5 supply straps lie over the SRAMs only ({stray} elsewhere)")

    # Pins
    wrong_side = []
    wrong_layer = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        if not pins:
            wrong_side.append(term.getName())
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        north = term.getName().startswith(target["north_prefixes"])
        on_edge = box.yMax() == die.yMax() if north else box.yMin() == die.yMin()
        if not on_edge:
            wrong_side.append(term.getName())
        if layer != target["pin_layer"]:
            wrong_layer.append(term.getName())
    check(not wrong_side, f"client_ pins are on the north edge and every other pin on the south ({' '.join(wrong_side[:5])})")
    check(not wrong_layer, f"every signal pin is on {target['pin_layer']} ({' '.join(wrong_layer[:5])})")
    # Copies of each triplicated bit
    copies = {}
    for inst in cells:
        found = re.findall(r"copy([012])", inst.getName())
        if len(found) == 1 and inst.getMaster().getName().startswith("sg13g2_sdf"):
            key = re.sub(r"copy[012]", "copy#", inst.getName()).split("$")[0]
            box = inst.getBBox()
            copies.setdefault(key, []).append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    # The spacing is the gap between cell outlines.
    def gap(a, b):
        dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
        dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
        return (dx ** 2 + dy ** 2) ** 0.5

    closest = min((gap(a, b) for places in copies.values() for i, a in enumerate(places) for b in places[i + 1:]),
                  default=0.0)
    complete = [key for key, places in copies.items() if len(places) == 3]
    check(len(complete) == len(copies) and len(complete) >= target["triplicated_bits_min"],
          f"{len(complete)} triplicated bits have all three copies, at least {target['triplicated_bits_min']}")
    if unlegalized:
        skip(f"copies of a bit are at least {target['copy_spacing_um']:.0f} um apart")
    else:
        check(closest >= target["copy_spacing_um"], f"copies of a bit are at least {target['copy_spacing_um']:.0f} um apart, outline to outline (closest {closest:.1f})")

    clock = block.findBTerm("clk_core")
    if clock is not None and clock.getBPins():
        center = (clock.getBPins()[0].getBBox().xCenter() / dbu - die_um[0]) / (die_um[2] - die_um[0])
        check(abs(center - 0.5) <= 0.02, f"clk_core is at the middle of the south edge ({100 * center:.1f}% of the width)")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(block, dbu, die, macros):
    target = TOP
    die_um = box_um(die, dbu)
    width = die_um[2] - die_um[0]
    height = die_um[3] - die_um[1]
    aspect = width / height
    check(abs(aspect / target["aspect"] - 1) <= target["aspect_tolerance"], f"outline {width:.0f} x {height:.0f} um is about 4:1 ({aspect:.2f})")

    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "client_partition"),
                        key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    check(names == ["u_client0", "u_client1", "u_client2", "u_client3"], f"partitions u_client0 to u_client3 stand west to east ({' '.join(names)})")
    if len(partitions) != 4:
        return
    boxes = [box_um(inst.getBBox(), dbu) for inst in partitions]
    check(all(inst.getOrient() == "R0" for inst in partitions), "every partition is placed R0")
    check(len({round(box[1], 3) for box in boxes}) == 1, "the partitions stand in one row")
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    check(all(abs(gap - target["partition_gap_um"]) < 0.5 for gap in gaps), f"partitions are {target['partition_gap_um']:.0f} um apart ({', '.join(f'{gap:.2f}' for gap in gaps)})")
    west = boxes[0][0] - die_um[0]
    east = die_um[2] - boxes[3][2]
    north = die_um[3] - boxes[0][3]
    check(abs(west - target["side_gap_um"]) < 0.5 and abs(east - target["side_gap_um"]) < 0.5,
          f"partitions are {target['side_gap_um']:.0f} um from the west and east edges ({west:.2f}, {east:.2f})")
    check(abs(north - target["north_gap_um"]) < 0.5, f"partitions are {target['north_gap_um']:.0f} um from the north edge ({north:.2f})")
    check(max(gaps + [west, east, north]) <= target["channel_max_um"], f"no channel is wider than {target['channel_max_um']:.0f} um")

    strip_top = boxes[0][1]
    wrong = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        if not term.getBPins():
            wrong.append(name)
            continue
        box = box_um(term.getBPins()[0].getBBox(), dbu)
        client = target["north_pattern"].match(name)
        if name.startswith(target["west_prefixes"]):
            good = box[0] == die_um[0] and box[3] <= strip_top
        elif client:
            partition = boxes[int(client.group(1))]
            good = box[3] == die_um[3] and partition[0] <= box[0] and box[2] <= partition[2]
        elif name.startswith(target["south_prefixes"]):
            good = box[1] == die_um[1]
            if name.startswith(target["east_part_prefixes"]):
                good = good and box[0] >= die_um[0] + width / 2
        else:
            good = False
        if not good:
            wrong.append(name)
    check(not wrong, f"ports stand on their sides: line input southwest, clients north above their partition, AXI, time reference and scan south ({' '.join(wrong[:5])})")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def clock_root(net, depth=0):
    for term in net.getBTerms():
        return term.getName()
    if depth > 64:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for pin in iterm.getInst().getITerms():
                if pin.isInputSignal() and pin.getNet() is not None and pin.getMTerm().getName() in ("A", "CLK", "GATE"):
                    return clock_root(pin.getNet(), depth + 1)
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))


def next_on_chain(net, end, scan_flops):
    """The scan flop or the scan output that a chain net reaches through buffers."""
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        if end in current.getBTerms():
            return None, True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and inst.getName() in scan_flops:
                return inst, False
            if pin == "A" and is_buffer(inst) and inst.findITerm("X").getNet() is not None:
                queue.append(inst.findITerm("X").getNet())
    return None, False


def check_chains(block, setting):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    seen = set()
    lengths = {}
    for entry in setting.split():
        clock, bits = entry.split(":")
        for bit in bits.split(","):
            port = block.findBTerm(f"scan_in[{bit}]")
            end = block.findBTerm(f"scan_out[{bit}]")
            if port is None or end is None or port.getNet() is None:
                check(False, f"chain {bit} has its scan ports")
                continue
            net = port.getNet()
            chain = []
            reached = False
            for _ in range(len(scan_flops) + 1):
                follower, at_end = next_on_chain(net, end, scan_flops)
                if at_end:
                    reached = True
                    break
                if follower is None:
                    break
                chain.append(follower)
                net = follower.findITerm("Q").getNet()
                if net is None:
                    break
            roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
            check(reached and chain, f"chain {bit} runs from scan_in[{bit}] to scan_out[{bit}] ({len(chain)} flops)")
            check(roots == {clock}, f"chain {bit} is clocked by {clock} only ({', '.join(sorted(str(root) for root in roots))})")
            if chain:
                check("stage1" not in chain[-1].getName(), f"chain {bit} does not end on a synchronizer's first stage")
            twice = [inst.getName() for inst in chain if inst.getName() in seen]
            check(not twice, f"chain {bit} shares no flop with another chain")
            seen.update(inst.getName() for inst in chain)
            lengths[bit] = len(chain)
    missing = scan_flops - seen
    check(not missing, f"every scan flop is on a chain ({len(missing)} are not)")
    # Chains of one clock are cut to equal lengths.
    for entry in setting.split():
        clock, bits = entry.split(":")
        sizes = [lengths[bit] for bit in bits.split(",") if bit in lengths]
        if len(sizes) > 1:
            check(max(sizes) - min(sizes) <= max(2, max(sizes) // 50),
                  f"chains on {clock} are balanced ({min(sizes)} to {max(sizes)} flops)")


main()
