#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def read_def(def_path, tech_lef, cell_lefs, layer_map):
    # The reader takes relative LEF paths from the DEF's folder, so every path
    # is made absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(lef.resolve()) for lef in [tech_lef, *cell_lefs]]
    config.read_lef_with_def = False
    config.map_file = str(layer_map.resolve())
    config.produce_lef_pins = True
    # Macros become empty cells, which the GDS libraries fill in.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def main():
    parser = argparse.ArgumentParser(description='Stream a routed DEF and merge the GDS of its cells and blocks.')
    parser.add_argument('--def', dest='def_path', type=Path, required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--tech-lef', type=Path, required=True)
    parser.add_argument('--lef', type=Path, action='append', default=[],
                        help='LEF of cells and blocks, besides the technology LEF')
    parser.add_argument('--layer-map', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('gds', type=Path, nargs='+', help='GDS libraries of cells, pads, memories and blocks')
    args = parser.parse_args()

    for path in [args.def_path, args.tech_lef, args.layer_map, *args.lef, *args.gds]:
        if not path.is_file():
            sys.exit(f'merge: {path} does not exist')

    layout = read_def(args.def_path, args.tech_lef, args.lef, args.layer_map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'merge: the DEF has no cell {args.top}')
    used = {layout.cell(index).name for index in top.each_child_cell()}
    print(f'merge: {args.def_path} gives {args.top} with {len(used)} cell masters')

    # CELL LIBRARIES
    # Reading a library into the layout fills the empty cells of the same
    # name.
    # A cell that an earlier library already filled keeps that layout, as the
    # partition's GDS carries copies of the kit's cells.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        before = {cell.name: cell.bbox().empty() for cell in layout.each_cell()}
        layout.read(str(path), options)
        filled = [name for name, empty in before.items()
                  if empty and name in used and not layout.cell(name).bbox().empty()]
        print(f'merge: {path} fills {len(filled)} cells')

    # CHECK
    # Every master that the top places must now have a layout of its own.
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f'merge: {len(empty)} cells have no layout, such as {", ".join(empty[:10])}')
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        for cell in layout.top_cells():
            if cell.name != args.top:
                cell.prune_cell()
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            sys.exit(f'merge: top cells {tops} after pruning')

    options = db.SaveLayoutOptions()
    options.format = 'GDS2'
    # No time stamps, so that the same layout gives the same file.
    options.gds2_write_timestamps = False
    layout.write(str(args.out), options)
    print(f'merge: wrote {args.out}, {layout.cells()} cells, top {args.top}')


if __name__ == '__main__':
    main()
