import argparse
import hashlib
import math
import mmap
import re
import sys
import time
from pathlib import Path

# Cells with no function and no power view: core fill, pad ring fill and bond pads.
PHYSICAL_ONLY = re.compile(r"^(sg13g2_fill_\d+|sg13g2_Filler\d+|bondpad_70x70)$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((?:[^;]*?)\)\s*;[ \t]*\n", re.M)

# Rows of report_power and the groups that are not standard cells.
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
EXCLUDED_GROUPS = ("Macro", "Pad")

REAL_VARIABLE = re.compile(rb"^\$var real [^\n]*\n", re.M)
REAL_VALUE = re.compile(rb"^r[^\n]*\n", re.M)


def fail(message):
    print(f"power_check: {message}", file=sys.stderr)
    sys.exit(1)


def figures(log, name):
    values = re.findall(rf"^(?:FIGURE|POWER) {name} (\S+)$", log, re.M)
    if len(values) != 1:
        fail(f"expected one {name} line, found {len(values)}")
    return float(values[0])


def read_log(path):
    if not path.is_file():
        fail(f"no simulation log {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path}: the testbench did not pass")
    return text


# NETLIST FOR SIMULATION AND POWER
def strip(netlist):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()
    removed = 0

    def drop(match):
        nonlocal removed
        if PHYSICAL_ONLY.match(match.group(1)):
            removed += 1
            return ""
        return match.group(0)

    stripped = INSTANCE.sub(drop, text)
    if not re.search(r"^module dar_(top|part)\b", stripped, re.M) or "endmodule" not in stripped:
        fail(f"{netlist} holds no dar_top or dar_part module")
    print(f"{netlist}: {removed} fill and bond pad instances left out")
    return stripped


def netlist_instances(text):
    return {match.group(2).replace("\\", "") for match in INSTANCE.finditer(text)
            if match.group(1) != "module" and not PHYSICAL_ONLY.match(match.group(1))}


