# ============================================================================
# stream_gds_top.py
# Streams the routed top to GDS with the partition layout
# ============================================================================

# Run as: klayout -zz -r flow/py/stream_gds_top.py -rd def=... -rd top=...
#   -rd lefs="..." -rd layouts="..." -rd blocks="..." -rd map=... -rd out=...
# Klayout ends with status 0 on sys.exit, so failures raise instead.

import pya


def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = map
    config.read_lef_with_def = False
    config.lef_files = lefs.split()
    config.produce_cell_outlines = True

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise RuntimeError(f"stream_gds_top: {def_file} has no cell {top}")

    macros = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            macros.add(cell.name)
    for name in layouts.split():
        layout.read(name)

    # A hardened block's layout holds the kit's cells and vias again. Its
    # cells replace those of the same name, which are the same layouts, and
    # fill the block's empty abstract cell. Its top cell must carry the
    # abstract's name.
    for name in blocks.split():
        block = pya.Layout()
        block.read(name)
        block_tops = [cell.name for cell in block.top_cells()]
        if len(block_tops) != 1 or block_tops[0] not in macros:
            raise RuntimeError(f"stream_gds_top: {name} has top cells {block_tops}, no placed abstract")
        overwrite = pya.LoadLayoutOptions()
        overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
        layout.read(name, overwrite)
        print(f"stream_gds_top: {block_tops[0]} from {name}")

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in macros)
    if empty:
        raise RuntimeError(f"stream_gds_top: no layout for {' '.join(empty[:20])}")
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0)
    if orphans:
        raise RuntimeError(f"stream_gds_top: cells outside the top: {' '.join(orphans[:20])}")

    result.write(out)
    print(f"stream_gds_top: {out} written, {result.cells()} cells")


def_file = globals()["def"]
main()
