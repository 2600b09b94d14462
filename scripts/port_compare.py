#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

KITS = ("ihp", "sky130")
CLOCK_ROOTS = ("clk", "smp_clk", "pclk", "sym_clk")
DIVIDED_CLOCKS = {"clk/2": "sym_clk"}
FUNCTIONAL_PORTS = {"test_mode": 0}
BOX = "dar_part"

# MEMORY MAPPING
# Macros per logical memory in each kit. The sky130 ring takes four 1024x8
# macros side by side, so that no wrapper needs a read-select flop.
MEMORY_MAP = {
    "ring": {"ihp": {"RM_IHPSG13_2P_1024x32_c2_bm_bist": 1},
             "sky130": {"sky130_sram_1kbyte_1rw1r_8x1024_8": 4}},
    "bank": {"ihp": {"RM_IHPSG13_1P_64x64_c2_bm_bist": 1},
             "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 2}},
    "hist": {"ihp": {"RM_IHPSG13_2P_256x32_c2_bm_bist": 1},
             "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 1}},
    "dir": {"ihp": {"RM_IHPSG13_1P_64x64_c2_bm_bist": 1},
            "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 2}},
    "queue": {"ihp": {"RM_IHPSG13_2P_256x32_c2_bm_bist": 1},
              "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 1}},
}
MEMORY_COUNTS = {
    "dar_part": {"ring": 2, "bank": 2},
    "dar_top": {"ring": 8, "bank": 8, "hist": 1, "dir": 1, "queue": 1},
}

LIBERTY = {
    "ihp": ["ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
            "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
            "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib"],
    "sky130": ["sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
               "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib"],
}


class CheckError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"
        self.clock_pin = None
        self.clock_inverted = False


def read_liberty(paths):
    cells = {}
    group_head = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                match = group_head.match(line)
                if match:
                    group, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((group, name))
                    if group == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and group in ("ff", "ff_bank") and cell.kind == "logic":
                        cell.kind = "flop"
                    elif cell and group in ("latch", "latch_bank") and cell.kind == "logic":
                        cell.kind = "latch"
                    elif cell and group == "memory":
                        cell.kind = "macro"
                    line = line[match.end():]
                    if "}" not in line:
                        continue
                elif "{" in line:
                    raise CheckError("%s: group not understood: %.60s" % (path, line.strip()))
                match = attribute.match(line)
                if match and cell and stack:
                    key, value = match.group(1), match.group(2).strip()
                    group, name = stack[-1]
                    if key == "direction" and group in ("pin", "bus") and len(stack) == 3:
                        pin = re.sub(r"\[.*", "", name)
                        if value == "output":
                            cell.outputs.append(pin)
                        elif value in ("input", "inout"):
                            cell.inputs.append(pin)
                    elif key == "clocked_on" and group in ("ff", "ff_bank"):
                        cell.clock_inverted = value.startswith("!")
                        cell.clock_pin = value.lstrip("!").strip("() ")
                    elif key == "clock_gating_integrated_cell":
                        cell.kind = "clock_gate"
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.clock_pin = name
                for _ in range(line.count("}")):
                    if stack:
                        group, _name = stack.pop()
                        if group == "cell":
                            cell = None
    return cells


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize_escaped(text):
    # Escaped names end at white space and may hold any character.
    names = {}

    def replace(match):
        key = "__esc%d__" % len(names)
        names[key] = match.group(1)
        return key + " "

    return re.sub(r"\\(\S+)\s", replace, text), names


def read_netlist(path, top):
    with open(path) as handle:
        text, escaped = tokenize_escaped(strip_comments(handle.read()))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = escaped.get(name.strip(), name.strip())
                    if msb is None:
                        module.widths[name] = None
                    else:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                module.assigns.append((assignment.group(1), assignment.group(2)))
                continue
            instance = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                cell, name, connections = instance.groups()
                name = escaped.get(name, name)
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:[^()]|\{[^{}]*\})*?)\s*\)", connections):
                    pins[pin.group(1)] = pin.group(2)
                module.instances.append((cell, name, pins))
                continue
            raise CheckError("%s: statement not understood: %.80s" % (path, statement))
        modules[module.name] = (module, escaped)
    if top not in modules:
        raise CheckError("%s: no module %s" % (path, top))
    return modules[top]


def expand(expression, module, escaped):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError("unbalanced concatenation: %s" % expression)
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, module, escaped))
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        return ["'const"] * width
    selected = re.match(r"(\S+?)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", expression)
    if selected:
        name = escaped.get(selected.group(1), selected.group(1))
        if name not in module.widths and name + "[" + selected.group(2) + "]" in module.widths:
            return [name + "[" + selected.group(2) + "]"]
        high = int(selected.group(2))
        low = high if selected.group(3) is None else int(selected.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    name = escaped.get(expression, expression)
    if re.match(r"__esc\d+__$", expression) is None and not re.match(r"[\w$.\[\]]+$", name):
        raise CheckError("connection not understood: %s" % expression)
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in (part.strip() for part in parts) if part]


