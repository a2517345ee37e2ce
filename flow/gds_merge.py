#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py
# Routed DEF merged with the cells' GDS
# ==============================================================================

import os
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def main(def_file, gds_file):
    env = os.environ

    # The platform's technology gives the layer map, pin and via layers.
    technology = db.Technology()
    technology.load(env["KLAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in
                        [env["TECH_LEF"]] + env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split()]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Cells come in as empty ghosts, to be filled from their own GDS.
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"gds: {top.name} read from {def_file}, {top.child_instances()} instances")

    for name in env["CELL_GDS_FILES"].split():
        layout.read(name)

    # SRAMs without a layout stay empty cells and are checked as black boxes.
    empty = re.compile(env["EMPTY_GDS_CELLS"])
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if empty.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Library cells that the design does not use are dropped.
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.delete_cell_rec(index)
    print(f"gds: {len(unused)} unused library cells dropped")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"gds: {gds_file} written, {layout.cells()} cells")


# klayout -zz -rd def_file=DEF -rd gds_file=GDS -r gds_merge.py, or python3 gds_merge.py DEF GDS
if "def_file" in globals():
    main(def_file, gds_file)  # noqa: F821
elif __name__ == "__main__":
    main(*sys.argv[1:3])
