import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(.*?\)\s*;[ \t]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("patterns", nargs="+", help="cell names to remove, with * and ?")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"strip_cells: no netlist {args.netlist}", file=sys.stderr)
        sys.exit(1)
    text = args.netlist.read_text()
    removed = Counter()

    def drop(match):
        cell = match.group(1)
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.patterns):
            removed[cell] += 1
            return ""
        return match.group(0)

    stripped = INSTANCE.sub(drop, text)
    if "endmodule" not in stripped:
        print(f"strip_cells: {args.netlist} has no module", file=sys.stderr)
        sys.exit(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(stripped)
    summary = ", ".join(f"{count} {cell}" for cell, count in sorted(removed.items())) or "none"
    print(f"strip_cells: {args.netlist} less {summary}")


if __name__ == "__main__":
    main()
