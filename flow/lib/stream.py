import os
import sys

import klayout.db as db


def main(def_file, gds_file, top, lefs, cell_gds):
    technology = db.Technology()
    technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
    options = technology.load_layout_options

    # The technology's LEF path is relative to the DEF's folder, which would
    # drop every via here without an error, so the LEFs are named in full.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # cell outlines from the LEFs give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, such as {empty[:5]}")
    orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"stream: cells outside {top}: {orphans[:5]}")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    result.write(gds_file, save_options)
    print(f"stream: {gds_file}, {result.cells()} cells")


if __name__ == "__main__":
    def_file, gds_file, top = sys.argv[1:4]
    files = sys.argv[4:]
    main(def_file, gds_file, top,
         [path for path in files if path.endswith(".lef")],
         [path for path in files if path.endswith(".gds")])
