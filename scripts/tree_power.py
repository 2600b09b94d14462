#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Names that the flow gives the top's clock buffers: the tree builder's
# buffers and loads, the trunk, the test spur and its delay buffers.
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clk_trunk|clk_test_|sram_clock_)")
HEADER = (
    re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
    re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
    re.compile(r"^-+$"),
)
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TREE_COLUMNS = ["instance", "master", "kind", "tree", "level", "fanout", "wire_um", "wire_source",
                "cap_ff", "groups", "sinks"]


def fail(message):
    print(f"tree_power: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    """Total power in W of every top cell of an OpenSTA report_power -instances file."""
    if not path.is_file():
        fail(f"no cell power report {path}")
    lines = path.read_text(errors="replace").splitlines()
    if len(lines) < len(HEADER) or not all(pattern.match(line) for pattern, line in zip(HEADER, lines)):
        fail(f"{path}: no report_power -instances header")
    cells = {}
    for number, line in enumerate(lines[len(HEADER):], len(HEADER) + 1):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            total = float(match.group(4))
            [float(match.group(index)) for index in (1, 2, 3)]
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        name = plain(match.group(5))
        if "/" in name:
            continue
        if name in cells:
            fail(f"{path}:{number}: cell {name} is listed twice")
        cells[name] = total
    if not cells:
        fail(f"{path}: no top cell")
    return cells


def read_tree(path):
    if not path.is_file():
        fail(f"no clock tree file {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != TREE_COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {TREE_COLUMNS}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                row["level"] = int(row["level"])
                row["fanout"] = int(row["fanout"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse level or fanout")
            row["instance"] = plain(row["instance"])
            groups = [group for group in row["groups"].split(",") if group]
            row["owner"] = groups[0] if len(groups) == 1 else ("(shared)" if groups else "(no sink)")
            rows.append(row)
    if not rows:
        fail(f"{path}: no clock cell")
    return rows


def table(title, keys, rows, key_of, width):
    sums = {}
    for row in rows:
        entry = sums.setdefault(key_of(row), [0, 0.0, 0.0, 0, 0.0, 0.0])
        single = row["fanout"] == 1
        for offset in ((0, 3) if single else (0,)):
            entry[offset] += 1
            entry[offset + 1] += row["idle"]
            entry[offset + 2] += row["workload"]
    lines = [title, f"{'':<{width}} {'cells':>6} {'idle mW':>9} {'work mW':>9}   {'fo1':>5} {'idle mW':>9} {'work mW':>9}"]
    for key in keys(sums):
        cells, idle, work, single, single_idle, single_work = sums[key]
        lines.append(f"{str(key):<{width}} {cells:>6} {1e3 * idle:>9.3f} {1e3 * work:>9.3f}   "
                     f"{single:>5} {1e3 * single_idle:>9.3f} {1e3 * single_work:>9.3f}")
    total = [sum(entry[index] for entry in sums.values()) for index in range(6)]
    lines.append(f"{'total':<{width}} {total[0]:>6} {1e3 * total[1]:>9.3f} {1e3 * total[2]:>9.3f}   "
                 f"{total[3]:>5} {1e3 * total[4]:>9.3f} {1e3 * total[5]:>9.3f}")
    return lines, total


def main():
    parser = argparse.ArgumentParser(description="Idle and workload power of the top's clock tree cells.")
    parser.add_argument("--tree", type=Path, required=True, help="tree file of the clock tree report")
    parser.add_argument("--idle", type=Path, required=True, help="cell power report of the idle run")
    parser.add_argument("--workload", type=Path, required=True, help="cell power report of the workload run")
    args = parser.parse_args()

    rows = read_tree(args.tree)
    runs = {"idle": read_cells(args.idle), "workload": read_cells(args.workload)}
    for run, cells in runs.items():
        missing = [row["instance"] for row in rows if row["instance"] not in cells]
        if missing:
            fail(f"{len(missing)} clock cells of {args.tree} are not in the {run} report, first {missing[0]}")
        for row in rows:
            row[run] = cells[row["instance"]]

    # CLOCK BUFFERS AGAINST THE REPORTS
    # The walked buffers and the report's cells of the clock buffer names must
    # be the same cells, so that the totals compare like with like.
    buffers = [row for row in rows if row["kind"] == "buffer"]
    unnamed = [row["instance"] for row in buffers if not CLOCK_BUFFER.match(row["instance"])]
    if unnamed:
        fail(f"{len(unnamed)} tree buffers have no clock buffer name, first {unnamed[0]}")
    walked = {row["instance"] for row in buffers}
    for run, cells in runs.items():
        named = {name for name in cells if CLOCK_BUFFER.match(name)}
        if named - walked:
            fail(f"{len(named - walked)} clock buffers of the {run} report are not on the tree, "
                 f"first {sorted(named - walked)[0]}")

    lines = [f"Clock tree power of dar_top from {args.tree}", f"idle {args.idle}, workload {args.workload}", ""]
    levels, _ = table("BY LEVEL", sorted, rows, lambda row: row["level"], 10)
    groups, _ = table("BY GROUP (cells serving only the group)",
                      lambda sums: sorted(sums, key=lambda key: -sums[key][2]), rows, lambda row: row["owner"], 60)
    kinds, _ = table("BY KIND", sorted, rows, lambda row: row["kind"], 10)
    lines += levels + [""] + groups + [""] + kinds + [""]

    faults = []
    lines.append("TOTALS")
    for run, cells in runs.items():
        tree_sum = sum(row[run] for row in buffers)
        report_sum = sum(power for name, power in cells.items() if CLOCK_BUFFER.match(name))
        top_sum = sum(cells.values())
        lines.append(f"{run:<9} clock buffers {1e3 * tree_sum:.3f} mW on the tree, {1e3 * report_sum:.3f} mW in the "
                     f"report, {100 * tree_sum / top_sum:.1f}% of the top's {1e3 * top_sum:.3f} mW")
        if abs(tree_sum - report_sum) > 1e-9 * max(abs(report_sum), 1e-12):
            faults.append(f"{run}: the tree's buffers sum to {tree_sum} W against {report_sum} W in the report")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    if not faults:
        lines.append("PASS the tree's buffers add up to the report's clock buffers")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
