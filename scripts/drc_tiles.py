#!/usr/bin/env python3
"""Run one of the kit's KLayout DRC decks on areas of a GDS, in tiles.

Each tile is cut from the layout with a margin around it and checked flat,
twice: whole, and with only the placed instances of the kit's own cells
(standard and I/O cells, bond pads, SRAMs). A marker counts when the whole
tile has it and the kit's cells alone do not, so that it involves the
design's own shapes: routing, supply grid, fill, partitions. Markers that the
kit's cells make alone, as placed, are listed apart and do not count. A
marker counts once, in the tile that holds its centre. Exit status: 0 with
no counted marker, 3 with counted markers, 2 when a tile could not be
checked, 4 when a planted shape was not found.
"""
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

from lyrdb_markers import read_markers

DECKS = {
    "main": "ihp-sg13g2.drc",
    "extra": "rule_decks/sg13g2_maximal.drc",
}
KIT_CELLS = re.compile(r"^(sg13g2_|bondpad_|RM_IHPSG13_)")
PAD_RING_CELLS = re.compile(r"^(sg13g2_IO|sg13g2_Filler|sg13g2_Corner|bondpad_)")
TOPMETAL2 = (134, 0)
PLANT_SIDE_UM = 40.0
PLANT_KEEP_UM = 6.0
PLANT_STEP_UM = 5.0
FILL_DATATYPE = 22
KEY_DIGITS = 3


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def key(rule, box):
    return (rule,) + tuple(round(value, KEY_DIGITS) for value in (box.left, box.bottom, box.right, box.top))


def tiles_of(area, size):
    columns = max(1, math.ceil(area.width() / size))
    rows = max(1, math.ceil(area.height() / size))
    width = area.width() / columns
    height = area.height() / rows
    return [
        db.DBox(area.left + i * width, area.bottom + j * height,
                area.left + (i + 1) * width, area.bottom + (j + 1) * height)
        for j in range(rows) for i in range(columns)
    ]


def instance_windows(def_path, masters, reach):
    # A square around each placed instance of the masters, reaching far
    # enough past its origin to hold the cell in any orientation
    units = None
    windows = []
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and len(words) > 2 and words[0] == "-" and words[2] in masters:
                if units is None or "(" not in words:
                    fail(f"{def_path}: cannot read the place of {words[1]}")
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                windows.append(db.DBox(x - reach, y - reach, x + reach, y + reach))
    if not windows:
        fail(f"{def_path}: no instance of {' '.join(masters)}")
    return windows


def plant_topmetal2(layout, top, area):
    # A square of TopMetal2 wider than the kit's 30 um limit without slits,
    # the nearest to the area's centre that keeps clear of the pad ring's
    # cells; it may join the grid's straps, and fill under it is taken out
    layer = layout.layer(*TOPMETAL2)
    fill = layout.layer(TOPMETAL2[0], FILL_DATATYPE)
    bounds = area.to_itype(layout.dbu)
    ring = db.Region()
    for instance in top.each_overlapping_inst(bounds):
        if PAD_RING_CELLS.match(layout.cell(instance.cell_index).name):
            ring.insert(instance.bbox())
    side = int(round(PLANT_SIDE_UM / layout.dbu))
    keep = int(round(PLANT_KEEP_UM / layout.dbu))
    step = int(round(PLANT_STEP_UM / layout.dbu))
    centre = bounds.center()
    spots = [db.Box(x, y, x + side, y + side)
             for x in range(bounds.left + keep, bounds.right - keep - side, step)
             for y in range(bounds.bottom + keep, bounds.top - keep - side, step)]
    spots.sort(key=lambda box: (box.center() - centre).length())
    for box in spots:
        if (ring & db.Region(box.enlarged(keep, keep))).is_empty():
            for shape in list(top.shapes(fill).each_touching(box.enlarged(keep, keep))):
                top.shapes(fill).erase(shape)
            top.shapes(layer).insert(box)
            return box.to_dtype(layout.dbu)
    fail("no spot in the first area clear of the pad ring to plant TopMetal2")


def write_tile(layout, top, tile, margin, whole_path, cells_path):
    cut = tile.enlarged(margin, margin).to_itype(layout.dbu)
    target = db.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell("tile")
    cell.copy_tree(layout.cell(layout.clip(top.cell_index(), cut)))
    target.write(str(whole_path))

    # The kit's cells alone: the tile's own shapes and every other instance go
    kept = 0
    for instance in list(cell.each_inst()):
        if KIT_CELLS.match(target.cell(instance.cell_index).name):
            kept += 1
        else:
            instance.delete()
    cell.clear_shapes()
    target.cleanup()
    target.write(str(cells_path))
    return kept