def def_instances(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if not PHYSICAL_ONLY.match(fields[2]):
                    names.add(fields[1].replace("\\", ""))
    fail(f"{path}: no COMPONENTS section")


# SNAPSHOT
# The layouts are copied in one go and hashed before and after, so that a
# flow that rewrites them meanwhile is caught. A netlist must hold exactly the
# cells of its DEF, fill aside, or the two are of different runs.
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def snapshot(args):
    sources = [(name, Path(source)) for name, source in (item.split("=", 1) for item in args.inputs) if source]
    for _, source in sources:
        if not source.is_file():
            fail(f"no input {source}")
        age = time.time() - source.stat().st_mtime
        if age < args.settle:
            fail(f"{source} was written {age:.0f} s ago and may still be in progress, run again")
    before = {name: digest(source) for name, source in sources}
    args.out.mkdir(parents=True, exist_ok=True)
    record = args.out / "inputs.txt"
    lines = [f"{before[name]}  {source}" for name, source in sources]
    if record.is_file() and record.read_text().splitlines() == lines \
            and all((args.out / name).is_file() for name, _ in (item.split("=", 1) for item in args.inputs)):
        print(f"inputs unchanged since the last snapshot in {args.out}")
        return

    copies = {}
    for name, source in sources:
        copies[name] = strip(source) if name.endswith(".v") else source.read_bytes()
    after = {name: digest(source) for name, source in sources}
    changed = [str(source) for name, source in sources if before[name] != after[name]]
    if changed:
        fail(f"{', '.join(changed)} changed while it was copied, run again")

    for netlist, layout in (("dar_top.v", "dar_top.def"), ("dar_part.v", "dar_part.def")):
        if netlist in copies and layout in copies:
            cells = netlist_instances(copies[netlist])
            placed = def_instances(dict(sources)[layout])
            if cells != placed:
                extra = sorted(placed - cells)[:3] + sorted(cells - placed)[:3]
                fail(f"{dict(sources)[netlist]} and {dict(sources)[layout]} differ in "
                     f"{len(placed ^ cells)} cells (such as {', '.join(extra)}), so they are of different runs")

    for item in args.inputs:
        name, source = item.split("=", 1)
        content = copies.get(name, b"" if not source else None)
        data = content.encode() if isinstance(content, str) else content
        target = args.out / name
        if not target.is_file() or target.read_bytes() != data:
            target.write_bytes(data)
    record.write_text("\n".join(lines) + "\n")
    print(f"inputs copied to {args.out}")


# IDLE WINDOW
# The RTL run gives the window, and the netlist run must print the same one.
def window(args):
    log = read_log(args.log)
    start = figures(log, "idle_start_ns")
    end = figures(log, "idle_end_ns")
    if end <= start:
        fail(f"{args.log}: idle window {start} to {end} ns is empty")
    if args.same_length_as:
        bounds = re.fullmatch(r"\+power_from_ns=(\d+) \+power_to_ns=(\d+)\n?",
                              args.same_length_as.read_text() if args.same_length_as.is_file() else "")
        if not bounds:
            fail(f"{args.same_length_as}: no window of the form +power_from_ns=N +power_to_ns=N")
        length = int(bounds.group(2)) - int(bounds.group(1))
        if abs((end - start) - length) > args.tolerance_ns:
            fail(f"{args.log}: idle window is {end - start:.0f} ns long, the one in {args.same_length_as} {length} ns")
    args.out.write_text(f"+power_from_ns={start:.0f} +power_to_ns={end:.0f}\n")
    print(f"idle window {start:.0f} to {end:.0f} ns, from {args.log}")


# ACTIVITY FILE
def cut(args):
    log = read_log(args.log)
    start = figures(log, "window_start_ns")
    end = figures(log, "window_end_ns")
    if abs(start - args.start) > 0.001 or abs(end - args.end) > 0.001:
        fail(f"{args.log}: dump ran from {start} to {end} ns, not {args.start} to {args.end}")
    if args.test == "idle":
        idle = (figures(log, "idle_start_ns"), figures(log, "idle_end_ns"))
        if idle != (round(args.start), round(args.end)):
            fail(f"{args.log}: idle window is {idle[0]:.0f} to {idle[1]:.0f} ns on the netlist, "
                 f"{args.start:.0f} to {args.end:.0f} ns in the RTL run")
    else:
        users = figures(log, "full_rate_users")
        reports = figures(log, "window_reports")
        if users != 64:
            fail(f"{args.log}: {users:.0f} users at full rate, not 64")
        if reports < args.min_reports:
            fail(f"{args.log}: {reports:.0f} reports in the window, fewer than {args.min_reports}")

    if not args.vcd.is_file():
        fail(f"no activity file {args.vcd}")
    with open(args.vcd, "rb") as handle:
        view = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
        header_end = view.find(b"$enddefinitions")
        offset = view.find(b"\n$dumpoff")
        if header_end < 0 or offset < 0:
            view.close()
            fail(f"{args.vcd}: no end of definitions or no $dumpoff, so the window was not closed")
        header_end = view.find(b"\n", header_end) + 1
        header = view[:header_end]
        scale = re.search(rb"\$timescale\s+(\d+)\s*(ps|ns)\s+\$end", header)
        if not scale:
            view.close()
            fail(f"{args.vcd}: no timescale of ps or ns in its header")
        ticks_per_ns = (1000 if scale.group(2) == b"ps" else 1) / int(scale.group(1))
        last_time = view.rfind(b"\n#", 0, offset)
        stamp = view[last_time + 2:offset].decode()
        if not stamp.isdigit() or abs(int(stamp) / ticks_per_ns - args.end) > 0.001:
            view.close()
            fail(f"{args.vcd}: last time before $dumpoff is '{stamp}', not {args.end} ns")

        # The reader stops on some real values, so the memory models' real
        # variables are left out. No cell pin is real.
        with open(args.out, "wb") as out:
            out.write(REAL_VARIABLE.sub(b"", header))
            position = header_end
            while position <= offset:
                end = min(position + (64 << 20), offset + 1)
                end = view.rfind(b"\n", position, end) + 1 if end <= offset else end
                out.write(REAL_VALUE.sub(b"", view[position:end]))
                position = end
        view.close()
    print(f"{args.out}: {args.test} window {args.start:.0f} to {args.end:.0f} ns, cut at $dumpoff")


# POWER RATIO
def read_power(path):
    if not path.is_file():
        fail(f"no power report {path}")
    text = path.read_text(errors="replace")
    rows = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            if match.group(1) in rows:
                fail(f"{path}: two {match.group(1)} rows")
            try:
                values = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                values = []
            if len(values) != 4 or not all(math.isfinite(value) for value in values):
                fail(f"{path}: unreadable {match.group(1)} row: {line.strip()}")
            rows[match.group(1)] = values
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
               if group not in rows]
    if missing:
        fail(f"{path}: no {', '.join(missing)} row in the power table")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"{path}: no activity annotation summary")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    cell_power = rows["Total"][3] - sum(rows[group][3] for group in EXCLUDED_GROUPS)
    if cell_power <= 0.0:
        fail(f"{path}: standard-cell power is {cell_power} W")
    return cell_power, rows, share


