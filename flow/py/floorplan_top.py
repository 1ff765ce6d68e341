# ============================================================================
# floorplan_top.py
# Top outline, partition row, strip and ports
# ============================================================================

import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Gaps around the partitions in um, which are the top's channels
PARTITION_GAP = 30.0
SIDE_GAP = 20.0
NORTH_GAP = 30.0

# The strip under the partitions holds the top's logic. It is at least
# 160 um high and grows where the top's cells would fill more than 35% of it,
# because the strip also carries every wire between the top and the
# partitions.
STRIP_MIN = 160.0
STRIP_UTILIZATION = 0.35

MARGIN = 3.78
HALO = 3.78

# Ports
EDGE_LAYER = {"west": "Metal3", "south": "Metal4", "north": "Metal4"}

# The core clock's trunk leaves its pin eastwards on Metal5, so the pin is
# on Metal5 too, and no clock trunk wire runs below Metal4.
PORT_LAYER = {"clk_core": "Metal5"}
PIN_PITCH = {"west": 1.26, "south": 1.44, "north": 1.44}
PIN_WIDTH = 0.20
# Each clock port is its trunk's first segment, so it takes the trunk rule's
# twice minimum width.
CLOCK_PORTS = {"clk_core", "clk_axi", "clk_tref"}
CLOCK_PIN_WIDTH = 0.40
PIN_LENGTH = 0.80
GROUP_GAP = 4.80

# South groups from west to east, each centered at a fraction of the edge.
SOUTH_GROUPS = [
    ("clk_axi rst_axi_n s_axi_", 0.40),
    ("clk_tref rst_tref_n tref_sync", 0.55),
    ("scan_", 0.85),
]
WEST_GROUP = "clk_core rst_core_n otu_data"


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return steps * grid


