import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)


def fail(message):
    print(f"scan_lengths: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# CHAIN RECORD
# The flow's record is tab-separated with a header line, one row per element
# in shift order: chain, position, instance, kind (flop, lockup or partition)
# and clock branch. Every row must parse.
COLUMNS = ["chain", "position", "instance", "kind"]
KINDS = {"flop", "lockup", "partition"}


def read_chains(path, count):
    if not path.is_file():
        fail(f"no chain record {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(COLUMNS)] != COLUMNS:
        fail(f"{path}:1: the header is not {' '.join(COLUMNS)} ...")
    chains = {chain: [] for chain in range(count)}
    owner = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, name, kind = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
        if chain not in chains:
            fail(f"{path}:{number}: chain {chain} is outside 0 to {count - 1}")
        if kind not in KINDS:
            fail(f"{path}:{number}: unknown kind '{kind}'")
        if position != len(chains[chain]):
            fail(f"{path}:{number}: position {position} of chain {chain}, expected {len(chains[chain])}")
        if name in owner:
            fail(f"{path}:{number}: {name} is already in chain {owner[name]}")
        owner[name] = chain
        chains[chain].append((name, kind))
    for chain, members in chains.items():
        if not any(kind == "flop" for name, kind in members):
            fail(f"{path}: chain {chain} has no flops")
    return chains


# NETLIST
def read_instances(path, module):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {module} has no end")
    body = text[start.end():end]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        instances[plain(name)] = (cell, pins)
    return instances


def check_members(chains, instances, label):
    scan_flops = {name for name, (cell, pins) in instances.items() if re.search(r"\.SCD\s*\(", pins)}
    for chain, members in chains.items():
        for name, kind in members:
            instance = name.split("/")[0] if kind == "partition" else name
            if instance not in instances:
                fail(f"{label} chain {chain}: {instance} is not an instance of the netlist")
            if kind == "flop" and name not in scan_flops:
                fail(f"{label} chain {chain}: {name} ({instances[name][0]}) has no scan input")
    flops = {name for members in chains.values() for name, kind in members if kind == "flop"}
    lockups = sum(kind == "lockup" for members in chains.values() for name, kind in members)
    left = sorted(scan_flops - flops)
    print(f"{label}: {len(flops)} flops and {lockups} lockup latches in {len(chains)} chains, "
          f"{len(left)} scan flops of the netlist in none")
    for name in left[:5]:
        print(f"{label}: not in a chain: {name}")


def flop_count(members):
    return sum(kind == "flop" for name, kind in members)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--part-netlist", type=Path)
    parser.add_argument("--part-chains", type=Path)
    parser.add_argument("--part-count", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains, args.count)
    check_members(chains, read_instances(args.netlist, args.module), args.module)
    lengths = {chain: flop_count(members) for chain, members in chains.items()}

    # Top chain 2p+j ends in chain j of partition p, which adds its own flops.
    if args.part_chains:
        if not args.part_netlist:
            fail("--part-chains needs --part-netlist")
        part_chains = read_chains(args.part_chains, args.part_count)
        check_members(part_chains, read_instances(args.part_netlist, "dar_part"), "dar_part")
        for chain, members in chains.items():
            expected = f"u_part{chain // args.part_count}/scan_in[{chain % args.part_count}]"
            name, kind = members[-1]
            if kind != "partition" or name != expected:
                fail(f"{args.module} chain {chain} ends in {name} ({kind}), not in {expected}")
            lengths[chain] += flop_count(part_chains[chain % args.part_count])
    else:
        for chain, members in chains.items():
            for name, kind in members:
                if kind == "partition":
                    fail(f"{args.module} chain {chain} enters {name}, but no partition record was given")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"+chain{chain}={length}\n" for chain, length in sorted(lengths.items())))
    for chain, length in sorted(lengths.items()):
        print(f"chain {chain}: {length} flops")


if __name__ == "__main__":
    main()
