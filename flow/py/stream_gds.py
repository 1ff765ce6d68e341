# ============================================================================
# stream_gds.py
# Streams a routed DEF to GDS with the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r flow/py/stream_gds.py -rd def=... -rd top=...
#   -rd lefs="..." -rd layouts="..." -rd map=... -rd out=...
# The -rd values arrive as globals. Klayout ends with status 0 on sys.exit,
# so failures raise instead.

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
        raise RuntimeError(f"stream_gds: {def_file} has no cell {top}")

    # The LEF views of the cells are emptied and filled again from the kit's
    # layouts. Vias that the DEF brings keep their geometry.
    macros = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            macros.add(cell.name)
    for name in layouts.split():
        layout.read(name)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)

    # Only the cells that the DEF places must have a layout. The SRAM's own
    # layout holds a few empty cells by design.
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in macros)
    if empty:
        raise RuntimeError(f"stream_gds: no layout for {' '.join(empty[:20])}")
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0)
    if orphans:
        raise RuntimeError(f"stream_gds: cells outside the top: {' '.join(orphans[:20])}")

    result.write(out)
    print(f"stream_gds: {out} written, {result.cells()} cells")


def_file = globals()["def"]
main()