def bit_order(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def to_dbu(value):
        return int(round(value * dbu))

    # ------------------------------------------------------------------------
    # Partitions and cell area
    # ------------------------------------------------------------------------

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "client_partition"),
                        key=lambda inst: inst.getName())
    names = [inst.getName() for inst in partitions]
    if names != ["u_client0", "u_client1", "u_client2", "u_client3"]:
        sys.exit(f"floorplan_top: expected u_client0 to u_client3, found {names}")
    master = partitions[0].getMaster()
    partition_width = master.getWidth() / dbu
    partition_height = master.getHeight() / dbu
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu ** 2

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    # The partitions' pins lie on the 0.48 um Metal4 grid of their own
    # origin, so each origin sits on the top's grid too: the first at the
    # side gap and the pitch rounded up to 0.48 um, the row on a row edge.
    # Off the grid, the top reached two partition clock pins by minimum-width
    # Metal4 jogs (run T7).
    first_x = snap(SIDE_GAP, SITE_WIDTH, up=True)
    pitch = snap(partition_width + PARTITION_GAP, SITE_WIDTH, up=True)
    die_width = snap(first_x + 3 * pitch + partition_width + SIDE_GAP, SITE_WIDTH, up=True)
    strip = max(STRIP_MIN, cell_area / STRIP_UTILIZATION / (die_width - 2 * MARGIN))
    strip = snap(strip, ROW_HEIGHT, up=True)
    die_height = snap(strip + partition_height + NORTH_GAP, ROW_HEIGHT, up=True)

    design.evalTclString(
        f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.2f} {die_height:.2f}}} "
        f"-core_area {{{MARGIN:.2f} {MARGIN:.2f} {die_width - MARGIN:.2f} {die_height - MARGIN:.2f}}}")
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
        design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
    design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
    design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

    # ------------------------------------------------------------------------
    # Partition row
    # ------------------------------------------------------------------------

    # The row hangs 30 um below the north edge, so the strip takes whatever
    # the rounding of the outline adds.
    row_y = math.floor((die_height - NORTH_GAP - partition_height) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    origins = {}
    for index, inst in enumerate(partitions):
        x = first_x + index * pitch
        inst.setOrient("R0")
        inst.setLocation(to_dbu(x), to_dbu(row_y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        odb.dbBlockage_create(block, box.xMin() - to_dbu(HALO), box.yMin() - to_dbu(HALO),
                              box.xMax() + to_dbu(HALO), box.yMax() + to_dbu(HALO))
        origins[inst.getName()] = (box.xMin() / dbu, box.yMin() / dbu)
    # Rows are left only in the strip and the north channel. The side channels
    # and those between the partitions carry wires alone, and rows there would
    # need straps of their own.
    band_bottom = to_dbu(row_y - HALO)
    band_top = to_dbu(row_y + partition_height + HALO)
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() > band_bottom and box.yMin() < band_top:
            odb.dbRow_destroy(row)

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    placed = set()

    def make_pin(name, edge, position):
        layer = block.getTech().findLayer(PORT_LAYER.get(name, EDGE_LAYER[edge]))
        pin = odb.dbBPin_create(terms[name])
        half = to_dbu((CLOCK_PIN_WIDTH if name in CLOCK_PORTS else PIN_WIDTH) / 2)
        depth = to_dbu(PIN_LENGTH)
        center = to_dbu(position)
        if edge == "west":
            odb.dbBox_create(pin, layer, 0, center - half, depth, center + half)
        elif edge == "south":
            odb.dbBox_create(pin, layer, center - half, 0, center + half, depth)
        else:
            top = to_dbu(die_height)
            odb.dbBox_create(pin, layer, center - half, top - depth, center + half, top)
        pin.setPlacementStatus("FIRM")
        placed.add(name)

    def members(prefixes):
        found = []
        for prefix in prefixes.split():
            group = sorted((name for name in terms if name.startswith(prefix) and name not in placed), key=bit_order)
            if not group:
                sys.exit(f"floorplan_top: no port starts with {prefix}")
            found.extend(group)
        return found

    # Line input and core clock at the southwest corner, from the strip's
    # south end upwards, on the track grid of the horizontal layer.
    west = members(WEST_GROUP)
    start = snap(strip / 2 - (len(west) - 1) * PIN_PITCH["west"] / 2, 0.42, up=True)
    if start + (len(west) - 1) * PIN_PITCH["west"] > strip:
        sys.exit("floorplan_top: the line input does not fit beside the strip")
    for index, name in enumerate(west):
        make_pin(name, "west", start + index * PIN_PITCH["west"])

    # Client ports straight above their partition's own client pins.
    pattern = re.compile(r"^client(\d)_(.*)$")
    for name in list(terms):
        match = pattern.match(name)
        if not match:
            continue
        partition = partitions[int(match.group(1))]
        mterm = master.findMTerm(f"client_{match.group(2)}")
        if mterm is None:
            sys.exit(f"floorplan_top: the partition has no pin client_{match.group(2)}")
        x = origins[partition.getName()][0] + mterm.getBBox().xCenter() / dbu
        make_pin(name, "north", snap(x, SITE_WIDTH))

    # AXI4-Lite, time reference and scan on the south edge
    cursor = 0.0
    for prefixes, anchor in SOUTH_GROUPS:
        group = members(prefixes)
        span = (len(group) - 1) * PIN_PITCH["south"]
        first = snap(max(die_width * anchor - span / 2, cursor), SITE_WIDTH, up=True)
        for index, name in enumerate(group):
            make_pin(name, "south", first + index * PIN_PITCH["south"])
        cursor = first + span + GROUP_GAP

    unplaced = sorted(set(terms) - placed)
    if unplaced:
        sys.exit(f"floorplan_top: ports with no place: {' '.join(unplaced[:10])}")

    # ------------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------------

    summary = {
        "die_um": [die_width, die_height],
        "aspect": die_width / die_height,
        "strip_um": row_y - HALO,
        "partition_um": [partition_width, partition_height],
        "partitions": origins,
        "cell_area_um2": cell_area,
        "strip_utilization": cell_area / ((die_width - 2 * MARGIN) * (row_y - HALO - MARGIN)),
        "halo_um": HALO,
    }
    with open(os.environ["SUMMARY"], "w") as file:
        json.dump(summary, file, indent=2)
    print(f"floorplan_top: die {die_width:.2f} x {die_height:.2f} um ({summary['aspect']:.2f}:1), "
          f"strip {summary['strip_um']:.1f} um, cells {cell_area:.0f} um2")

    design.writeDb(os.environ["OUT"])


main()
