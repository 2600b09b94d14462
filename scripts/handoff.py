#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
LEVELS = ("dar_part", "dar_top")

# Commands that must read the same in either kit's SDC of a level and mode.
EXCEPTIONS = ("create_clock", "create_generated_clock", "set_case_analysis", "set_false_path",
              "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_clock_groups")


class Item:
    def __init__(self, name, source, step, log, origins):
        self.name = name                # path inside the package
        self.source = source
        self.step = step
        self.log = log
        self.origins = origins          # files it must be newer than


# PACKAGE CONTENTS
def package_items(build):
    part = build / "dar_part"
    top = build / "dar_top"
    reference = build / "synth" / "sky130"
    compare = build / "synth" / "compare"
    part_db = part / "13_final.odb"
    top_db = top / "9_final.odb"
    items = []

    def add(name, source, step, log, *origins):
        items.append(Item(name, source, step, log, list(origins)))

    # IHP partition
    add("ihp/dar_part/dar_part.gds", part / "final.gds", "part GDS merge", part / "gds.log", part_db, part / "final.def")
    add("ihp/dar_part/dar_part.lef", part / "views/dar_part.lef", "part stage 14_lef", part / "14_lef.log", part_db)
    for corner in ("slow", "typ", "fast"):
        add("ihp/dar_part/dar_part_%s.lib" % corner, part / ("views/dar_part_%s.lib" % corner),
            "part stage 15_lib_%s" % corner, part / ("15_lib_%s.log" % corner), part_db)
    add("ihp/dar_part/dar_part.v", part / "final.v", "part stage 13_final", part / "13_final.log", part_db)
    add("ihp/dar_part/dar_part_pg.v", part / "final_pg.v", "hand-off part_pg", part / "final_pg.log", part_db)
    add("ihp/dar_part/dar_part_nominal.spef", part / "final.spef", "part stage 13_final", part / "13_final.log", part_db)
    for corner in ("slow", "fast"):
        add("ihp/dar_part/dar_part_%s.spef" % corner, part / ("final_%s.spef" % corner), "part stage 13_final",
            part / "13_final.log", part_db, part / "final.spef")

    # IHP top
    add("ihp/dar_top/dar_top.gds", top / "final_fill.gds", "top fill", build / "fill/fill.log",
        top / "final.gds", top_db, part / "final.gds")
    add("ihp/dar_top/dar_top.lef", top / "views/dar_top.lef", "hand-off top_lef", top / "views/dar_top_lef.log", top_db)
    add("ihp/dar_top/dar_top.v", top / "final.v", "top stage 9_final", top / "9_final.log", top_db)
    add("ihp/dar_top/dar_top_pg.v", top / "final_pg.v", "top stage 9_final", top / "9_final.log", top_db)
    add("ihp/dar_top/dar_top_nominal.spef", top / "final.spef", "top stage 9_final", top / "9_final.log", top_db)
    for corner in ("slow", "fast"):
        add("ihp/dar_top/dar_top_%s.spef" % corner, top / ("final_%s.spef" % corner), "hand-off top_spef %s" % corner,
            top / ("final_%s_spef.log" % corner), top_db, top / "final.spef")

    # SDC by kit and mode
    constraints = Path("constraints")
    for level, results, database in (("dar_part", part, part_db), ("dar_top", top, top_db)):
        for mode in MODES:
            add("ihp/%s/%s_%s.sdc" % (level, level, mode), results / ("sdc/%s.sdc" % mode),
                "hand-off sdc_layout %s" % mode, results / ("sdc/%s.log" % mode),
                database, results / "final.v", constraints / (level + ".sdc"), constraints / "clock_io.tcl")

    # sky130 reference
    for level in LEVELS:
        folder = reference / level
        netlists = [reference / "dar_part/netlist.v"] + ([folder / "netlist.v"] if level == "dar_top" else [])
        add("sky130/%s/%s.v" % (level, level), folder / "netlist.v", "synthesis sky130 %s" % level,
            folder / "synth.log", *synthesis_inputs(folder, level))
        for mode in MODES:
            add("sky130/%s/%s_%s.sdc" % (level, level, mode), folder / ("sdc/%s.sdc" % mode),
                "hand-off sdc_reference %s" % mode, folder / ("sdc/%s.log" % mode),
                *netlists, constraints / (level + ".sdc"), constraints / "clock_io.tcl")

    # Port comparison and pad order
    netlists = [build / "synth" / kit / level / "netlist.v" for kit in ("ihp", "sky130") for level in LEVELS]
    for level in LEVELS:
        add("compare/%s.txt" % level, compare / (level + ".txt"), "port comparison", compare / (level + ".txt"), *netlists)
    add("pads/pad_order.rst", Path("doc/pad_order.rst"), "committed", None)
    add("pads/pad_order.csv", Path("flow/dar_top/pad_order.csv"), "committed", None)
    return items


def synthesis_inputs(folder, level):
    # The synthesis rule's own inputs: script, sources and constraints.
    inputs = [Path("tools/synth.tcl"), Path("constraints") / (level + ".sdc"), Path("constraints/clock_io.tcl")]
    sources = folder / "sources.f"
    if sources.is_file():
        inputs.extend(Path(line.strip()) for line in sources.read_text().splitlines() if line.strip())
    else:
        inputs.append(sources)
    return inputs


