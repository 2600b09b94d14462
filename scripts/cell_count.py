#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def kind_of(master, partition):
    if master == partition:
        return "partition"
    if master.startswith("RM_"):
        return "sram"
    if master.startswith("sg13g2_IOPad"):
        return "pad"
    if master.startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad fill"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if master.startswith("sg13g2_"):
        return "standard"
    return None


def count(path, partition):
    if not path.is_file():
        sys.exit(f"cell count: no netlist {path}")
    kinds = Counter()
    for master, _ in INSTANCE.findall(path.read_text()):
        if master in KEYWORDS:
            continue
        kind = kind_of(master, partition)
        if kind is None:
            sys.exit(f"cell count: {path} has an instance of {master}, which is no known kind")
        kinds[kind] += 1
    if not kinds["standard"]:
        sys.exit(f"cell count: {path} has no standard cells")
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, nargs=2, required=True, metavar=("SYNTHESIZED", "PLACED"))
    parser.add_argument("--part", type=Path, nargs=2, required=True, metavar=("SYNTHESIZED", "PLACED"))
    parser.add_argument("--partition", default="dar_part")
    args = parser.parse_args()

    columns = []
    for stage in (0, 1):
        top = count(args.top[stage], args.partition)
        part = count(args.part[stage], args.partition)
        copies = top["partition"]
        if copies == 0:
            sys.exit(f"cell count: {args.top[stage]} places no {args.partition}")
        columns.append((top, part, copies))

    print(f"{'Standard cells':<32}{'synthesized':>12}{'placed':>10}")
    for label, pick in (("top", lambda top, part, copies: top["standard"]),
                        ("one partition", lambda top, part, copies: part["standard"]),
                        ("die (top and every copy)", lambda top, part, copies: top["standard"] + copies * part["standard"])):
        print(f"{label:<32}{pick(*columns[0]):>12,}{pick(*columns[1]):>10,}")
    top, part, copies = columns[1]
    print(f"partition copies {copies}, SRAM macros {top['sram'] + copies * part['sram']}, "
          f"pad cells {top['pad']}; fill and pad fill are left out")


if __name__ == "__main__":
    main()
