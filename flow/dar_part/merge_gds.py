#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import sys

import klayout.db as db

# Cut layers of the kit, by GDS layer number, that a routed block must hold.
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    cells = db.Layout()
    for path in args.gds:
        cells.read(path)

    # DEF
    # Every path is given in full, because the reader would otherwise look for
    # the LEF files and the map beside the DEF and leave out what it can't find.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    faults = []
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != args.top:
        faults.append("top cells: %s, not %s alone" % (", ".join(cell.name for cell in top), args.top))
    else:
        top = top[0]
        placed = [layout.cell(index) for index in top.each_child_cell()]
        empty = sorted(cell.name for cell in placed if cell.is_empty())
        if empty:
            faults.append("%d placed cells have no layout: %s" % (len(empty), ", ".join(empty[:10])))
        library = [cell.cell_index() for cell in placed if cells.has_cell(cell.name)]
        for name, number in CUTS.items():
            index = layout.find_layer(number, 0)
            count = 0
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(library)
                count = sum(1 for _ in shapes)
            print("gds: %d %s cuts outside the cells" % (count, name))
            if not count:
                faults.append("no %s cuts outside the cells: the vias were not streamed" % name)
    if faults:
        for fault in faults:
            print("gds: " + fault, file=sys.stderr)
        sys.exit(1)

    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    # No time stamps, so that the same layout gives the same file.
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print("gds: %s written, %d kinds of cell placed" % (args.out, len(placed)))


if __name__ == "__main__":
    main()