# CLOCK TRACE
class Design:
    def __init__(self, kit, path, top, cells):
        self.kit = kit
        self.path = path
        self.module, escaped = read_netlist(path, top)
        self.cells = cells
        self.drivers = {}
        self.instances = {}
        for left, right in self.module.assigns:
            left_bits = expand(left, self.module, escaped)
            right_bits = expand(right, self.module, escaped)
            if len(left_bits) != len(right_bits):
                raise CheckError("%s: assign of unequal widths: %s" % (path, left))
            for bit, source in zip(left_bits, right_bits):
                self.drivers[bit] = ("assign", source)
        for cell_name, name, pins in self.module.instances:
            connections = {pin: expand(net, self.module, escaped) for pin, net in pins.items()}
            self.instances[name] = (cell_name, connections)
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name != BOX:
                    raise CheckError("%s: cell %s of %s is in no Liberty file" % (path, cell_name, name))
                continue
            for pin in cell.outputs:
                for bit in connections.get(pin, []):
                    self.drivers[bit] = ("cell", name, pin)

    def level(self, bit, seen=()):
        # Value of a select net in functional mode, or None.
        if bit in seen:
            return None
        port = re.sub(r"\[\d+\]$", "", bit)
        if self.module.ports.get(port) == "input":
            return FUNCTIONAL_PORTS.get(port)
        driver = self.drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "assign":
            return self.level(driver[1], seen + (bit,))
        cell_name, connections = self.instances[driver[1]]
        cell = self.cells[cell_name]
        if cell.kind == "logic" and len(cell.inputs) == 1:
            value = self.level(connections[cell.inputs[0]][0], seen + (bit,))
            if value is None or not re.search(r"inv", cell_name):
                return value
            return 1 - value
        if cell_name.endswith(("tielo", "conb_1")) and driver[2] in ("L_LO", "LO"):
            return 0
        if cell_name.endswith(("tiehi", "conb_1")) and driver[2] in ("L_HI", "HI"):
            return 1
        return None

    def root(self, bit, seen=()):
        if bit in seen:
            raise CheckError("%s: clock loop at %s" % (self.path, bit))
        seen = seen + (bit,)
        port = re.sub(r"\[\d+\]$", "", bit)
        if self.module.ports.get(port) == "input":
            return port
        driver = self.drivers.get(bit)
        if driver is None:
            raise CheckError("%s: clock net %s has no driver" % (self.path, bit))
        if driver[0] == "assign":
            return self.root(driver[1], seen)
        name = driver[1]
        cell_name, connections = self.instances[name]
        cell = self.cells[cell_name]
        if cell.kind == "clock_gate":
            return self.root(connections[cell.clock_pin][0], seen)
        if cell.kind == "flop":
            divided = self.root(connections[cell.clock_pin][0], seen) + "/2"
            if divided not in DIVIDED_CLOCKS:
                raise CheckError("%s: register %s makes clock %s" % (self.path, name, divided))
            return DIVIDED_CLOCKS[divided]
        if cell.kind == "logic" and len(cell.inputs) == 1:
            return self.root(connections[cell.inputs[0]][0], seen)
        if cell.kind == "logic" and sorted(cell.inputs) == ["A0", "A1", "S"]:
            select = self.level(connections["S"][0])
            if select is None:
                raise CheckError("%s: clock mux %s has a select that is not a mode port" % (self.path, name))
            return self.root(connections["A1" if select else "A0"][0], seen)
        raise CheckError("%s: clock passes through %s (%s)" % (self.path, name, cell_name))

    def census(self):
        flops = collections.Counter()
        latches = collections.Counter()
        gates = collections.Counter()
        macros = []
        boxes = []
        for name, (cell_name, connections) in self.instances.items():
            if cell_name == BOX:
                boxes.append((name, connections))
                continue
            cell = self.cells[cell_name]
            if cell.kind in ("flop", "clock_gate"):
                if cell.clock_pin not in connections:
                    raise CheckError("%s: %s has no %s pin" % (self.path, name, cell.clock_pin))
                domain = self.root(connections[cell.clock_pin][0])
                (flops if cell.kind == "flop" else gates)[domain] += 1
            elif cell.kind == "latch":
                latches[name] += 1
            elif cell.kind == "macro":
                macros.append((name, cell_name))
        return flops, latches, gates, macros, boxes


