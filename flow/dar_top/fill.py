import argparse
import json
import multiprocessing
import sys
import time

import klayout.db as db

# FILL RULES (um)
# Each metal is filled first with the kit's fill pattern on a grid common to
# the whole die, then with narrower shapes fitted to what the pattern left.
# Spaces and keep-outs sit a little above the decks' minimums, where the kit's
# rule tables disagree (metal fill space 0.42 or 0.6).
HORIZONTAL = [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
VERTICAL = [(height, width) for width, height in HORIZONTAL]
TOP_SHAPES = [(5.0, 10.0), (5.0, 5.0)]

METALS = [
    # name, layer, shapes, pattern space, fill space, space to drawn, space to TRANS
    ("Metal1", 8, HORIZONTAL, 1.2, 0.6, 0.45, 1.1),
    ("Metal2", 10, VERTICAL, 1.2, 0.6, 0.45, 1.1),
    ("Metal3", 30, HORIZONTAL, 1.2, 0.6, 0.45, 1.1),
    ("Metal4", 50, VERTICAL, 1.2, 0.6, 0.45, 1.1),
    ("Metal5", 67, HORIZONTAL, 1.2, 0.6, 0.45, 1.1),
    ("TopMetal1", 126, TOP_SHAPES, 3.1, 3.1, 3.1, 5.0),
    ("TopMetal2", 134, TOP_SHAPES, 3.1, 3.1, 3.1, 5.0),
]

# Front-end fill is one 5 x 5 um unit: an Activ square with two GatPoly bars
# in the gaps beside it. The bars stay 0.2 um clear of every Activ square, so
# that no GatPoly fill crosses Activ fill and no end cap rule applies.
FEOL_PITCH = 5.0
FEOL_ACTIV = [(0.0, 0.0, 3.8, 3.8)]
FEOL_GATPOLY = [(4.0, 0.4, 4.8, 3.4), (0.4, 4.0, 3.4, 4.8)]
FEOL_SIZE = 4.8

# Activ and GatPoly fill keep this far from the outline of every cell, which
# covers every spacing rule to the cells' own device layers (1.5 um at most).
OUTLINE_MARGIN = 1.6
PAD_MARGIN = 5.0
GRID = 0.005
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
PIN_DATATYPE = 2
TRANS = (26, 0)
DFPAD = (41, 0)
PASSIV = (9, 0)
NO_METAL_FILL = (160, 0)

# Keep-outs are exact within the inner halo, where fill of the common grid is
# placed, because the shapes are read from the outer one.
INNER_HALO = 12.0
OUTER_HALO = 20.0

# Device layers drawn in the top cell itself, kept clear of front-end fill
FEOL_DRAWN = [
    ((1, 0), 1.0), ((1, 20), 1.0), ((5, 0), 1.1),     # Activ, Activ mask, GatPoly
    ((6, 0), 1.1), ((7, 21), 1.1), ((14, 0), 1.1),    # Cont, nSD:block, pSD
    ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1),   # SalBlock, NWell, nBuLay
    ((46, 21), 1.6), ((26, 0), 1.1),                  # PWell:block, TRANS
    ((1, 23), 0.0), ((5, 23), 0.0),                   # Activ and GatPoly nofill
]

# Density layers as the density deck forms them: drawn, mask and fill
DENSITY_LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], None),
    ("GatPoly", [(5, 0), (5, 22)], None),
] + [(name, [(layer, 0), (layer, FILL_DATATYPE)], (layer, SLIT_DATATYPE)) for name, layer, *_ in METALS]

DENSITY_LIMITS = {
    # global min, global max, window min, window max
    "Activ": (0.35, 0.55, 0.25, 0.65),
    "GatPoly": (0.15, None, None, None),
    "Metal1": (0.35, 0.60, 0.25, 0.75),
    "Metal2": (0.35, 0.60, 0.25, 0.75),
    "Metal3": (0.35, 0.60, 0.25, 0.75),
    "Metal4": (0.35, 0.60, 0.25, 0.75),
    "Metal5": (0.35, 0.60, 0.25, 0.75),
    "TopMetal1": (0.25, 0.70, None, None),
    "TopMetal2": (0.25, 0.70, None, None),
}
WINDOW = 800.0
WINDOW_STEP = 400.0


def parse_args():
    parser = argparse.ArgumentParser(description="Add density fill to the top cell of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="JSON file for the density figures")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--edge", type=float, default=10.0, help="fill keep-out along the die edge in um")
    parser.add_argument("--no-feol", action="store_true", help="leave out Activ and GatPoly fill")
    return parser.parse_args()


