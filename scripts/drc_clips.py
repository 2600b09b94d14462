#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

import lyrdb_markers

METAL2 = (10, 0)
SNAP_UM = 0.005


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_markers(report, rules=".*"):
    try:
        return lyrdb_markers.read_markers(report, rules)
    except ValueError as error:
        fail(str(error))


def snapped(value):
    return round(value / SNAP_UM) * SNAP_UM


def place_clips(markers, size, margin):
    # A marker is served by the first clip whose counted area holds it whole
    half = size / 2
    clips = []
    for _rule, box in markers:
        if any(inner(clip, margin).contains(box.p1) and inner(clip, margin).contains(box.p2) for clip in clips):
            continue
        centre = box.center()
        x, y = snapped(centre.x), snapped(centre.y)
        clips.append(db.DBox(x - half, y - half, x + half, y + half))
    return clips


def inner(clip, margin):
    return clip.enlarged(-margin, -margin)


def write_clips(source, top_name, clips, plant, path):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(top_name)
    if top is None:
        fail(f"{source}: no cell {top_name}")

    target = db.Layout()
    target.dbu = layout.dbu
    frame = target.create_cell("clips")
    offsets = []
    for index, clip in enumerate(clips):
        box = clip.to_itype(layout.dbu)
        cell = target.create_cell(f"clip_{index}")
        cell.copy_tree(layout.cell(layout.clip(top.cell_index(), box)))
        offset = db.Vector(index * 2 * box.width() - box.left, -box.bottom)
        frame.insert(db.CellInstArray(cell.cell_index(), db.Trans(offset)))
        offsets.append(offset.to_dtype(layout.dbu))

    if plant:
        plant_metal2(target, frame, clips[0].moved(offsets[0]).to_itype(target.dbu))

    target.write(str(path))
    return offsets


def plant_metal2(layout, frame, clip):
    # Two squares 0.1 um apart in a free spot near the clip's centre, below the 0.21 um spacing
    layer = layout.layer(*METAL2)
    metal = db.Region(frame.begin_shapes_rec(layer))
    step = int(round(0.5 / layout.dbu))
    side = int(round(0.3 / layout.dbu))
    gap = int(round(0.1 / layout.dbu))
    centre = clip.center()
    for radius in range(8):
        for dx in range(-radius, radius + 1):
            for dy in range(-radius, radius + 1):
                x, y = centre.x + dx * step, centre.y + dy * step
                spot = db.Box(x - step, y - step, x + 2 * side + gap + step, y + side + step)
                if (metal & db.Region(spot)).is_empty():
                    frame.shapes(layer).insert(db.Box(x, y, x + side, y + side))
                    frame.shapes(layer).insert(db.Box(x + side + gap, y, x + 2 * side + gap, y + side))
                    return
    fail("no free spot in the first clip to plant Metal2")


def run_deck(deck, gds, report, threads, log):
    command = [
        "klayout", "-b", "-r", str(deck),
        "-rd", f"input={gds}", "-rd", "topcell=clips", "-rd", f"report={report}",
        "-rd", "run_mode=flat", "-rd", "no_feol=true", "-rd", f"threads={threads}",
    ]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(report).exists():
        fail(f"DRC deck failed with status {status}, see {log}")


def key(rule, box):
    return (rule, snapped(box.left), snapped(box.bottom), snapped(box.right), snapped(box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    markers = read_markers(args.markers, args.rules)
    if not markers:
        fail(f"{args.markers}: no marker matches {args.rules}")
    clips = place_clips(markers, args.size, args.margin)

    gds = work / "clips.gds"
    offsets = write_clips(args.gds, args.top, clips, args.plant, gds)
    report = work / "clips.lyrdb"
    run_deck(deck, gds, report, args.threads, work / "clips.log")

    # Markers of the clips, back on the die
    seen = set()
    for rule, box in read_markers(report):
        for clip, offset in zip(clips, offsets):
            place = box.moved(-offset)
            area = inner(clip, args.margin)
            if area.contains(place.p1) and area.contains(place.p2):
                seen.add(key(rule, place))
    wanted = {key(rule, box) for rule, box in markers}
    again = Counter(item[0] for item in seen & wanted)
    other = Counter(item[0] for item in seen - wanted)

    # Results
    for rule in sorted(set(item[0] for item in wanted) | set(other)):
        total = sum(1 for item in wanted if item[0] == rule)
        print(f"{rule:12s} markers {total:5d}  found again {again[rule]:5d}  other {other[rule]:5d}")
    print(f"markers {len(wanted)}, clips {len(clips)}, found again {sum(again.values())}, other markers {sum(other.values())}")
    return 3 if seen else 0


if __name__ == "__main__":
    sys.exit(main())
