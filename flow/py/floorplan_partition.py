# ============================================================================
# floorplan_partition.py
# Partition outline, SRAM column, keep-outs and pins
# ============================================================================

import json
import math
import os
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.52

# The clock tree, repair and hold buffers added 13.8% to the synthesized
# cell area in run P7 (433,587 to 493,613 um2), and fanout trees of buf_2
# and up add 1.5% more. The core is sized so that the final cells, not the
# synthesized ones, fill 52% of the free area.
FINAL_GROWTH = 1.153

# The specification's die area goal of the partition. Where the target
# utilization would give a larger outline, the free area is cut until the
# outline fits, and the utilization rises above the target by as much.
DIE_AREA_MAX = 1402000.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# The four partitions in a row set the top's outline of about 4:1, with the
# top's 160 um strip under them, 30 um between them and from the north edge,
# and 20 um from the west and east edges.
TOP_ASPECT = 4.0
TOP_STRIP = 160.0
TOP_GAPS_X = 3 * 30.0 + 2 * 20.0
TOP_GAPS_Y = 30.0

# Bands and gaps in um
SOUTH_BAND_MIN = 150.0
NORTH_BAND = 80.0
PIN_CHANNEL = 70.0
EAST_BAND_MIN = 150.0
HALO_X = 4.80
HALO_Y = 3.78
MARGIN_X = 4.80
MARGIN_Y = 7.56

# Pins
PIN_LAYER = "Metal4"
PIN_PITCH = 1.44
PIN_WIDTH = 0.20
# The clock pin is the trunk's first segment, so it takes the trunk rule's
# twice minimum width.
CLOCK_PIN = "clk_core"
CLOCK_PIN_WIDTH = 0.40
PIN_LENGTH = 0.80
GROUP_GAP = 4.80

# Pin groups from west to east, each centered at a fraction of the edge. The
# client pins are centered over the east band, which holds the gearbox.
SOUTH_PINS = [
    ("trib_", 0.30),
    ("rst_core_n", 0.45),
    ("clk_core", 0.50),
    ("time_", 0.58),
    ("cfg_", 0.70),
    ("sts_", 0.85),
    ("scan_", 0.96),
]
NORTH_PINS = [
    ("client_", None),
]