def ratio(args):
    idle, idle_rows, idle_share = read_power(args.idle)
    workload, workload_rows, workload_share = read_power(args.workload)
    for name, share in (("idle", idle_share), ("workload", workload_share)):
        if share < args.min_annotated:
            fail(f"{name}: activity on {100 * share:.1f}% of the pins, below {100 * args.min_annotated:.0f}%")

    print(f"{'Group':<16}{'idle mW':>12}{'workload mW':>14}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        print(f"{group:<16}{1000 * idle_rows[group][3]:>12.3f}{1000 * workload_rows[group][3]:>14.3f}")
    print("standard-cell power is Total less Macro (the SRAMs) and Pad (the I/O cells); "
          "bond pads, pad fill and corners have no power view")
    print(f"standard-cell power, idle: {1000 * idle:.3f} mW ({args.idle})")
    print(f"standard-cell power, workload: {1000 * workload:.3f} mW ({args.workload})")
    print(f"activity annotated: idle {100 * idle_share:.1f}%, workload {100 * workload_share:.1f}% of the pins")
    share = 100.0 * idle / workload
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"idle / workload: {share:.2f}% (limit {args.limit:.0f}%): {verdict}")
    if verdict != "PASS":
        sys.exit(1)


# IDLE ON OTHER DATA
# The idle test with other stimulus, against the check's workload. A report
# equal to the check's idle report means that the run took the check's
# activity, so it measured nothing new.
def other(args):
    reports = {"other idle": args.idle, "check's idle": args.check_idle, "workload": args.workload}
    power = {name: read_power(path) for name, path in reports.items()}
    for name, (_, _, share) in power.items():
        if share < args.min_annotated:
            fail(f"{name}: activity on {100 * share:.1f}% of the pins, below {100 * args.min_annotated:.0f}%")
    if power["other idle"][1] == power["check's idle"][1]:
        fail(f"{args.idle} has the power of {args.check_idle} in every row, so the run had the check's activity")

    print(f"{'Group':<16}" + "".join(f"{name + ' mW':>18}" for name in reports))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        print(f"{group:<16}" + "".join(f"{1000 * power[name][1][group][3]:>18.3f}" for name in reports))
    for name, path in reports.items():
        print(f"standard-cell power, {name}: {1000 * power[name][0]:.3f} mW ({path})")
    print("activity annotated: " + ", ".join(f"{name} {100 * power[name][2]:.1f}%" for name in reports) + " of the pins")
    workload = power["workload"][0]
    check_share = 100.0 * power["check's idle"][0] / workload
    print(f"check's idle / workload: {check_share:.2f}%")
    share = 100.0 * power["other idle"][0] / workload
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"other idle / workload: {share:.2f}% (limit {args.limit:.0f}%): {verdict}")
    if verdict != "PASS":
        sys.exit(1)