# Set in the parent before the workers fork, and read by them
layout = None
top = None
settings = None


def to_dbu(value):
    return int(round(value / layout.dbu))


def drawn_region(pairs, box, top_only=False):
    region = db.Region()
    for pair in pairs:
        index = layout.find_layer(pair[0], pair[1])
        if index is None:
            continue
        if top_only:
            region.insert(top.shapes(index))
        else:
            region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region


def make_fill_cell(fill_layout, name, shapes):
    cell = fill_layout.create_cell(name)
    for pair, boxes in shapes:
        index = fill_layout.layer(pair[0], pair[1])
        for box in boxes:
            cell.shapes(index).insert(db.Box(*[to_dbu(value) for value in box]))
    return cell


def boxes_of(fill_layout, cell, pairs):
    cell.flatten(False)
    boxes = {}
    for pair in pairs:
        index = fill_layout.find_layer(pair[0], pair[1])
        boxes[pair] = [] if index is None else [shape.bbox() for shape in cell.shapes(index).each()]
    return boxes


def fill_grid(fill_layout, allowed, tile, cell, width, height, space):
    # Lays the pattern on the common grid twice: the shapes whose lower left
    # corner lies in the tile are this tile's own, and all shapes in the halo
    # are what the later shapes keep clear of.
    footprint = db.Box(0, 0, to_dbu(width), to_dbu(height))
    row_step = db.Vector(to_dbu(width + space), 0)
    column_step = db.Vector(0, to_dbu(height + space))
    origin = db.Point(0, 0)
    owned_box = db.Box(tile.left, tile.bottom, tile.right + footprint.width() - 1, tile.top + footprint.height() - 1)
    owned = fill_layout.create_cell("owned")
    owned.fill_region(allowed & db.Region(owned_box), cell.cell_index(), footprint, row_step, column_step, origin)
    nearby = fill_layout.create_cell("nearby")
    nearby.fill_region(allowed, cell.cell_index(), footprint, row_step, column_step, origin)
    return owned, nearby


def keep_spaced(boxes, placed, space):
    # Takes the boxes in turn and drops each that comes closer than the space
    # to the placed shapes or to a box already taken.
    bucket = 20 * space
    taken = {}
    for shape in placed.each():
        box = shape.bbox()
        for key in bucket_keys(box, bucket, space):
            taken.setdefault(key, []).append(box)
    kept = []
    for box in sorted(boxes, key=lambda b: -b.area()):
        keys = list(bucket_keys(box, bucket, space))
        if any(too_close(box, other, space) for key in keys for other in taken.get(key, [])):
            continue
        kept.append(box)
        for key in keys:
            taken.setdefault(key, []).append(box)
    return kept