def run_deck(deck, gds, report, threads, log):
    command = [
        "klayout", "-b", "-r", str(deck),
        "-rd", f"input={gds}", "-rd", "topcell=tile", "-rd", f"report={report}",
        "-rd", f"log={log}.deck", "-rd", "run_mode=flat", "-rd", f"threads={threads}",
    ]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0 or not Path(report).exists() or re.search(r"^ERROR|Error:|error:", text, re.M):
        return f"deck failed with status {status}, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", choices=sorted(DECKS), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile", type=float, default=1000.0, help="tile side, um")
    parser.add_argument("--margin", type=float, default=60.0, help="context around a tile, um")
    parser.add_argument("--window", type=float, nargs=4, action="append", metavar=("X1", "Y1", "X2", "Y2"),
                        help="check this area, um; may be given again (default: the whole cell)")
    parser.add_argument("--around", metavar="DEF", help="check squares around instances in this DEF")
    parser.add_argument("--masters", nargs="+", default=[], help="the instances' masters, with --around")
    parser.add_argument("--reach", type=float, default=300.0, help="half side of each square, um")
    parser.add_argument("--areas", type=int, help="check only the first so many areas")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck run")
    parser.add_argument("--plant", action="store_true",
                        help="first add a 40 um TopMetal2 square near the first area's centre")
    args = parser.parse_args()

    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc" / DECKS[args.deck]
    if not deck.exists():
        fail(f"no deck {deck}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds}: no cell {args.top}")
    areas = [db.DBox(*window) for window in args.window or []]
    if args.around:
        areas += instance_windows(args.around, set(args.masters), args.reach)
    if not areas:
        areas = [top.dbbox()]
    if args.areas:
        areas = areas[:args.areas]
    planted = plant_topmetal2(layout, top, areas[0]) if args.plant else None
    tiles = [tile for area in areas for tile in tiles_of(area, args.tile)]

    tile_jobs = []
    runs = []
    for index, tile in enumerate(tiles):
        whole, cells = work / f"tile_{index}.gds", work / f"tile_{index}_cells.gds"
        if write_tile(layout, top, tile, args.margin, whole, cells) == 0:
            print(f"tile {index}: no cell of the kit in it")
        tile_jobs.append((tile, work / f"tile_{index}.lyrdb", work / f"tile_{index}_cells.lyrdb"))
        runs.append((whole, work / f"tile_{index}.lyrdb", work / f"tile_{index}.log"))
        runs.append((cells, work / f"tile_{index}_cells.lyrdb", work / f"tile_{index}_cells.log"))
    del layout

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = list(pool.map(lambda run: run_deck(deck, run[0], run[1], args.threads, run[2]), runs))
    failed = [error for error in errors if error]
    for error in failed:
        print(error)
    if failed:
        fail(f"{len(failed)} of {len(runs)} deck runs failed")

    # A cut keeps the die's coordinates
    counted, noted = [], []
    seen = set()
    for tile, whole_report, cells_report in tile_jobs:
        try:
            whole = read_markers(whole_report)
            alone = {key(rule, box) for rule, box in read_markers(cells_report)}
        except ValueError as error:
            fail(str(error))
        for rule, box in whole:
            centre = box.center()
            name = key(rule, box)
            if not (tile.left <= centre.x < tile.right and tile.bottom <= centre.y < tile.top) or name in seen:
                continue
            seen.add(name)
            (noted if name in alone else counted).append((rule, box))

    with open(work / "markers.tsv", "w") as stream:
        stream.write("rule\tcounted\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for flag, markers in (("yes", counted), ("no", noted)):
            for rule, box in sorted(markers, key=lambda item: (item[0], item[1].left, item[1].bottom)):
                stream.write(f"{rule}\t{flag}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
    for title, markers in (("counted", counted), ("the kit's cells alone, not counted", noted)):
        counts = Counter(rule for rule, _box in markers)
        for rule in sorted(counts):
            first = next(box for name, box in markers if name == rule)
            print(f"{title}: {rule:16s} {counts[rule]:6d}  first at ({first.center().x:.2f}, {first.center().y:.2f})")
    if planted is not None:
        hit = any(rule == "Slt.c.TM2" and box.overlaps(planted) for rule, box in counted)
        print(f"planted TopMetal2 square at ({planted.left:.2f}, {planted.bottom:.2f}): "
              f"{'found' if hit else 'NOT found'}")
        if not hit:
            return 4
    print(f"deck {args.deck}, areas {len(areas)}, tiles {len(tiles)}, "
          f"counted markers {len(counted)}, the kit's cells alone {len(noted)}")
    return 3 if counted else 0


if __name__ == "__main__":
    sys.exit(main())