# BREAKDOWN BY HIERARCHY
# Cells are grouped by level (the top or a partition), then into the clock
# tree, clock gates, the flops of each unit by their register names, and the
# logic, which a flat netlist cannot place in a unit.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clk_trunk|clk_test_spur|sram_clock_)")
FLOP = re.compile(r"^sg13g2_(s?dfr\w*|dllrq_\d+)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
NOT_STANDARD = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_IOPad\w+|bondpad_\w+)$")
CELL_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def cell_masters(netlists):
    masters = {}
    for netlist in netlists:
        for match in INSTANCE.finditer(netlist.read_text()):
            if match.group(1) != "module":
                masters[match.group(2).replace("\\", "")] = match.group(1)
    return masters


def cell_group(name, master):
    if NOT_STANDARD.match(master):
        return None
    if CLOCK_TREE.match(name):
        return "clock tree"
    if GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        path = name.split("$")[0].split(".")[:-1]
        return "flops " + (".".join(path[:2]) if path else "(own)")
    return "logic"


def read_cells(path, masters):
    if not path.is_file():
        fail(f"no cell power report {path}")
    groups = {}
    for line in path.read_text(errors="replace").splitlines():
        match = CELL_ROW.match(line)
        if not match:
            continue
        try:
            total = float(match.group(4))
        except ValueError:
            continue
        name = match.group(5).replace("\\", "")
        level, _, leaf = name.rpartition("/")
        master = masters.get(leaf)
        if master is None:
            fail(f"{path}: cell {name} is in neither netlist")
        group = cell_group(leaf, master)
        if group is not None:
            key = ("partitions" if level else "top", group)
            groups[key] = groups.get(key, 0.0) + total
            key = (level or "top", "total")
            groups[key] = groups.get(key, 0.0) + total
    return groups


def breakdown(args):
    masters = cell_masters(args.netlists)
    idle = read_cells(args.idle, masters)
    workload = read_cells(args.workload, masters)
    print(f"{'Level':<12}{'Group':<36}{'idle mW':>10}{'workload mW':>13}")
    for level in ("top", "partitions"):
        keys = sorted({key for key in list(idle) + list(workload) if key[0] == level and key[1] != "total"},
                      key=lambda key: -workload.get(key, 0.0))
        for key in keys:
            print(f"{level:<12}{key[1]:<36}{1000 * idle.get(key, 0.0):>10.3f}{1000 * workload.get(key, 0.0):>13.3f}")
    for key in sorted({key for key in list(idle) + list(workload) if key[1] == "total"}):
        print(f"{key[0]:<12}{'total':<36}{1000 * idle.get(key, 0.0):>10.3f}{1000 * workload.get(key, 0.0):>13.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("snapshot")
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--settle", type=float, default=60.0, help="seconds since the last write")
    command.add_argument("inputs", nargs="+", help="NAME=SOURCE, an empty SOURCE for none")
    command.set_defaults(run=snapshot)

    command = commands.add_parser("window")
    command.add_argument("log", type=Path)
    command.add_argument("out", type=Path)
    command.add_argument("--same-length-as", type=Path, help="window file whose length this one must have")
    command.add_argument("--tolerance-ns", type=float, default=2.0, help="both ends are rounded to whole ns")
    command.set_defaults(run=window)

    command = commands.add_parser("cut")
    command.add_argument("--test", choices=("idle", "workload"), required=True)
    command.add_argument("--log", type=Path, required=True)
    command.add_argument("--vcd", type=Path, required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--start", type=float, required=True)
    command.add_argument("--end", type=float, required=True)
    command.add_argument("--min-reports", type=int, default=0)
    command.set_defaults(run=cut)

    command = commands.add_parser("ratio")
    command.add_argument("--idle", type=Path, required=True)
    command.add_argument("--workload", type=Path, required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--min-annotated", type=float, default=0.95)
    command.set_defaults(run=ratio)

    command = commands.add_parser("other")
    command.add_argument("--idle", type=Path, required=True)
    command.add_argument("--check-idle", type=Path, required=True)
    command.add_argument("--workload", type=Path, required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--min-annotated", type=float, default=0.95)
    command.set_defaults(run=other)

    command = commands.add_parser("breakdown")
    command.add_argument("--idle", type=Path, required=True)
    command.add_argument("--workload", type=Path, required=True)
    command.add_argument("netlists", type=Path, nargs="+")
    command.set_defaults(run=breakdown)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