# MEMORIES
def wrapper_instances(rtl_dir):
    kinds = {}
    pattern = re.compile(r"\bdar_ram_(%s)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % "|".join(MEMORY_MAP), re.S)
    for path in glob.glob(os.path.join(rtl_dir, "**", "*.sv"), recursive=True):
        if os.sep + "kit" + os.sep in path:
            continue
        with open(path) as handle:
            for kind, instance in pattern.findall(strip_comments(handle.read())):
                if kinds.get(instance, kind) != kind:
                    raise CheckError("instance name %s stands for two memory kinds" % instance)
                kinds[instance] = kind
    if not kinds:
        raise CheckError("no memory wrapper is instantiated under %s" % rtl_dir)
    return kinds


def logical_memories(macros, kinds, prefix=""):
    memories = collections.defaultdict(collections.Counter)
    for name, cell_name in macros:
        parts = name.split(".")
        for index in range(len(parts) - 1, -1, -1):
            if parts[index] in kinds:
                break
        else:
            raise CheckError("macro %s lies in no memory wrapper" % name)
        path = prefix + ".".join(parts[:index + 1])
        memories[(path, kinds[parts[index]])][cell_name] += 1
    return memories


# KIT SUMMARY
def summarize(kit, design, netlist, part_netlist, cells, kinds):
    top = Design(kit, netlist, design, cells)
    flops, latches, gates, macros, boxes = top.census()
    memories = logical_memories(macros, kinds)
    if boxes:
        if part_netlist is None:
            raise CheckError("%s holds %s boxes but no partition netlist was given" % (netlist, BOX))
        part = Design(kit, part_netlist, BOX, cells)
        part_flops, part_latches, part_gates, part_macros, part_boxes = part.census()
        if part_boxes:
            raise CheckError("%s holds boxes itself" % part_netlist)
        for name, connections in boxes:
            mapping = {}
            for port in set(part_flops) | set(part_gates):
                if port not in connections:
                    raise CheckError("box %s has no pin %s" % (name, port))
                mapping[port] = top.root(connections[port][0])
            for domain, count in part_flops.items():
                flops[mapping[domain]] += count
            for domain, count in part_gates.items():
                gates[mapping[domain]] += count
            for latch, count in part_latches.items():
                latches[name + "." + latch] += count
            for key, counter in logical_memories(part_macros, kinds, name + ".").items():
                memories[key] = counter
    for domain in list(flops) + list(gates):
        if domain not in CLOCK_ROOTS:
            raise CheckError("%s: registers on %s, which is no clock root" % (netlist, domain))
    return flops, latches, gates, memories


def main():
    parser = argparse.ArgumentParser(description="Compare the IHP and sky130 netlists of one design.")
    parser.add_argument("design", choices=sorted(MEMORY_COUNTS))
    parser.add_argument("--synth-dir", default="build/synth")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--netlist", action="append", default=[], metavar="KIT=FILE")
    parser.add_argument("--part-netlist", action="append", default=[], metavar="KIT=FILE")
    arguments = parser.parse_args()

    netlists = {kit: os.path.join(arguments.synth_dir, kit, arguments.design, "netlist.v") for kit in KITS}
    part_netlists = {kit: os.path.join(arguments.synth_dir, kit, BOX, "netlist.v") for kit in KITS}
    for option, table in ((arguments.netlist, netlists), (arguments.part_netlist, part_netlists)):
        for entry in option:
            kit, _, path = entry.partition("=")
            if kit not in KITS or not path:
                parser.error("expected KIT=FILE with KIT one of %s: %s" % (", ".join(KITS), entry))
            table[kit] = path

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kinds = wrapper_instances(arguments.rtl_dir)
    results = {}
    for kit in KITS:
        paths = []
        for pattern in LIBERTY[kit]:
            found = sorted(glob.glob(os.path.join(pdk_root, pattern)))
            if not found:
                raise CheckError("no Liberty file for %s" % pattern)
            paths.extend(found)
        for path in (netlists[kit],):
            if not os.path.isfile(path):
                raise CheckError("missing netlist %s" % path)
        part = part_netlists[kit] if arguments.design != BOX else None
        if part is not None and not os.path.isfile(part):
            raise CheckError("missing partition netlist %s" % part)
        results[kit] = summarize(kit, arguments.design, netlists[kit], part, read_liberty(paths), kinds)

    failures = []

    # REGISTERS BY CLOCK DOMAIN
    print("%-10s %10s %10s" % ("domain", "ihp", "sky130"))
    for domain in CLOCK_ROOTS:
        counts = [results[kit][0].get(domain, 0) for kit in KITS]
        print("%-10s %10d %10d" % (domain, *counts))
        if counts[0] != counts[1]:
            failures.append("flops on %s differ: %d against %d" % (domain, *counts))
    totals = [sum(results[kit][0].values()) for kit in KITS]
    print("%-10s %10d %10d" % ("total", *totals))
    gate_totals = [sum(results[kit][2].values()) for kit in KITS]
    print("%-10s %10d %10d" % ("gates", *gate_totals))
    for kit in KITS:
        if results[kit][1]:
            failures.append("%s netlist holds latches: %s" % (kit, ", ".join(sorted(results[kit][1]))))

    # MEMORIES
    print()
    print("%-34s %-6s %s" % ("memory", "kind", "macros"))
    paths = {kit: {key for key in results[kit][3]} for kit in KITS}
    if paths["ihp"] != paths["sky130"]:
        failures.append("logical memories differ: %s" % sorted(paths["ihp"] ^ paths["sky130"]))
    for kit in KITS:
        kind_counts = collections.Counter(kind for _path, kind in results[kit][3])
        if dict(kind_counts) != MEMORY_COUNTS[arguments.design]:
            failures.append("%s memories are %s, expected %s" % (kit, dict(kind_counts), MEMORY_COUNTS[arguments.design]))
        for (path, kind), counter in sorted(results[kit][3].items()):
            expected = MEMORY_MAP[kind][kit]
            print("%-34s %-6s %s" % (path, kind, ", ".join("%d x %s" % (n, c) for c, n in sorted(counter.items()))))
            if dict(counter) != expected:
                failures.append("%s %s maps to %s, expected %s" % (kit, path, dict(counter), expected))
        print("%-34s %-6s %d" % (kit + " macros", "", sum(sum(c.values()) for c in results[kit][3].values())))

    print()
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS %s: registers per clock domain and memory mapping agree" % arguments.design)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("ERROR %s" % error, file=sys.stderr)
        sys.exit(2)