def bucket_keys(box, bucket, space):
    for x in range((box.left - space) // bucket, (box.right + space) // bucket + 1):
        for y in range((box.bottom - space) // bucket, (box.top + space) // bucket + 1):
            yield x, y


def too_close(box, other, space):
    gap_x = max(other.left - box.right, box.left - other.right, 0)
    gap_y = max(other.bottom - box.top, box.bottom - other.top, 0)
    return gap_x * gap_x + gap_y * gap_y < space * space


def fill_tile(tile):
    start = time.time()
    box = db.Box(*tile)
    edge = to_dbu(settings["edge"])
    inner = db.Region(box.enlarged(to_dbu(INNER_HALO), to_dbu(INNER_HALO))) & db.Region(top.bbox().enlarged(-edge, -edge))
    halo = box.enlarged(to_dbu(OUTER_HALO), to_dbu(OUTER_HALO))
    tile_region = db.Region(box)

    fill_layout = db.Layout()
    fill_layout.dbu = layout.dbu
    pads = drawn_region([DFPAD, PASSIV], halo).sized(to_dbu(PAD_MARGIN))
    owned_boxes = {}
    nearby_fill = {}

    # METAL FILL
    for name, layer, shapes, pattern_space, space, drawn_space, trans_space in METALS:
        pair = (layer, FILL_DATATYPE)
        cells = [make_fill_cell(fill_layout, f"{name}_{number}", [(pair, [(0, 0, width, height)])])
                 for number, (width, height) in enumerate(shapes)]
        drawn = drawn_region([(layer, 0), (layer, PIN_DATATYPE)], halo)
        old_fill = drawn_region([pair], halo)
        blocked = drawn_region([(layer, NOFILL_DATATYPE), (layer, SLIT_DATATYPE), NO_METAL_FILL], halo)
        trans = drawn_region([TRANS], halo)
        keepout = (drawn.sized(to_dbu(drawn_space), to_dbu(drawn_space), 4) + old_fill.sized(to_dbu(space))
                   + blocked + trans.sized(to_dbu(trans_space)) + pads)
        allowed = inner - keepout

        width, height = shapes[0]
        owned, nearby = fill_grid(fill_layout, allowed, box, cells[0], width, height, pattern_space)
        owned_boxes[pair] = boxes_of(fill_layout, owned, [pair])[pair]
        placed = db.Region(boxes_of(fill_layout, nearby, [pair])[pair])

        # The narrower shapes go only into the tile's own core, half a space in
        # from its edges. KLayout places them per polygon, off the layout grid
        # and now and then too close to each other, so each is moved onto the
        # grid and checked again.
        shrink = to_dbu(space / 2 + GRID)
        remaining = (allowed & db.Region(box.enlarged(-shrink, -shrink))) - placed.sized(to_dbu(space))
        smaller = fill_layout.create_cell(f"{name}_smaller")
        margin = db.Vector(to_dbu(space), to_dbu(space))
        for cell, (width, height) in zip(cells[1:], shapes[1:]):
            if remaining.is_empty():
                break
            left = db.Region()
            smaller.fill_region(remaining, cell.cell_index(), db.Box(0, 0, to_dbu(width), to_dbu(height)),
                                db.Vector(to_dbu(width + space), 0), db.Vector(0, to_dbu(height + space)),
                                None, left, margin, None)
            remaining = left
        grid = to_dbu(GRID)
        found = [shape.moved(round(shape.left / grid) * grid - shape.left, round(shape.bottom / grid) * grid - shape.bottom)
                 for shape in boxes_of(fill_layout, smaller, [pair])[pair]]
        found = keep_spaced(found, placed, to_dbu(space))
        owned_boxes[pair] += found
        nearby_fill[pair] = placed + db.Region(found)

    # FRONT-END FILL
    activ, gatpoly = (1, FILL_DATATYPE), (5, FILL_DATATYPE)
    owned_boxes[activ], owned_boxes[gatpoly] = [], []
    nearby_fill[activ], nearby_fill[gatpoly] = db.Region(), db.Region()
    if not settings["no_feol"]:
        margin = to_dbu(OUTLINE_MARGIN)
        outlines = db.Region()
        for instance in top.each_overlapping_inst(halo):
            outlines.insert(instance.bbox().enlarged(margin, margin))
        own = db.Region()
        for pair, space in FEOL_DRAWN:
            own += drawn_region([pair], halo, top_only=True).sized(to_dbu(space), to_dbu(space), 4)
        allowed = inner - outlines - own - pads
        if not allowed.is_empty():
            unit = make_fill_cell(fill_layout, "feol", [(activ, FEOL_ACTIV), (gatpoly, FEOL_GATPOLY)])
            owned, nearby = fill_grid(fill_layout, allowed, box, unit, FEOL_SIZE, FEOL_SIZE, FEOL_PITCH - FEOL_SIZE)
            found = boxes_of(fill_layout, owned, [activ, gatpoly])
            placed = boxes_of(fill_layout, nearby, [activ, gatpoly])
            for pair in (activ, gatpoly):
                owned_boxes[pair] = found[pair]
                nearby_fill[pair] = db.Region(placed[pair])

    # DENSITY FIGURES
    areas = {}
    for name, pairs, slit in DENSITY_LAYERS:
        drawn = drawn_region(pairs, halo)
        if slit is not None:
            drawn -= drawn_region([slit], halo)
        fill = db.Region()
        for pair in pairs:
            fill += nearby_fill.get(pair, db.Region())
        areas[name] = ((drawn & tile_region).area(), ((drawn + fill) & tile_region).area())
    boxes = {pair: [(b.left, b.bottom, b.right, b.top) for b in found] for pair, found in owned_boxes.items()}
    return tile, boxes, areas, time.time() - start


def make_tiles(die, size):
    tiles = []
    step = to_dbu(size)
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            tiles.append((x, y, min(x + step, die.right), min(y + step, die.top)))
            x += step
        y += step
    return tiles


def window_boxes(die):
    # The density deck's windows: a grid from the lower left corner, plus a
    # row and a column flush with the top and right edges.
    size, step = to_dbu(WINDOW), to_dbu(WINDOW_STEP)
    def starts(low, high):
        values = list(range(low, max(high - size, low) + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values
    return [db.Box(x, y, x + size, y + size) for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def density_report(die, results):
    # Window figures sum whole tiles, so a window is taken as the tiles that
    # overlap it by more than half: exact where the tile grid divides the
    # window, and within a tile's width at the top and right edges.
    tile_areas = [(db.Box(*tile), areas) for tile, _, areas, _ in results]
    report = {}
    die_area = die.area()
    for name, *_ in DENSITY_LAYERS:
        before = sum(areas[name][0] for _, areas in tile_areas)
        after = sum(areas[name][1] for _, areas in tile_areas)
        windows = []
        for window in window_boxes(die):
            inside = [(box, areas) for box, areas in tile_areas
                      if (box & window).area() * 2 > box.area()]
            area = sum(box.area() for box, _ in inside)
            if area == 0:
                continue
            windows.append((sum(areas[name][0] for _, areas in inside) / area,
                            sum(areas[name][1] for _, areas in inside) / area, window))
        report[name] = {
            "global_before": before / die_area,
            "global_after": after / die_area,
            "window_min_before": min(w[0] for w in windows),
            "window_min_after": min(w[1] for w in windows),
            "window_max_before": max(w[0] for w in windows),
            "window_max_after": max(w[1] for w in windows),
            "window_min_at": str(min(windows, key=lambda w: w[1])[2].to_dtype(layout.dbu)),
            "window_max_at": str(max(windows, key=lambda w: w[1])[2].to_dtype(layout.dbu)),
        }
    return report


def check_limits(report):
    misses = []
    for name, figures in report.items():
        global_min, global_max, window_min, window_max = DENSITY_LIMITS[name]
        if global_min is not None and figures["global_after"] < global_min:
            misses.append(f"{name} global {figures['global_after']:.1%} < {global_min:.0%}")
        if global_max is not None and figures["global_after"] > global_max:
            misses.append(f"{name} global {figures['global_after']:.1%} > {global_max:.0%}")
        if window_min is not None and figures["window_min_after"] < window_min:
            misses.append(f"{name} window {figures['window_min_after']:.1%} < {window_min:.0%}"
                          f" at {figures['window_min_at']}")
        if window_max is not None and figures["window_max_after"] > window_max:
            misses.append(f"{name} window {figures['window_max_after']:.1%} > {window_max:.0%}"
                          f" at {figures['window_max_at']}")
    return misses


def main():
    global layout, top, settings
    args = parse_args()
    settings = {"edge": args.edge, "no_feol": args.no_feol}
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    die = top.bbox()
    print(f"read {args.gds} in {time.time() - start:.0f} s, die {die.to_dtype(layout.dbu)}", flush=True)

    # TILES
    tiles = make_tiles(die, args.tile)
    results = []
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for number, result in enumerate(pool.imap_unordered(fill_tile, tiles, chunksize=1), 1):
            results.append(result)
            if number % 50 == 0 or number == len(tiles):
                print(f"tiles {number}/{len(tiles)} after {time.time() - start:.0f} s", flush=True)

    # INSERT AND WRITE
    # Tiles finish in any order, so they are inserted in the order of their
    # corners, and the same layout gives the same file.
    results.sort(key=lambda result: result[0])
    counts = {}
    for _, boxes, _, _ in results:
        for pair, found in boxes.items():
            index = layout.layer(pair[0], pair[1])
            shapes = top.shapes(index)
            for box in found:
                shapes.insert(db.Box(*box))
            counts[pair] = counts.get(pair, 0) + len(found)
    for pair, count in sorted(counts.items()):
        print(f"fill {pair[0]}/{pair[1]}: {count} shapes")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # No time stamps, so that the same layout gives the same file.
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out} after {time.time() - start:.0f} s", flush=True)

    # DENSITY
    report = density_report(die, results)
    print(f"{'layer':10} {'global before':>14} {'after':>7} {'window min':>11} {'after':>7} {'window max':>11} {'after':>7}")
    for name, figures in report.items():
        print(f"{name:10} {figures['global_before']:14.1%} {figures['global_after']:7.1%}"
              f" {figures['window_min_before']:11.1%} {figures['window_min_after']:7.1%}"
              f" {figures['window_max_before']:11.1%} {figures['window_max_after']:7.1%}")
    if args.report:
        with open(args.report, "w") as stream:
            json.dump(report, stream, indent=2)
    for miss in check_limits(report):
        print(f"density estimate misses: {miss}")
    print(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
