import argparse
import sys
from pathlib import Path

FIELDS = {
    "session": 2,
    "input": 3,
    "cells": 2,
    "cap_scale": 1,
    "annotation": 4,
    "slack": 5,
    "boundary": 10,
    "arrival": 7,
    "fault": 1,
    "unannotated": 1,
    "elapsed": 1,
    "end": 0,
}


def read_session(results, session):
    """Returns the session's records and the reasons it cannot pass."""
    faults = []
    status_file = results / f"{session}.status"
    summary_file = results / f"{session}.tsv"
    log_file = results / f"{session}.log"
    status = status_file.read_text().strip() if status_file.is_file() else "none"
    if status != "0":
        faults.append(f"exit status {status}")
    records = {name: [] for name in FIELDS}
    if not summary_file.is_file():
        errors = []
        if log_file.is_file():
            errors = [line for line in log_file.read_text(errors="replace").splitlines()
                      if line.startswith(("Error", "[ERROR"))]
        faults.append(errors[-1] if errors else f"no summary and no error in {log_file}")
        return records, faults
    for line_number, line in enumerate(summary_file.read_text().splitlines(), 1):
        fields = line.split("\t")
        name, values = fields[0], fields[1:]
        if name not in FIELDS or len(values) != FIELDS[name] or not numbers_parse(name, values):
            faults.append(f"{summary_file}:{line_number}: unparsed line: {line}")
            continue
        records[name].append(values)
    if not records["end"]:
        faults.append(f"{summary_file} ends early")
    faults += [values[0] for values in records["fault"]]
    for check in ("setup", "hold"):
        if check not in {values[0] for values in records["slack"]}:
            faults.append(f"no {check} slack")
    if len(records["annotation"]) != 1:
        faults.append("no parasitic annotation count")
    copies = [values[0] for values in records["cells"]]
    if not copies:
        faults.append("no partition copy")
    found = {(values[0], values[1], values[2]) for values in records["boundary"]}
    for copy in copies:
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                if (copy, direction, check) not in found:
                    faults.append(f"no {check} path {direction} of {copy}")
    return records, faults


def numbers_parse(name, values):
    """Whether the fields that hold times are numbers, or '-' where none was found."""
    columns = {"slack": values[1:3], "boundary": values[3:7], "arrival": values[2:6]}.get(name, [])
    for text in columns:
        try:
            number(text)
        except ValueError:
            return False
    return True


def number(text):
    return float(text) if text not in ("-", "") else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    inputs = args.results / "inputs.sha256"
    print(f"Flat timing in {args.results}")
    if inputs.is_file():
        print(inputs.read_text().rstrip())
    else:
        print(f"no input list {inputs}")

    passed = inputs.is_file()
    design_rows = []
    worst_rows = []
    boundary_rows = []
    arrival_rows = []
    notes = []
    for session in args.sessions:
        records, faults = read_session(args.results, session)
        mode, corner = session.rsplit("_", 1)
        slack = {values[0]: values[1:] for values in records["slack"]}
        setup = slack.get("setup", ["-"] * 4)
        hold = slack.get("hold", ["-"] * 4)
        for check, values in (("setup", setup), ("hold", hold)):
            value = number(values[0])
            if value is not None and value < 0:
                faults.append(f"worst {check} slack {values[0]} ns")
        annotation = records["annotation"][0] if records["annotation"] else ["-"] * 4
        result = "PASS" if not faults else "FAIL"
        passed = passed and not faults
        elapsed = records["elapsed"][0][0] if records["elapsed"] else "-"
        design_rows.append([mode, corner, setup[0], setup[1], hold[0], hold[1], *annotation, elapsed, result])
        for check, values in (("setup", setup), ("hold", hold)):
            worst_rows.append([mode, corner, check, values[0], f"{values[2]} -> {values[3]}"])
        for values in records["boundary"]:
            copy, direction, check, count, worst, skew_low, skew_high, role, start, end = values
            boundary_rows.append([mode, corner, copy, direction, check, count, worst,
                                  f"{skew_low} .. {skew_high}", f"{start} -> {end} ({role})"])
        for values in records["arrival"]:
            copy, side, early_low, early_high, late_low, late_high, ports = values
            arrival_rows.append([mode, corner, copy, side, f"{early_low} .. {early_high}",
                                 f"{late_low} .. {late_high}", ports])
        for fault in faults:
            notes.append(f"{session}: {fault}")
        for values in records["unannotated"]:
            notes.append(f"{session}: no parasitics on {values[0]}")

    print_table("Whole design, ns; drivers without parasitics: all, without load, with load, in part",
                ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                 "no RC", "no load", "loaded", "part", "seconds", "result"], design_rows)
    print_table("Worst path of the whole design, ns", ["mode", "corner", "check", "slack", "path"], worst_rows)
    print_table("Paths across the partition boundary, one per endpoint; skew is capture less launch clock, ns",
                ["mode", "corner", "copy", "dir", "check", "ends", "worst", "skew", "worst path"], boundary_rows)
    print_table("Clock arrival at the registers on each side of the boundary, ns",
                ["mode", "corner", "copy", "side", "early", "late", "port ends"], arrival_rows)
    if notes:
        print("\nFaults")
        for note in notes:
            print(f"  {note}")
    print(f"\nflat timing: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
