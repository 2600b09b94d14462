#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys

SIDES = ("north", "south", "east", "west")


# SETTINGS
def read_settings(path, names):
    """Source the flow's settings in tclsh and return the named variables as Tcl lists."""
    script = "source {%s}\n" % path
    for name in names:
        script += 'if {[info exists %s]} { puts "%s\\t[join [set %s] \\x1f]" }\n' % (name, name, name)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if run.returncode:
        raise RuntimeError("cannot read %s: %s" % (path, run.stderr.strip()))
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split("\x1f") if value else []
    return values


# LEF
def read_lef(paths):
    layers, macros = [], {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and len(words) > 1 and pin is None:
                    layer = words[1]
                elif key == "TYPE" and layer and macro is None and words[1] == "ROUTING":
                    if layer not in layers:
                        layers.append(layer)
                elif key == "MACRO":
                    macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif key == "END" and macro is not None and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif key == "OBS":
                    pin = None
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
    return layers, macros


# LIBERTY
def read_flops(paths):
    """Return the flops of the libraries, each with whether it is a scan flop."""
    flops = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body.split(")")[0].strip().strip('"')
            if re.search(r"\bff\s*\(", body):
                flops[name] = "test_cell" in body
    return flops


# DEF
def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "special_layers": set(), "signal_layers": set()}
    section = None
    with open(path) as def_file:
        text = def_file.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "placed": None, "orient": "N", "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["placed"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = tuple(float(value) for value in words[index + 1:index + 5])
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"use": "SIGNAL", "layers": [], "rects": [], "placed": None, "orient": "N"}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    pin["rects"].append(tuple(numbers[:4]))
                elif word in ("PLACED", "FIXED"):
                    pin["placed"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
            design["pins"][words[1]] = pin
        elif section == "SPECIALNETS":
            # Wires only: vias have no width, and via pads are marked DRCFILL.
            for index, word in enumerate(words[:-3]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and words[index + 2] != "0" \
                        and words[index + 3:index + 5] != ["+", "SHAPE"] or \
                        word in ("ROUTED", "NEW", "FIXED", "COVER") and words[index + 2] != "0" \
                        and words[index + 5:index + 6] != ["DRCFILL"]:
                    design["special_layers"].add(words[index + 1])
        elif section == "NETS":
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design["signal_layers"].add(words[index + 1])
    if design["die"] is None:
        raise RuntimeError("%s has no DIEAREA" % path)
    return design


# GEOMETRY
def orient_point(x, y, width, height, orient):
    """Move a point of an unplaced master into its placed bounding box (DEF orientations)."""
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def pin_side(master, orient):
    """Edge of a placed master that the centre of its signal pins lies on."""
    width, height = master["size"]
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            points.append(orient_point((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient))
    if not points:
        return "none"
    box_width, box_height = placed_size(width, height, orient)
    x = sum(point[0] for point in points) / len(points) / box_width
    y = sum(point[1] for point in points) / len(points) / box_height
    for side, share in (("north", y), ("south", 1 - y), ("east", x), ("west", 1 - x)):
        if share > 0.9:
            return side
    return "inside"


def inward(box, core):
    """Side of a macro that faces the core's centre, by the larger share of the core's size."""
    dx = ((core[0] + core[2]) - (box[0] + box[2])) / 2 / (core[2] - core[0])
    dy = ((core[1] + core[3]) - (box[1] + box[3])) / 2 / (core[3] - core[1])
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def die_side(pin, die, units):
    """Edge of the die that a placed pin touches."""
    x, y = pin["placed"]
    x1, y1, x2, y2 = pin["rects"][0]
    corners = [orient_point(px, py, 0, 0, pin["orient"]) for px, py in ((x1, y1), (x2, y2))]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    tolerance = 0.01 * units
    for side, touches in (("north", max(ys) >= die[3] - tolerance), ("south", min(ys) <= die[1] + tolerance),
                          ("east", max(xs) >= die[2] - tolerance), ("west", min(xs) <= die[0] + tolerance)):
        if touches:
            return side
    return "inside"


# CHECKS
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--area-def", help="DEF of the post-scan netlist, before placement adds buffers; default --def")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--utilization", type=float, help="cells and macros over the core; default the settings'")
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--aspect", type=float, help="core width over height; default the settings'")
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--halo", type=float, help="least macro halo in um; default the settings' macro_halo")
    parser.add_argument("--pin-side", default="north", choices=SIDES, help="edge of every signal pin")
    parser.add_argument("--pin-sides", help="CSV with columns side and connection, such as a pad order")
    parser.add_argument("--top-signal-layer", default="Metal5")
    parser.add_argument("--top-supply-layer", default="TopMetal1")
    args = parser.parse_args()

    names = ["utilization", "aspect", "core_margin", "macro_halo", "macro_facing", "signal_layers",
             "supply_layers", "tech_lef", "cell_lef", "macro_lefs", "slow_libs"]
    settings = read_settings(args.settings, names)
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError("settings lack %s" % " ".join(missing))
    layers, masters = read_lef(settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"])
    flops = read_flops(settings["slow_libs"])
    design = read_def(args.def_file)
    units = design["units"]
    results = []

    def record(name, passed, detail):
        results.append((name, passed, detail))

    # Outline and utilization
    die = design["die"]
    margin_x, margin_y = (float(value) * units for value in settings["core_margin"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise RuntimeError("no LEF for %s" % " ".join(unknown[:5]))
    netlist = read_def(args.area_def) if args.area_def else design
    cell_area = macro_area = 0.0
    for component in netlist["components"].values():
        width, height = masters[component["master"]]["size"]
        if component["master"] in [name for name in settings["macro_facing"][0::2]]:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = args.utilization if args.utilization is not None else float(settings["utilization"][0])
    record("utilization", abs(utilization - target) <= args.utilization_tolerance,
           "%.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), target %.0f%% +/- %.1f points"
           % (100 * utilization, cell_area, macro_area, core_width, core_height, 100 * target,
              100 * args.utilization_tolerance))
    aspect = core_width / core_height
    target = args.aspect if args.aspect is not None else float(settings["aspect"][0])
    record("aspect", abs(aspect - target) <= args.aspect_tolerance,
           "%.3f, target %.2f +/- %.2f" % (aspect, target, args.aspect_tolerance))

    # Macros: halos, rows, orientation
    halo = (args.halo if args.halo is not None else float(settings["macro_halo"][0])) * units
    facing = dict(zip(settings["macro_facing"][0::2], settings["macro_facing"][1::2]))
    macros = {name: component for name, component in design["components"].items() if component["master"] in facing}
    record("macros", len(macros) > 0, "%d found" % len(macros))
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        if component["placed"] is None:
            record("macro " + name, False, "not placed")
            continue
        width, height = placed_size(*master["size"], component["orient"])
        x, y = component["placed"]
        box = (x, y, x + width * units, y + height * units)
        record("halo " + name, component["halo"] is not None and min(component["halo"]) >= halo - 1,
               "HALO %s um, least %.1f um" % (" ".join("%g" % (value / units) for value in component["halo"]) if component["halo"] else "none", halo / units))
        keep_out = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
        intruding = 0
        for row in design["rows"]:
            row_x, row_y = float(row[3]), float(row[4])
            count_x, step_x = float(row[7]), float(row[11])
            site_width, site_height = masters.get(row[2], {}).get("size", (0.48, 3.78))
            row_box = (row_x, row_y, row_x + max(count_x - 1, 0) * step_x + site_width * units,
                       row_y + site_height * units)
            if row_box[0] < keep_out[2] and keep_out[0] < row_box[2] and row_box[1] < keep_out[3] and keep_out[1] < row_box[3]:
                intruding += 1
        record("keep-out " + name, intruding == 0, "%d rows inside the halo" % intruding)
        wanted = facing[component["master"]]
        if wanted == "in":
            wanted = inward(box, core)
        side = pin_side(master, component["orient"])
        record("orientation " + name, side == wanted, "%s, pins %s, wanted %s" % (component["orient"], side, wanted))

    # Pins
    sides = {}
    if args.pin_sides:
        with open(args.pin_sides) as table:
            for row in csv.DictReader(table):
                sides[row["connection"]] = row["side"]
    wrong = []
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        wanted = sides.get(name, sides.get(name.split("[")[0], args.pin_side)) if sides else args.pin_side
        side = die_side(pin, die, units) if pin["placed"] and pin["rects"] else "unplaced"
        if side != wanted:
            wrong.append("%s %s (wanted %s)" % (name, side, wanted))
    record("pin sides", signal_pins > 0 and not wrong,
           "%d signal pins, %d misplaced%s" % (signal_pins, len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))

    # Layers
    low, high = settings["signal_layers"]
    top_signal = layers.index(args.top_signal_layer)
    record("signal layers", 0 <= layers.index(low) <= layers.index(high) == top_signal,
           "%s to %s, top allowed %s" % (low, high, args.top_signal_layer))
    above = [layer for layer in design["signal_layers"] | {layer for pin in design["pins"].values()
             if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
             if layer in layers and layers.index(layer) > top_signal]
    record("signal wires", not above, "above %s: %s" % (args.top_signal_layer, " ".join(sorted(above)) or "none"))
    supply = settings["supply_layers"]
    grid_layers = design["special_layers"] & set(layers)
    extra = sorted(layer for layer in grid_layers if layer not in supply and layers.index(layer) > layers.index("Metal1"))
    record("grid layers", set(supply) <= grid_layers and not extra,
           "grid on %s, wanted %s%s" % (" ".join(sorted(grid_layers)), " ".join(supply),
                                          ", also " + " ".join(extra) if extra else ""))
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    off_layer = [layer for pin in supply_pins for layer in pin["layers"] if layer != args.top_supply_layer]
    record("supply pins", supply_pins and not off_layer,
           "%d supply pins, on %s" % (len(supply_pins), " ".join(sorted({layer for pin in supply_pins for layer in pin["layers"]}))))

    # Scan
    registers = [component["master"] for component in design["components"].values() if component["master"] in flops]
    plain = [master for master in registers if not flops[master]]
    record("scan flops", registers and not plain,
           "%d flops, %d without scan%s" % (len(registers), len(plain), ": " + ", ".join(sorted(set(plain))) if plain else ""))

    width = max(len(name) for name, _, _ in results)
    for name, passed, detail in results:
        print("%s  %-*s  %s" % ("PASS" if passed else "FAIL", width, name, detail))
    failed = sum(1 for _, passed, _ in results if not passed)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, IndexError, KeyError) as error:
        print("check_floorplan: cannot run: %s" % error, file=sys.stderr)
        sys.exit(2)