# CHECKS
def check_times(items):
    faults = []
    for item in items:
        if not item.source.is_file() or item.source.stat().st_size == 0:
            faults.append("missing or empty: %s (for %s)" % (item.source, item.name))
            continue
        written = item.source.stat().st_mtime
        for origin in item.origins:
            if not origin.is_file():
                faults.append("missing: %s, which %s is written from" % (origin, item.source))
            elif origin.stat().st_mtime > written:
                faults.append("older than its source: %s (%s) against %s (%s)"
                              % (item.source, stamp(written), origin, stamp(origin.stat().st_mtime)))
    return faults


def sdc_commands(path):
    text = path.read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = re.sub(r"\s+", " ", line).strip()
        if line.split(" ", 1)[0] in EXCEPTIONS:
            commands.append(line)
    return sorted(commands)


def check_exceptions(build):
    faults = []
    for level in LEVELS:
        results = build / level
        reference = build / "synth" / "sky130" / level
        for mode in MODES:
            layout_sdc = results / "sdc" / (mode + ".sdc")
            reference_sdc = reference / "sdc" / (mode + ".sdc")
            if not layout_sdc.is_file() or not reference_sdc.is_file():
                continue
            layout = sdc_commands(layout_sdc)
            sky130 = sdc_commands(reference_sdc)
            if not any(command.startswith("create_clock ") for command in layout):
                faults.append("%s defines no clock" % layout_sdc)
            if layout != sky130:
                only_ihp = sorted(set(layout) - set(sky130))
                only_sky130 = sorted(set(sky130) - set(layout))
                faults.append("clocks or exceptions differ between %s and %s: %d only in IHP, %d only in sky130%s"
                              % (layout_sdc, reference_sdc, len(only_ihp), len(only_sky130),
                                 "".join("\n    ihp: " + line for line in only_ihp[:5])
                                 + "".join("\n    sky130: " + line for line in only_sky130[:5])))
    return faults


def settings_value(path, pattern):
    match = re.search(pattern, path.read_text(), re.M)
    if match is None:
        raise CheckError("%s: no line matches %s" % (path, pattern))
    return match.group(1).split()


def check_spef_scales(build):
    faults = []
    scales = settings_value(Path("flow/corners.tcl"), r"^\s*array set corner_cap_scale \{([^}]*)\}")
    table = dict(zip(scales[0::2], scales[1::2]))
    expected = {}
    for level in LEVELS:
        expected[build / level / "final.spef"] = 1.0
        for corner in ("slow", "fast"):
            if corner not in table:
                raise CheckError("no %s factor in flow/corners.tcl" % corner)
            expected[build / level / ("final_%s.spef" % corner)] = float(table[corner])
    for path, scale in expected.items():
        if not path.is_file():
            continue
        with path.open() as handle:
            header = handle.read(4096)
        match = re.search(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", header, re.M)
        if match is None:
            faults.append("%s has no capacitance unit in pF" % path)
        elif abs(float(match.group(1)) - scale) > 1e-9:
            faults.append("%s has a capacitance unit of %s pF, expected %g" % (path, match.group(1), scale))
    return faults


def check_compare(build):
    faults = []
    for level in LEVELS:
        path = build / "synth" / "compare" / (level + ".txt")
        if path.is_file() and not re.search(r"^PASS %s:" % level, path.read_text(), re.M):
            faults.append("%s has no PASS line" % path)
    return faults


class CheckError(Exception):
    pass


# MANIFEST
def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def git(*arguments):
    result = subprocess.run(("git",) + arguments, capture_output=True, text=True)
    if result.returncode:
        raise CheckError("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_package(items, out):
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    rows = []
    for item in items:
        target = partial / item.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(item.source, target)
        if item.step == "committed":
            step = "uncommitted change" if git("status", "--porcelain", "--", str(item.source)).strip() else "committed"
            log = "-"
        else:
            step, log = item.step, str(item.log)
        rows.append((item.name, str(target.stat().st_size), sha256(target), step, log, stamp(item.source.stat().st_mtime)))

    total = sum(int(row[1]) for row in rows)
    lines = ["# commit\t%s" % commit,
             "# tree\t%s" % ("clean" if not changes else "uncommitted changes in %d paths" % len(changes)),
             "# written\t%s" % stamp(datetime.datetime.now().timestamp()),
             "# files\t%d, %d bytes" % (len(rows), total),
             "\t".join(("file", "bytes", "sha256", "step", "log", "written"))]
    lines.extend("\t".join(row) for row in rows)
    (partial / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)
    return len(rows), total


def main():
    parser = argparse.ArgumentParser(description="Check the signed-off views and write the hand-off package.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    arguments = parser.parse_args()

    items = package_items(arguments.build)
    faults = check_times(items)
    faults += check_exceptions(arguments.build)
    faults += check_spef_scales(arguments.build)
    faults += check_compare(arguments.build)
    if faults:
        # A failed check leaves no package behind that could pass for a good one.
        shutil.rmtree(arguments.out, ignore_errors=True)
        for fault in faults:
            print("handoff: " + fault)
        print("HANDOFF FAIL: %d faults, no package written" % len(faults))
        return 1

    count, total = write_package(items, arguments.out)
    print("HANDOFF PASS: %d files, %.1f MB in %s" % (count, total / 1e6, arguments.out / "MANIFEST.tsv"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("handoff: %s" % error, file=sys.stderr)
        print("HANDOFF FAIL", file=sys.stderr)
        sys.exit(2)