def plan_outline(free_area, blocked, column_height, column_width, sram_height):
    # Top width = 4 partition widths + gaps, top height = partition height +
    # strip + gap, so the core width is ratio * (core height + rise) - shift.
    ratio = TOP_ASPECT / 4
    rise = 2 * MARGIN_Y + TOP_STRIP + TOP_GAPS_Y
    shift = 2 * MARGIN_X + TOP_GAPS_X / 4
    linear = ratio * rise - shift
    core_height = (-linear + math.sqrt(linear ** 2 + 4 * ratio * (free_area + blocked))) / (2 * ratio)
    south_band = core_height - column_height - NORTH_BAND
    if south_band < SOUTH_BAND_MIN:
        print(f"floorplan: south band of {south_band:.1f} um raised to {SOUTH_BAND_MIN} um")
        south_band = SOUTH_BAND_MIN
    core_height = south_band + column_height + NORTH_BAND
    east_band = (free_area + blocked) / core_height - column_width
    if east_band < EAST_BAND_MIN:
        print(f"floorplan: east band of {east_band:.1f} um raised to {EAST_BAND_MIN} um")
        east_band = EAST_BAND_MIN
    core_width = snap(column_width + east_band, SITE_WIDTH, up=True)

    # From south to north: south band, SRAM0 and SRAM1 with their pins facing
    # south, SRAM2 and SRAM3 mirrored with their pins facing north, north band.
    # A 70 um channel lies under SRAM1 and over SRAM2, and SRAM1 and SRAM2 sit
    # back to back with only their two halos between them.
    core_x = MARGIN_X
    core_y = MARGIN_Y
    column = []
    y = snap(south_band + HALO_Y, ROW_HEIGHT, up=True)
    for index, gap in enumerate([PIN_CHANNEL, 2 * HALO_Y, PIN_CHANNEL, None]):
        column.append((index, y, "R0" if index < 2 else "MX"))
        if gap is not None:
            y = snap(y + sram_height + gap, ROW_HEIGHT, up=True)
    core_height = snap(y + sram_height + HALO_Y + NORTH_BAND, ROW_HEIGHT, up=True)

    # The rows round the height up, so the width is taken again from the area.
    core_width = max(snap((free_area + blocked) / core_height, SITE_WIDTH), column_width + EAST_BAND_MIN)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    return die_width, die_height, core_x, core_y, core_width, core_height, column


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else round(steps)
    return steps * grid


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def to_dbu(value):
        return int(round(value * dbu))

    # ------------------------------------------------------------------------
    # Cell area and SRAMs
    # ------------------------------------------------------------------------

    cell_area = 0.0
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams.append(inst)
        else:
            cell_area += master.getWidth() * master.getHeight() / dbu ** 2
    srams.sort(key=lambda inst: inst.getName())
    names = [inst.getName() for inst in srams]
    if len(srams) != 4 or not all(name.endswith(f"sram{index}") for index, name in enumerate(names)):
        sys.exit(f"floorplan: expected four SRAMs named sram0 to sram3, found {names}")
    sram_width = srams[0].getMaster().getWidth() / dbu
    sram_height = srams[0].getMaster().getHeight() / dbu

    # ------------------------------------------------------------------------
    # Column and outline
    # ------------------------------------------------------------------------

    # The free area at the target utilization and the top's aspect ratio give
    # the partition's width and height. The column's height is fixed by the
    # SRAMs and channels, so the height left over is the south band, and the
    # width beyond the column is the east band.
    column_height = 4 * sram_height + 2 * PIN_CHANNEL + 2 * HALO_Y + 2 * HALO_Y
    column_width = sram_width + HALO_X
    blocked = 4 * column_width * (sram_height + 2 * HALO_Y)
    free_area = cell_area * FINAL_GROWTH / UTILIZATION
    while True:
        outline = plan_outline(free_area, blocked, column_height, column_width, sram_height)
        die_width, die_height = outline[0], outline[1]
        if die_width * die_height <= DIE_AREA_MAX:
            break
        free_area *= 0.999
    die_width, die_height, core_x, core_y, core_width, core_height, column = outline
    column = [(srams[index], row_y, orient) for index, row_y, orient in column]
    if free_area < cell_area * FINAL_GROWTH / UTILIZATION:
        print(f"floorplan: free area cut to {free_area:.0f} um2 for a die of "
              f"{die_width * die_height:.0f} um2, at most {DIE_AREA_MAX:.0f} um2")

    design.evalTclString(
        f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.2f} {die_height:.2f}}} "
        f"-core_area {{{core_x:.2f} {core_y:.2f} {core_x + core_width:.2f} {core_y + core_height:.2f}}}")

    # The kit's cells sit on a 0.48 um grid in x and 0.42 um in y on the lower
    # layers, not on the platform's tracks.
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
        design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
    design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
    design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

    # ------------------------------------------------------------------------
    # SRAMs and keep-outs
    # ------------------------------------------------------------------------

    for inst, row_y, orient in column:
        inst.setOrient(orient)
        inst.setLocation(to_dbu(core_x), to_dbu(core_y + row_y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        odb.dbBlockage_create(block, box.xMin(), box.yMin() - to_dbu(HALO_Y),
                              box.xMax() + to_dbu(HALO_X), box.yMax() + to_dbu(HALO_Y))
    design.evalTclString(f"cut_rows -halo_width_x {HALO_X} -halo_width_y {HALO_Y}")

    # Each channel holds only its SRAM's pin registers and ties, and so does
    # the north band west of the column's edge. Other logic there makes nets
    # whose pins all lie west of the column, which must run round it through
    # the east band, so these areas are kept empty during global placement
    # and the pin cells are moved in afterwards. The blockages are soft,
    # because the legalizer and repair must still use the areas for the pin
    # cells and their buffers.
    channels = []
    for lower, upper in [(0, 1), (2, 3)]:
        bottom = column[lower][0].getBBox().yMax() + to_dbu(HALO_Y)
        top = column[upper][0].getBBox().yMin() - to_dbu(HALO_Y)
        left = to_dbu(core_x)
        right = column[lower][0].getBBox().xMax() + to_dbu(HALO_X)
        channel = odb.dbBlockage_create(block, left, bottom, right, top)
        channel.setSoft()
        channels.append([left / dbu, bottom / dbu, right / dbu, top / dbu])
    north_west = odb.dbBlockage_create(block, to_dbu(core_x), column[3][0].getBBox().yMax() + to_dbu(HALO_Y),
                                       column[3][0].getBBox().xMax() + to_dbu(HALO_X), to_dbu(core_y + core_height))
    north_west.setSoft()

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    layer = block.getTech().findLayer(PIN_LAYER)
    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}

    def bit_order(name):
        base, _, rest = name.partition("[")
        return (base, int(rest.rstrip("]")) if rest else -1)

    placed = set()

    def place_edge(groups, north):
        edge_y = to_dbu(die_height) if north else 0
        cursor = 0.0
        for prefix, anchor in groups:
            members = sorted((name for name in terms if name.startswith(prefix) and name not in placed), key=bit_order)
            if not members:
                sys.exit(f"floorplan: no pin starts with {prefix}")
            span = (len(members) - 1) * PIN_PITCH
            if anchor is None:
                center = core_x + sram_width + HALO_X + (core_width - sram_width - HALO_X) / 2
            else:
                center = die_width * anchor
            start = max(center - span / 2, cursor)
            start = snap(start, SITE_WIDTH, up=True)
            for index, name in enumerate(members):
                x = start + index * PIN_PITCH
                pin = odb.dbBPin_create(terms[name])
                half = to_dbu((CLOCK_PIN_WIDTH if name == CLOCK_PIN else PIN_WIDTH) / 2)
                depth = to_dbu(PIN_LENGTH)
                y0, y1 = (edge_y - depth, edge_y) if north else (edge_y, edge_y + depth)
                odb.dbBox_create(pin, layer, to_dbu(x) - half, y0, to_dbu(x) + half, y1)
                pin.setPlacementStatus("FIRM")
                placed.add(name)
            cursor = start + span + GROUP_GAP
            if cursor > die_width - MARGIN_X:
                sys.exit(f"floorplan: pins of {prefix} run past the edge")

    place_edge(NORTH_PINS, north=True)
    place_edge(SOUTH_PINS, north=False)
    unplaced = sorted(set(terms) - placed)
    if unplaced:
        sys.exit(f"floorplan: pins with no group: {' '.join(unplaced[:10])}")

    # ------------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------------

    free_area = core_width * core_height - blocked
    summary = {
        "die_um": [die_width, die_height],
        "core_um": [core_x, core_y, core_x + core_width, core_y + core_height],
        "east_band_um": core_width - sram_width - HALO_X,
        "south_band_um": column[0][1] - HALO_Y,
        "north_band_um": NORTH_BAND,
        "pin_channel_um": PIN_CHANNEL,
        "halo_um": [HALO_X, HALO_Y],
        "channels_um": channels,
        "cell_area_um2": cell_area,
        "free_area_um2": free_area,
        "final_growth": FINAL_GROWTH,
        "synthesized_utilization": cell_area / free_area,
        "utilization": cell_area * FINAL_GROWTH / free_area,
        "srams": {inst.getName(): {"orient": orient, "origin_um": [inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu]}
                  for inst, _, orient in column},
        "pin_layer": PIN_LAYER,
    }
    with open(os.environ["SUMMARY"], "w") as file:
        json.dump(summary, file, indent=2)
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, east band {summary['east_band_um']:.1f} um, "
          f"cells {cell_area:.0f} um2, utilization {100 * summary['synthesized_utilization']:.1f}% synthesized, "
          f"{100 * summary['utilization']:.1f}% planned final")

    design.writeDb(os.environ["OUT"])


main()
