"""Stream the finished abt_top DEF to GDS, with the kit's cells and the tiles' own layout."""

import os
import sys

import klayout.db as db


def read_def(path, lef_files, layer_map):
    # The kit's technology gives the DEF reader its layer map. Its LEF paths
    # are relative and would resolve against the DEF's folder, so every LEF
    # is named here by its full path.
    technology = db.Technology()
    technology.load(layer_map)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge_block(layout, path):
    """Fill the block cell of the same name from its own GDS.

    The block's standard cells are the kit's, already read, and its
    instances are pointed back at those. Its via cells may share names with
    the top's yet differ, so they stay as copies of their own.
    """
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a unit of {source.dbu} um, the top {layout.dbu} um")
    merged = []
    for block in source.top_cells():
        target = layout.cell(block.name)
        if target is None:
            continue
        before = {cell.cell_index() for cell in layout.each_cell()}
        target.copy_tree(block)
        for copy in [cell for cell in layout.each_cell() if cell.cell_index() not in before]:
            original = layout.cell(copy.name.split("$")[0])
            if copy.name.startswith("VIA_") or original is None or original.cell_index() == copy.cell_index():
                continue
            if original.cell_index() not in before or original.is_empty():
                continue
            for parent in list(copy.each_parent_cell()):
                for instance in list(layout.cell(parent).each_inst()):
                    if instance.cell_index == copy.cell_index():
                        instance.cell_index = original.cell_index()
            layout.delete_cell(copy.cell_index())
        merged.append(block.name)
    if not merged:
        sys.exit(f"gds: {path} holds no cell that the top places")
    return merged


def main():
    design = os.environ["DESIGN"]
    output = os.environ["OUTPUT"]
    empty = set(os.environ.get("EMPTY_CELLS", "").split())
    blocks = os.environ.get("BLOCK_GDS_FILES", "").split()

    layout = read_def(os.environ["DEF"], os.environ["LEF_FILES"].split(), os.environ["LAYER_MAP"])
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {design}")

    # The DEF reader draws each cell from its LEF abstract. Those cells are
    # emptied: standard cells are filled from the kit's GDS, which KLayout
    # merges into the cells of the same name, and blocks from their own.
    # Cells without a layout in the kit stay empty. Via cells stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in os.environ["GDS_FILES"].split():
        layout.read(gds)
    for gds in blocks:
        print(f"gds: {gds} gives {', '.join(merge_block(layout, gds))}")

    # Only the design's own tree goes out, without the kit's unused cells.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(design).copy_tree(top)

    missing = sorted({cell.name for cell in streamed.each_cell() if cell.is_empty()} - empty)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))
    drawn = sorted(name for name in empty if streamed.cell(name) is not None and not streamed.cell(name).is_empty())
    if drawn:
        sys.exit("gds: cells meant to stay empty have shapes: " + ", ".join(drawn))

    # Without time stamps the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(output, options)
    print(f"gds: {output}, {streamed.cells()} cells")


if __name__ == "__main__":
    main()
