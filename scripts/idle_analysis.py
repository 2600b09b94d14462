#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

CLOCK_PERIOD_PS = 9765.625

FLOP = re.compile(r"^sg13g2_s?dfr\w+$")
LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
DIODE = re.compile(r"^sg13g2_antennanp$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
PAD = re.compile(r"^sg13g2_(IOPad\w+|Corner)$")
PARTITION = "dar_part"

SINK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "clk"}
HEADER = (
    re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$"),
    re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$"),
    re.compile(r"^-+$"),
)
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def fail(message):
    print(f"idle_analysis: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def need(path):
    if not path.is_file():
        fail(f"no input {path}")
    return path


# LEF PINS
def read_lef(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in need(path).open(errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = None
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not pins:
        fail("no MACRO in the LEF files")
    return pins


def lef_files(part_lef):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    files = [platform / "lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef", part_lef]
    files += [kit / f"sg13g2_sram/lef/{master}.lef" for master in
              ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")]
    return files


# NETLIST
# One flat module of instances with named connections. Anything else in its
# body is refused, so that no cell or net is silently left out.
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")


class Netlist:
    def __init__(self, path, module, lef):
        self.path = path
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
        if not start:
            fail(f"{path}: no module {module}")
        end = text.find("endmodule", start.end())
        if end < 0:
            fail(f"{path}: module {module} has no endmodule")
        statements = text[start.start():end].split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if statement:
                self.statement(statement, lef)
        if not self.cells:
            fail(f"{path}: module {module} holds no instance")

    def statement(self, statement, lef):
        match = DECLARATION.match(statement)
        if match:
            names = [plain(name) for name in match.group(5).split(",")]
            if match.group(1) in ("input", "output"):
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if match.group(1) == "input" else self.outputs).update(names)
            return
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{self.path}: cannot parse '{statement[:120]}'")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master not in lef:
            fail(f"{self.path}: {name} is a {master}, which no LEF file holds")
        pins = {}
        position = 0
        while position < len(body):
            if not body[position:].strip():
                break
            connection = CONNECTION.match(body, position)
            if not connection:
                fail(f"{self.path}: cannot parse the connections of {name} at '{body[position:position + 80]}'")
            pin, expression = connection.group(1), connection.group(2).strip()
            position = connection.end()
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                for index, part in enumerate(parts):
                    bit = f"{pin}[{len(parts) - 1 - index}]"
                    if bit not in lef[master]:
                        fail(f"{self.path}: {name} ({master}) has no pin {bit}")
                    pins[bit] = part
            else:
                if pin not in lef[master]:
                    fail(f"{self.path}: {name} ({master}) has no pin {pin}")
                pins[pin] = expression
        connected = {}
        for pin, expression in pins.items():
            if not expression or CONSTANT.match(expression):
                continue
            net = plain(expression)
            connected[pin] = net
            direction = lef[master][pin]
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                fail(f"{self.path}: pin {pin} of {master} has no direction in the LEF files")
            if direction == "OUTPUT":
                if net in self.drivers:
                    fail(f"{self.path}: net {net} has two drivers, {self.drivers[net]} and {(name, pin)}")
                self.drivers[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))
        if name in self.cells:
            fail(f"{self.path}: instance {name} twice")
        self.cells[name] = (master, connected)

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)


# CELL POWER
def read_power(path):
    """Internal, switching, leakage and total power in W of every top cell, and each partition's total."""
    lines = need(path).read_text(errors="replace").splitlines()
    if len(lines) < len(HEADER) or not all(pattern.match(line) for pattern, line in zip(HEADER, lines)):
        fail(f"{path}: no report_power -instances header")
    cells = {}
    parts = Counter()
    for number, line in enumerate(lines[len(HEADER):], len(HEADER) + 1):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            values = tuple(float(match.group(index)) for index in (1, 2, 3, 4))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        name = plain(match.group(5))
        if "/" in name:
            parts[name.split("/")[0]] += values[3]
            continue
        if name in cells:
            fail(f"{path}:{number}: cell {name} is listed twice")
        cells[name] = values
    if not cells:
        fail(f"{path}: no top cell")
    return cells, parts


# ACTIVITY
# Toggles of every net of the top's own scope in a windowed VCD. Vectors are
# counted bit by bit, and a change to or from X or Z is counted apart.
def read_vcd(path, scope):
    codes = defaultdict(list)
    depth_path = []
    want = scope.split("/")
    with need(path).open("rb") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.decode(errors="replace").strip()
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth_path.append(words[2])
            elif words[0] == "$upscope":
                depth_path.pop()
            elif words[0] == "$var":
                if depth_path == want:
                    if words[-1] != "$end" or len(words) not in (6, 7):
                        fail(f"{path}:{number}: cannot parse '{line}'")
                    width, code, name = int(words[2]), words[3], plain(words[4])
                    if width == 1:
                        codes[code].append([name])
                    else:
                        found = re.match(r"^\[(\d+):(\d+)\]$", words[5]) if len(words) == 7 else None
                        if not found:
                            fail(f"{path}:{number}: vector {name} has no range")
                        high, low = int(found.group(1)), int(found.group(2))
                        step = -1 if high >= low else 1
                        codes[code].append([f"{name}[{bit}]" for bit in range(high, low + step, step)])
            elif words[0] not in ("$date", "$version", "$timescale", "$comment", "$end") \
                    and not line.endswith("$end") and depth_path == want:
                fail(f"{path}:{number}: cannot parse '{line}'")
        else:
            fail(f"{path}: no $enddefinitions")
        if not codes:
            fail(f"{path}: no net in scope {scope}")

        value = {}
        toggles = Counter()
        unknown = Counter()
        first = last = None
        for number, raw in enumerate(handle, number + 1):
            if not raw.strip():
                continue
            head = raw[:1]
            if head == b"#":
                stamp = int(raw[1:])
                first = stamp if first is None else first
                last = stamp
                continue
            if head in b"01xzXZ":
                code, new = raw[1:].strip().decode(), raw[:1].decode().lower()
            elif head in b"bB":
                fields = raw[1:].split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: cannot parse '{raw.decode(errors='replace').strip()}'")
                new, code = fields[0].decode().lower(), fields[1].decode()
            elif head in b"rR":
                continue
            elif raw.startswith((b"$dumpvars", b"$end", b"$dumpoff", b"$dumpon", b"$dumpall")):
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{raw.decode(errors='replace').strip()}'")
            if code not in codes:
                continue
            old = value.get(code)
            value[code] = new
            if old is None:
                continue
            width = len(codes[code][0])
            old, new = old.rjust(width, old[0] if old[0] in "xz" else "0"), new.rjust(width, new[0] if new[0] in "xz" else "0")
            for index, (before, after) in enumerate(zip(old, new)):
                if before != after:
                    target = toggles if before in "01" and after in "01" else unknown
                    for names in codes[code]:
                        target[names[index]] += 1
    if first is None or last == first:
        fail(f"{path}: no time window")
    cycles = (last - first) / CLOCK_PERIOD_PS
    names = {name for entries in codes.values() for names in entries for name in names}
    return {name: toggles.get(name, 0) for name in names}, unknown, cycles


# LAYOUT
# Placement of every component and the routed length of every net by layer.
def read_def(path):
    units = None
    places = {}
    wires = {}
    section = None
    statement = []
    with need(path).open(errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = text.replace("(", " ( ").replace(")", " ) ").split()
            if tokens[0] != "-":
                fail(f"{path}:{number}: cannot parse '{text[:120]}'")
            if section == "COMPONENTS":
                name = plain(tokens[1])
                if "PLACED" in tokens or "FIXED" in tokens:
                    index = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                    if tokens[index + 1] != "(":
                        fail(f"{path}:{number}: cannot parse '{text[:120]}'")
                    places[name] = (number_of(tokens[index + 2], path, number), number_of(tokens[index + 3], path, number))
            else:
                wires[plain(tokens[1])] = route_length(tokens, path, number)
    if units is None:
        fail(f"{path}: no UNITS")
    if not places or not wires:
        fail(f"{path}: no COMPONENTS or NETS section")
    return ({name: (x / units, y / units) for name, (x, y) in places.items()},
            {name: {layer: length / units for layer, length in layers.items()} for name, layers in wires.items()})


def route_length(tokens, path, number):
    layers = Counter()
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token == "+":
            layer = None
            index += 1
            continue
        if layer and token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{path}:{number}: cannot parse a point {values}")
            if previous is None:
                point = (number_of(values[0], path, number), number_of(values[1], path, number))
            else:
                point = (previous[0] if values[0] == "*" else number_of(values[0], path, number),
                         previous[1] if values[1] == "*" else number_of(values[1], path, number))
                layers[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
            continue
        if layer and token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            index = close + 1
            continue
        index += 1
    return layers


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: '{text}' is no number")


def read_spef(path):
    """Total capacitance in fF of every net of a SPEF file."""
    names = {}
    caps = {}
    scale = None
    section = None
    with need(path).open(errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1000.0, "FF": 1.0}
                if len(words) != 3 or words[2].upper() not in units:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                scale = number_of(words[1], path, number) * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                caps[plain(names.get(words[1], words[1]))] = number_of(words[2], path, number)
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if scale is None or not caps:
        fail(f"{path}: no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in caps.items()}


# CLOCK TREE
# Every cell on a path from a clock pin up to a root is a tree cell. A tree
# cell's power is shared equally by the clock pins below it.
def clock_tree(netlist):
    below = defaultdict(set)
    source = {}
    sinks = []
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in SINK_PINS:
                continue
            if pin == "CLK" and GATE.match(master):
                continue
            if pin == "clk" and master != PARTITION:
                continue
            sinks.append((name, pin))
    for sink in sinks:
        net = netlist.net(*sink)
        gate = None
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] in seen:
                continue
            cell = driver[0]
            master = netlist.master(cell)
            if GATE.match(master):
                gate = gate or cell
                inputs = ["CLK"]
            elif BUFFER.match(master) or INVERTER.match(master):
                inputs = ["A"]
            elif MUX.match(master):
                inputs = ["A0", "A1"]
            else:
                continue
            seen.add(cell)
            below[cell].add(sink)
            stack.extend(netlist.net(cell, pin) for pin in inputs if netlist.net(cell, pin))
        source[sink] = gate
    return below, source, sinks


# REGISTER NAMES
def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def register_group(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def unit_of_register(group):
    if not group.startswith("u_detect."):
        return None
    register = group[len("u_detect."):]
    phase = re.match(r"^g_part\[(\d)\]\.sum$", register)
    if phase:
        return f"phase sum {phase.group(1)}"
    table = {
        "total": "window totals",
        "pair_chips": "chip lookup",
        "abs_i": "correlation, magnitude select", "abs_q": "correlation, magnitude select",
        "neg_i": "correlation, magnitude select", "neg_q": "correlation, magnitude select",
        "zero_i": "correlation, magnitude select", "zero_q": "correlation, magnitude select",
        "mag": "I plus Q, octant", "mag_octant": "I plus Q, octant",
        "best_mag": "best phase", "best_phase": "best phase", "best_octant": "best phase",
        "hold": "holdoff counters",
        "arr_valid": "reports", "arr_header": "reports", "second_valid": "reports", "second_header": "reports",
        "early": "sample registers", "pair_word": "sample registers",
        "snap_part": "snapshot", "snap_total": "snapshot",
    }
    return table.get(register, "schedule and control")


def endpoint_label(netlist, cell, pin):
    master = netlist.master(cell)
    if FLOP.match(master) or LATCH.match(master):
        if pin in ("D",):
            return unit_of_register(register_group(cell)) or "other registers"
        return {"SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset"}.get(pin, "other registers")
    if GATE.match(master):
        if pin == "GATE" and cell.startswith("u_detect."):
            return "gate enables"
        return "other gate enables" if pin == "GATE" else "test enable"
    if MACRO.match(master):
        return "history memory inputs" if cell.startswith("u_detect.") else "other memories"
    if master == PARTITION:
        return "partition inputs"
    if PAD.match(master):
        return "pads"
    return "other"


def cone_labels(netlist, tree_cells):
    """For every logic cell, the set of endpoint labels that its output reaches."""
    labels = {}
    order = []
    state = {}
    for start in netlist.cells:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            cell, done = stack.pop()
            if done:
                order.append(cell)
                state[cell] = 2
                continue
            if state.get(cell):
                continue
            state[cell] = 1
            stack.append((cell, True))
            if not logic_cell(netlist, cell, tree_cells):
                continue
            for pin, net in netlist.cells[cell][1].items():
                if netlist.drivers.get(net) == (cell, pin):
                    for load, _ in netlist.loads.get(net, ()):
                        if not state.get(load):
                            stack.append((load, False))
    interned = {}
    for cell in order:
        if not logic_cell(netlist, cell, tree_cells):
            continue
        found = set()
        for pin, net in netlist.cells[cell][1].items():
            if netlist.drivers.get(net) != (cell, pin):
                continue
            for load, load_pin in netlist.loads.get(net, ()):
                if logic_cell(netlist, load, tree_cells):
                    found |= labels.get(load, frozenset())
                elif load in tree_cells:
                    found.add("clock tree")
                else:
                    found.add(endpoint_label(netlist, load, load_pin))
            if net in netlist.outputs:
                found.add("ports")
        key = frozenset(found)
        labels[cell] = interned.setdefault(key, key)
    return labels


def logic_cell(netlist, cell, tree_cells):
    master = netlist.master(cell)
    return not (FLOP.match(master) or LATCH.match(master) or GATE.match(master) or MACRO.match(master)
                or PAD.match(master) or master == PARTITION or TIE.match(master) or DIODE.match(master)
                or cell in tree_cells)


def unit_of_labels(labels):
    detector = {label for label in labels if label in DETECTOR_UNITS or label.startswith("phase sum")}
    if not detector:
        return None
    phases = {label for label in detector if label.startswith("phase sum")}
    others = detector - phases
    if phases and others == {"window totals"}:
        return "pair sums, shared by totals and phase sums"
    if len(phases) > 1 and not others:
        return "step select, shared by phase sums"
    if len(detector) == 1:
        return next(iter(detector))
    return "shared: " + ", ".join(sorted(detector))


DETECTOR_UNITS = {"window totals", "chip lookup", "correlation, magnitude select", "I plus Q, octant",
                  "best phase", "holdoff counters", "reports", "sample registers", "snapshot",
                  "schedule and control", "gate enables", "history memory inputs"}


# DETECTOR
def detector(args):
    lef = read_lef(lef_files(args.part_lef))
    netlist = Netlist(args.netlist, "dar_top", lef)
    synthesized = Netlist(args.synthesized, "dar_top", lef)
    idle, _ = read_power(args.idle)
    workload, _ = read_power(args.workload)
    toggles, unknown, cycles = read_vcd(args.vcd, args.scope)
    places, wires = read_def(args.defin)
    missing = [name for name in netlist.cells if name not in idle or name not in workload]
    missing = [name for name in missing if not PAD.match(netlist.master(name)) and netlist.master(name) != PARTITION]
    if missing:
        fail(f"{len(missing)} cells of {args.netlist} are not in the power reports, first {missing[0]}")
    unplaced = [name for name in netlist.cells if name not in places]
    if unplaced:
        fail(f"{len(unplaced)} cells of {args.netlist} are not in {args.defin}, first {unplaced[0]}")
    print(f"idle window: {cycles:.1f} clock cycles from {args.vcd}")
    if unknown:
        print(f"note: {sum(unknown.values())} changes to or from X or Z on {len(unknown)} nets are not counted")

    below, source, sinks = clock_tree(netlist)
    tree_cells = set(below)

    def rate(net):
        if net not in toggles:
            fail(f"net {net} is not in {args.vcd}")
        return toggles[net] / cycles

    # REGISTER GROUPS
    groups = defaultdict(lambda: {"flops": 0, "gates": set(), "clock": 0.0, "q": 0.0, "idle": 0.0, "work": 0.0,
                                  "own_idle": 0.0, "own_work": 0.0, "shared_idle": 0.0, "shared_work": 0.0,
                                  "leaf_idle": 0.0})
    sink_group = {}
    for sink in sinks:
        cell, _ = sink
        master = netlist.master(cell)
        if not (FLOP.match(master) or LATCH.match(master)):
            sink_group[sink] = cell if master == PARTITION or MACRO.match(master) else None
            continue
        group = register_group(cell)
        sink_group[sink] = group
        entry = groups[group]
        entry["flops"] += 1
        entry["gates"].add(source[sink] or "clk")
        entry["clock"] += rate(netlist.net(*sink)) / 2
        q = netlist.net(cell, "Q")
        entry["q"] += rate(q) if q else 0.0
        entry["idle"] += idle[cell][3]
        entry["work"] += workload[cell][3]
        leaf = netlist.drivers.get(netlist.net(*sink))
        if leaf and leaf[0] in below:
            direct = [load for load in netlist.loads[netlist.net(*sink)] if load in below[leaf[0]]]
            entry["leaf_idle"] += idle[leaf[0]][3] / len(direct)
    for cell, served in below.items():
        members = Counter(sink_group[sink] for sink in served)
        for group, count in members.items():
            if group not in groups:
                continue
            share = count / len(served)
            kind = "own" if count == len(served) else "shared"
            groups[group][f"{kind}_idle"] += share * idle[cell][3]
            groups[group][f"{kind}_work"] += share * workload[cell][3]

    rows = []
    for group, entry in sorted(groups.items()):
        if not group.startswith(args.prefix):
            continue
        flops = entry["flops"]
        rows.append([group, flops, " ".join(sorted(gate.replace(args.prefix, "") for gate in entry["gates"])),
                     f"{entry['clock'] / flops:.3f}", f"{entry['q'] / flops:.3f}",
                     f"{1e3 * entry['idle']:.4f}", f"{1e3 * entry['own_idle']:.4f}", f"{1e3 * entry['shared_idle']:.4f}",
                     f"{1e3 * entry['leaf_idle']:.4f}",
                     f"{1e3 * entry['work']:.4f}", f"{1e3 * entry['own_work']:.4f}", f"{1e3 * entry['shared_work']:.4f}"])
    if not rows:
        fail(f"no register of {args.prefix} in {args.netlist}")
    write_table(args.out / "detector_registers.tsv",
                ["register", "flops", "clock gate", "clock pulses per cycle", "Q toggles per flop and cycle",
                 "flops idle mW", "own clock idle mW", "shared clock idle mW", "leaf buffers idle mW",
                 "flops workload mW", "own clock workload mW", "shared clock workload mW"], rows)

    # LOGIC BY UNIT
    labels = cone_labels(netlist, tree_cells)
    units = defaultdict(lambda: {"cells": 0, "added": 0, "buffers": 0, "idle": 0.0, "work": 0.0, "toggles": 0.0})
    for cell, found in labels.items():
        unit = unit_of_labels(found)
        if unit is None:
            continue
        entry = units[unit]
        master = netlist.master(cell)
        entry["cells"] += 1
        entry["added"] += cell not in synthesized.cells
        entry["buffers"] += bool(BUFFER.match(master) or INVERTER.match(master))
        entry["idle"] += idle[cell][3]
        entry["work"] += workload[cell][3]
        for pin, net in netlist.cells[cell][1].items():
            if netlist.drivers.get(net) == (cell, pin):
                entry["toggles"] += rate(net)
    if not units:
        fail(f"no logic of {args.prefix} in {args.netlist}")
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["idle"]):
        rows.append([unit, entry["cells"], entry["added"], entry["buffers"],
                     f"{entry['toggles'] / entry['cells']:.3f}", f"{1e3 * entry['idle']:.4f}", f"{1e3 * entry['work']:.4f}"])
    write_table(args.out / "detector_logic.tsv",
                ["unit", "cells", "added in layout", "buffers and inverters", "output toggles per cell and cycle",
                 "idle mW", "workload mW"], rows)

    # GATES AND THEIR TREES
    # The cells below a gate run at its rate, and their wires span the
    # box of the flops that the gate serves.
    rows = []
    for cell, (master, pins) in sorted(netlist.cells.items()):
        if not (GATE.match(master) and cell.startswith(args.prefix)):
            continue
        served = [sink for sink in sinks if source[sink] == cell]
        subtree = [tree_cell for tree_cell, members in below.items()
                   if tree_cell != cell and members and all(source[sink] == cell for sink in members)]
        nets = [pins["GCLK"]] + [output_net(netlist, tree_cell) for tree_cell in subtree]
        spots = [places[sink_cell] for sink_cell, _ in served]
        box = (max(x for x, _ in spots) - min(x for x, _ in spots), max(y for _, y in spots) - min(y for _, y in spots))
        sizes = Counter(netlist.master(tree_cell).replace("sg13g2_", "") for tree_cell in subtree)
        rows.append([cell.replace(args.prefix, ""), len(served), f"{rate(pins['GCLK']) / 2:.4f}",
                     f"{1e3 * idle[cell][3]:.4f}", len(subtree), " ".join(f"{size}:{count}" for size, count in sorted(sizes.items())),
                     f"{sum(routed(wires, net) for net in nets) / 1000:.2f}", f"{box[0]:.0f} x {box[1]:.0f}",
                     f"{1e3 * sum(idle[tree_cell][0] + idle[tree_cell][2] for tree_cell in subtree):.4f}",
                     f"{1e3 * sum(idle[tree_cell][1] for tree_cell in subtree):.4f}",
                     f"{1e3 * sum(workload[tree_cell][3] for tree_cell in subtree) + 1e3 * workload[cell][3]:.4f}"])
    write_table(args.out / "detector_gates.tsv",
                ["gate", "clock pins", "pulses per cycle", "gate idle mW", "buffers below", "buffer sizes",
                 "gated wire mm", "flop box um", "buffers internal idle mW", "buffers switching idle mW",
                 "gate and buffers workload mW"], rows)


# REPAIR CELLS
# The place-and-route tool names each repair cell for its cause. Cells of the
# timing repair (rebuffer) are sorted further by their nets: a repeater on a
# long route, a split of a wide fanout, or a local buffer or inverter pair.
CAUSES = (
    (re.compile(r"^load_slew\d"), "slew"),
    (re.compile(r"^max_cap\d"), "capacitance"),
    (re.compile(r"^fanout\d"), "fanout"),
    (re.compile(r"^(max_length|wire)\d"), "wire length"),
    (re.compile(r"^rebuffer\d"), "setup"),
    (re.compile(r"^remap\d"), "setup, rebuilt logic"),
    (re.compile(r"^(hold|routed_hold)\d"), "hold, functional"),
    (re.compile(r"^shift_hold\d"), "hold, shift mode"),
    (re.compile(r"^(clkbuf_|clkload|clk_trunk|clk_test_|sram_clock_)"), "clock tree"),
    (re.compile(r"^(u_pad_\w+_buffer|u_part\d_reset_branch)"), "pad and reset buffers of the flow"),
)
LONG_ROUTE_UM = 500.0
WIDE_FANOUT = 8


def cause_of(name):
    for pattern, cause in CAUSES:
        if pattern.match(name):
            return cause
    return "tie or other"


def output_net(netlist, cell):
    for pin, net in netlist.cells[cell][1].items():
        if netlist.drivers.get(net) == (cell, pin):
            return net
    return None


def routed(wires, net):
    return sum(wires.get(net, {}).values())


def repair(args):
    lef = read_lef(lef_files(args.part_lef))
    netlist = Netlist(args.netlist, "dar_top", lef)
    synthesized = Netlist(args.synthesized, "dar_top", lef)
    idle, _ = read_power(args.idle)
    workload, _ = read_power(args.workload)
    toggles, _, cycles = read_vcd(args.vcd, args.scope)
    places, wires = read_def(args.defin)
    caps = read_spef(args.spef)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        stages.append((name, set(read_def_components(Path(path)))))
    print(f"idle window: {cycles:.1f} clock cycles from {args.vcd}")

    missing = [name for name in netlist.cells if netlist.master(name) != PARTITION and not PAD.match(netlist.master(name))
               and (name not in idle or name not in workload)]
    if missing:
        fail(f"{len(missing)} cells of {args.netlist} are not in the power reports, first {missing[0]}")
    unplaced = [name for name in netlist.cells if name not in places]
    if unplaced:
        fail(f"{len(unplaced)} cells of {args.netlist} are not in {args.defin}, first {unplaced[0]}")

    added = [name for name in netlist.cells if name not in synthesized.cells]
    removed = [name for name in synthesized.cells if name not in netlist.cells]
    repeater = {name for name in added
                if BUFFER.match(netlist.master(name)) or INVERTER.match(netlist.master(name))}

    def switching(cell):
        net = output_net(netlist, cell)
        if net is None:
            return False
        if net not in toggles:
            fail(f"net {net} is not in {args.vcd}")
        return toggles[net] > 0

    # Root of each repeater: the first driver upstream that is not one.
    def root_of(cell):
        seen = set()
        while cell in repeater and cell not in seen:
            seen.add(cell)
            driver = netlist.drivers.get(netlist.net(cell, "A"))
            if driver is None:
                return None
            cell = driver[0]
        return cell

    sinks_below = {}

    def sinks_of(cell):
        if cell in sinks_below:
            return sinks_below[cell]
        stack = [cell]
        found = 0
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, _ in netlist.loads.get(output_net(netlist, current), ()):
                if load in repeater:
                    stack.append(load)
                else:
                    found += 1
        sinks_below[cell] = found
        return found

    def detail(cell):
        cause = cause_of(cell)
        if cause != "setup":
            return cause
        net_in, net_out = netlist.net(cell, "A"), output_net(netlist, cell)
        if max(routed(wires, net_in), routed(wires, net_out)) > LONG_ROUTE_UM:
            return "setup, long route"
        root = root_of(cell)
        if root is not None and sinks_of(root) > WIDE_FANOUT and len(netlist.loads.get(net_out, ())) > 1:
            return "setup, fanout split"
        return "setup, local"

    first_stage = {}
    for cell in added:
        first_stage[cell] = next((name for name, members in stages if cell in members), "")

    rows = []
    totals = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, Counter(), 0.0])

    def book(entry, cell):
        """Add a cell to its row: count, switching count, idle and workload power, idle power by
        switching, first stage and idle internal plus leakage power."""
        moving = switching(cell)
        entry[0] += 1
        entry[1] += moving
        entry[2] += idle[cell][3]
        entry[3] += workload[cell][3]
        entry[4 if moving else 5] += idle[cell][3]
        entry[6][first_stage[cell]] += 1
        entry[7] += idle[cell][0] + idle[cell][2]

    for cell in repeater:
        key = detail(cell)
        book(totals[key], cell)
    others = [cell for cell in added if cell not in repeater]
    for cell in others:
        master = netlist.master(cell)
        kind = ("ties" if TIE.match(master) else "antenna diodes" if DIODE.match(master)
                else "scan lockup latches" if LATCH.match(master)
                else "setup, rebuilt logic, not buffers" if cause_of(cell) == "setup, rebuilt logic" else "other")
        book(totals[kind], cell)
    order = ["slew", "capacitance", "fanout", "wire length", "setup, long route", "setup, fanout split",
             "setup, local", "setup, rebuilt logic", "hold, functional", "hold, shift mode", "clock tree",
             "pad and reset buffers of the flow", "tie or other", "setup, rebuilt logic, not buffers", "ties",
             "antenna diodes", "scan lockup latches", "other"]
    unknown = [key for key in totals if key not in order]
    if unknown:
        fail(f"cause {unknown[0]} has no row")
    for key in order:
        if key not in totals:
            continue
        count, moving, idle_mw, work_mw, moving_mw, quiet_mw, where, inner = totals[key]
        rows.append([key, count, moving, f"{1e3 * moving_mw:.3f}", f"{1e3 * quiet_mw:.3f}", f"{1e3 * inner:.3f}",
                     f"{1e3 * idle_mw:.3f}", f"{1e3 * work_mw:.3f}",
                     " ".join(f"{stage}:{number}" for stage, number in sorted(where.items()))])
    count = sum(totals[key][0] for key in totals)
    rows.append(["all added cells", count, sum(totals[key][1] for key in totals),
                 f"{1e3 * sum(totals[key][4] for key in totals):.3f}", f"{1e3 * sum(totals[key][5] for key in totals):.3f}",
                 f"{1e3 * sum(totals[key][7] for key in totals):.3f}",
                 f"{1e3 * sum(totals[key][2] for key in totals):.3f}", f"{1e3 * sum(totals[key][3] for key in totals):.3f}", ""])
    write_table(args.out / "repair_causes.tsv",
                ["cause", "cells", "switching in idle", "switching cells idle mW", "quiet cells idle mW",
                 "internal and leakage idle mW", "idle mW", "workload mW", "first stage"], rows)
    gone = Counter("buffer or inverter" if BUFFER.match(synthesized.master(name)) or INVERTER.match(synthesized.master(name))
                   else "logic" for name in removed)
    print(f"synthesized {len(synthesized.cells)} instances, routed {len(netlist.cells)}: {len(added)} added "
          f"({len(repeater)} buffers, inverters and delay cells), {len(removed)} removed "
          f"({gone['buffer or inverter']} buffers and inverters, {gone['logic']} logic)")

    # CONNECTIONS THROUGH REPEATERS
    # Each tree runs from a driver that is no added repeater through the
    # repeaters below it to the pins it serves. Clock nets are the tree's,
    # and a pad's own power is the pads' group, not the standard cells'.
    clock_cells = set(clock_tree(netlist)[0])
    data_repeater = repeater - clock_cells

    def tree(root_net, through):
        nets, chain, pins = [], [], []
        stack = [root_net]
        while stack:
            net = stack.pop()
            nets.append(net)
            for load, pin in netlist.loads.get(net, ()):
                if load in through:
                    chain.append(load)
                    stack.append(output_net(netlist, load))
                else:
                    pins.append((load, pin))
        return nets, chain, pins

    def summary(root_net, through):
        nets, chain, pins = tree(root_net, through)
        driver = netlist.drivers.get(root_net)
        origin = places.get(driver[0]) if driver else None
        span = 0.0
        if origin:
            span = max((abs(places[cell][0] - origin[0]) + abs(places[cell][1] - origin[1])
                        for cell, _ in pins if cell in places), default=0.0)
        layers = Counter()
        for net in nets:
            layers.update(wires.get(net, {}))
        own = driver and driver[0] in idle and not PAD.match(netlist.master(driver[0]))
        return {"nets": nets, "repeaters": len(chain), "pins": pins, "span": span, "layers": layers,
                "cap": sum(caps.get(net, 0.0) for net in nets),
                "internal": sum(idle[cell][0] + idle[cell][2] for cell in chain),
                "switching": sum(idle[cell][1] for cell in chain) + (idle[driver[0]][1] if own else 0.0),
                "idle": sum(idle[cell][3] for cell in chain) + (idle[driver[0]][1] if own else 0.0),
                "work": sum(workload[cell][3] for cell in chain) + (workload[driver[0]][1] if own else 0.0),
                "rate": toggle_rate(root_net),
                "kinds": Counter(netlist.master(cell) for cell in chain)}

    def toggle_rate(net):
        if net not in toggles:
            fail(f"net {net} is not in {args.vcd}")
        return toggles[net] / cycles

    def label(cell, pin):
        master = netlist.master(cell)
        if master == PARTITION:
            return f"{cell} {bus_of(pin)}"
        if PAD.match(master):
            return f"pad {cell.split('.')[0]}"
        if FLOP.match(master) or LATCH.match(master):
            return register_group(cell)
        return "logic"

    roots = {}
    for net, (cell, pin) in netlist.drivers.items():
        if cell in repeater or cell in clock_cells:
            continue
        if any(load in data_repeater for load, _ in netlist.loads.get(net, ())) or routed(wires, net) > 0:
            roots[net] = label(cell, pin)
    trees = {net: summary(net, data_repeater) for net in roots}

    # Repair cells by cause and by the connection they serve.
    served = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for net, info in trees.items():
        for cell in tree(net, data_repeater)[1]:
            entry = served[(detail(cell), roots[net])]
            entry[0] += 1
            entry[1] += switching(cell)
            entry[2] += idle[cell][3]
            entry[3] += workload[cell][3]
    rows = []
    for cause in order:
        keys = sorted((key for key in served if key[0] == cause), key=lambda key: -served[key][2])
        bus = [served[key] for key in keys if key[1].startswith("u_bcast.")]
        rows.append([cause, "broadcast, all", sum(entry[0] for entry in bus), sum(entry[1] for entry in bus),
                     f"{1e3 * sum(entry[2] for entry in bus):.3f}", f"{1e3 * sum(entry[3] for entry in bus):.3f}"])
        for key in keys[:args.top]:
            count, moving, idle_w, work_w = served[key]
            rows.append([cause, key[1], count, moving, f"{1e3 * idle_w:.3f}", f"{1e3 * work_w:.3f}"])
    write_table(args.out / "repair_connections.tsv",
                ["cause", "connection", "cells", "switching in idle", "idle mW", "workload mW"], rows)

    # BROADCAST
    # The word registers feed the history memory and the four stages, and
    # each stage drives its partition's pins. The stage clocks are listed with
    # them, since they run with the bus.
    buses = defaultdict(list)
    for net, name in roots.items():
        if not name.startswith("u_bcast."):
            continue
        info = trees[net]
        if name.startswith("u_bcast.bc_"):
            parts = sorted({load for load, _ in info["pins"] if netlist.master(load) == PARTITION})
            name = f"{name} to {','.join(parts) or 'no partition'}"
        buses[name.replace("u_bcast.", "")].append(info)
    for cell in sorted(netlist.cells):
        if cell.startswith("u_bcast.") and GATE.match(netlist.master(cell)):
            name = "clock of " + cell.replace("u_bcast.", "").replace(".u_gate.u_cell", "").replace(".u_cell", "")
            buses[name].append(summary(netlist.net(cell, "GCLK"), clock_cells))
    if not buses:
        fail(f"no register of u_bcast drives a connection in {args.netlist}")
    rows = [bus_row(name, infos) for name, infos in sorted(buses.items())]
    rows.append(bus_row("broadcast, all", [info for infos in buses.values() for info in infos]))
    write_table(args.out / "broadcast.tsv", BUS_HEADER, rows)

    # LONG CONNECTIONS OF THE SPINE
    groups = defaultdict(list)
    for net, info in trees.items():
        if info["span"] >= args.long_um:
            groups[roots[net]].append(info)
    ranked = sorted(groups.items(), key=lambda item: -sum(info["idle"] + info["work"] for info in item[1]))
    floor = sum(max(math.ceil(info["span"] / args.repeater_um) - 1, 0) for infos in groups.values() for info in infos)
    print(f"connections spanning {args.long_um:.0f} um or more hold {sum(info['repeaters'] for infos in groups.values() for info in infos)} "
          f"repeaters; one repeater every {args.repeater_um:.0f} um of span would need {floor}")
    rows = [bus_row(name, infos) for name, infos in ranked]
    rows.append(bus_row("all long connections", [info for infos in groups.values() for info in infos]))
    write_table(args.out / "long_connections.tsv", BUS_HEADER, rows)

    # CAPACITANCE BY LAYER
    # A least-squares fit of each routed net's extracted capacitance to its
    # length on each layer and its pin count, clock nets left out.
    samples, targets = [], []
    for net, layers in wires.items():
        if net in caps and sum(layers.values()) > 50.0 and not net.startswith("clknet"):
            samples.append([layers.get(layer, 0.0) for layer in LAYERS] + [len(netlist.loads.get(net, ())) + 1])
            targets.append(caps[net])
    if len(samples) < 100:
        fail(f"only {len(samples)} routed nets with capacitance in {args.spef}")
    fit, _, _, _ = numpy.linalg.lstsq(numpy.array(samples), numpy.array(targets), rcond=None)
    predicted = numpy.array(samples) @ fit
    spread = numpy.array(targets) - numpy.mean(targets)
    explained = 1.0 - float(((numpy.array(targets) - predicted) ** 2).sum() / (spread ** 2).sum())
    print(f"capacitance by layer over {len(samples)} nets (share explained {explained:.2f}): " +
          ", ".join(f"{layer} {1000 * value:.0f} fF/mm" for layer, value in zip(LAYERS, fit)) + f", pin {fit[-1]:.2f} fF")


LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
BUS_HEADER = ["connection", "bits", "sinks", "span mm", "wire mm"] + [f"{layer} %" for layer in LAYERS] + \
    ["repeaters", "repeaters per mm", "cap pF", "toggles per bit and cycle", "repeater internal idle mW",
     "switching idle mW", "idle mW", "workload mW", "repeater kinds"]


def bus_row(name, infos):
    layers = Counter()
    kinds = Counter()
    for info in infos:
        layers.update(info["layers"])
        kinds.update(info["kinds"])
    length = sum(layers.values())
    unknown = [layer for layer in layers if layer not in LAYERS and layers[layer] > 0]
    if unknown:
        fail(f"{name} is routed on {unknown[0]}, which has no column")
    repeaters = sum(info["repeaters"] for info in infos)
    return [name, len(infos), sum(len(info["pins"]) for info in infos),
            f"{max(info['span'] for info in infos) / 1000:.2f}", f"{length / 1000:.1f}"] + \
        [f"{100 * layers[layer] / length:.0f}" if length else "0" for layer in LAYERS] + \
        [repeaters, f"{1000 * repeaters / length:.2f}" if length else "0",
         f"{sum(info['cap'] for info in infos) / 1000:.2f}", f"{sum(info['rate'] for info in infos) / len(infos):.3f}",
         f"{1e3 * sum(info['internal'] for info in infos):.3f}", f"{1e3 * sum(info['switching'] for info in infos):.3f}",
         f"{1e3 * sum(info['idle'] for info in infos):.3f}", f"{1e3 * sum(info['work'] for info in infos):.3f}",
         " ".join(f"{kind.replace('sg13g2_', '')}:{count}" for kind, count in kinds.most_common(4))]


def read_def_components(path):
    names = []
    inside = False
    with need(path).open(errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                names.append(plain(line.split()[1]))
    fail(f"{path}: no COMPONENTS section")


def write_table(path, header, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    print()
    print(path)
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description="Where the top's idle power goes, by register, unit and repair cell.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("detector", help="the detector's registers, clock gates and logic")
    command.add_argument("--netlist", type=Path, required=True, help="routed top netlist")
    command.add_argument("--synthesized", type=Path, required=True, help="synthesized top netlist")
    command.add_argument("--part-lef", type=Path, required=True)
    command.add_argument("--idle", type=Path, required=True, help="cell power report of the idle run")
    command.add_argument("--workload", type=Path, required=True, help="cell power report of the workload run")
    command.add_argument("--vcd", type=Path, required=True, help="idle activity of the routed netlist")
    command.add_argument("--def", dest="defin", type=Path, required=True, help="routed top DEF")
    command.add_argument("--scope", default="power_harness/bench/dut")
    command.add_argument("--prefix", default="u_detect.")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(run=detector)

    command = commands.add_parser("repair", help="the top's repair cells, the broadcast and the long connections")
    command.add_argument("--netlist", type=Path, required=True, help="routed top netlist")
    command.add_argument("--synthesized", type=Path, required=True, help="synthesized top netlist")
    command.add_argument("--part-lef", type=Path, required=True)
    command.add_argument("--def", dest="defin", type=Path, required=True, help="routed top DEF")
    command.add_argument("--spef", type=Path, required=True, help="extracted top SPEF")
    command.add_argument("--stage", action="append", default=[], help="NAME=DEF of a layout stage, in flow order")
    command.add_argument("--idle", type=Path, required=True, help="cell power report of the idle run")
    command.add_argument("--workload", type=Path, required=True, help="cell power report of the workload run")
    command.add_argument("--vcd", type=Path, required=True, help="idle activity of the routed netlist")
    command.add_argument("--scope", default="power_harness/bench/dut")
    command.add_argument("--long-um", type=float, default=1000.0, help="span from driver to farthest pin")
    command.add_argument("--top", type=int, default=5, help="connections listed for each cause")
    command.add_argument("--repeater-um", type=float, default=1000.0, help="repeater spacing of a planned route")
    command.add_argument("--out", type=Path, required=True)
    command.set_defaults(run=repair)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
