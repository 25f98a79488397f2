"""Stream the finished DEF to GDS, with the kit's cell layouts merged in."""

import os
import sys

import klayout.db as db


def main():
    design = os.environ["DESIGN"]
    output = os.environ["OUTPUT"]

    # The kit's technology gives the DEF reader its layer map. Its LEF paths
    # are relative and would resolve against the DEF's folder, so every LEF
    # is named here by its full path.
    technology = db.Technology()
    technology.load(os.environ["LAYER_MAP"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["LEF_FILES"].split()]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.environ["DEF"], options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {design}")

    # The DEF reader draws each standard cell from its LEF abstract. Those
    # cells are emptied and filled from the kit's GDS, which KLayout merges
    # into the cells of the same name. Via cells stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in os.environ["GDS_FILES"].split():
        layout.read(gds)

    # Only the design's own tree goes out, without the kit's unused cells.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(design).copy_tree(top)

    empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty())
    if empty:
        sys.exit("gds: no layout for " + ", ".join(empty))

    # Without time stamps the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(output, options)
    print(f"gds: {output}, {streamed.cells()} cells")


if __name__ == "__main__":
    main()
