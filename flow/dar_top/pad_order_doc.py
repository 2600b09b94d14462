#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIDES = ['north', 'east', 'south', 'west']
SUPPLIES = ['vdd', 'vss', 'iovdd', 'iovss']
SUPPLY_COUNT = {'north': 3, 'east': 2, 'south': 2, 'west': 2}
CLOCKS = {'north': 'pclk', 'east': 'sym_clk', 'south': 'clk', 'west': 'smp_clk'}
DIRECTION = {'north': 'west to east', 'south': 'west to east', 'east': 'south to north', 'west': 'south to north'}

HEADER = """\
Pad order
=========

The die keeps the pad order of the sky130 part. Every top-level port has a pad of its own, on the side where the board
routes it: samples on the west, symbol reports on the east, APB on the north, and the core clock, reset and test
controls on the south. Each side also carries its share of the core (``vdd``, ``vss``) and I/O (``iovdd``, ``iovss``)
supply pads.

The tables are generated from the pad table of the top-level flow (``flow/dar_top/pad_order.csv``) by
``flow/dar_top/pad_order_doc.py``, which also checks the table against the port list of ``dar_top``. The floorplan
places the pads from the same table. Edit the table, then regenerate this page.

Rules
-----

* Buses stay together, in bit order.
* Each clock pad sits within two positions of the middle of its side, with its data around it. ``pclk`` stands 1.5
  positions west of the middle, because the APB buses put 39 signals west of it and 42 east of it.
* Supply pads are spread evenly along each side, in the repeating order ``vdd``, ``vss``, ``iovdd``, ``iovss``.
* Positions count from west to east on the north and south sides, and from south to north on the east and west sides.

Signal pads are the ``dar_pad_in`` and ``dar_pad_out`` wrappers (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``), named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``. Supply pads are named ``u_sup_<side>_<type><n>``, with the side as its
initial.

The pads of one side are spread at a fixed pitch and centred on the side: 81 um on the north and west, 100 um on the
east and south, for 80 um cells. The gaps are filled with I/O filler cells, so every supply pad has a filler on both
sides, because some of the kit's supply pads break its rules where they abut another pad.

Summary
-------

"""


def read_ports(path):
    ports = []
    text = path.read_text()
    pattern = r'(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,)\n]'
    for direction, msb, lsb, name in re.findall(pattern, text):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports.append((direction, f'u_pad_{name}_{bit}', f'{name}[{bit}]'))
        else:
            ports.append((direction, f'u_pad_{name}', name))
    return ports


def read_table(path):
    rows = {side: [] for side in SIDES}
    errors = []
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ['side', 'position', 'instance', 'connection']:
            return rows, [f'{path}: unexpected header {header}']
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != 4 or fields[0] not in rows or not fields[1].isdigit():
                errors.append(f'{path}:{number}: cannot parse {fields}')
                continue
            rows[fields[0]].append((int(fields[1]), fields[2], fields[3]))
    return rows, errors


def check(rows, ports):
    errors = []
    expected = {instance: connection for _, instance, connection in ports}
    seen = {}
    for side in SIDES:
        entries = sorted(rows[side])
        positions = [position for position, _, _ in entries]
        if positions != list(range(1, len(entries) + 1)):
            errors.append(f'{side}: positions are not 1 to {len(entries)}')
        supplies = [(instance, connection) for _, instance, connection in entries if connection in SUPPLIES]
        for supply in SUPPLIES:
            names = sorted(instance for instance, connection in supplies if connection == supply)
            wanted = sorted(f'u_sup_{side[0]}_{supply}{n}' for n in range(SUPPLY_COUNT[side]))
            if names != wanted:
                errors.append(f'{side}: {supply} pads are {names}, expected {wanted}')
        for _, instance, connection in entries:
            if instance in seen:
                errors.append(f'{instance} appears on {seen[instance]} and {side}')
            seen[instance] = side
            if connection not in SUPPLIES and expected.get(instance) != connection:
                errors.append(f'{side}: {instance} connects {connection}, which is no such port')
        clock = [position for position, _, connection in entries if connection == CLOCKS[side]]
        middle = (len(entries) + 1) / 2
        if len(clock) != 1 or abs(clock[0] - middle) > 1.5:
            errors.append(f'{side}: {CLOCKS[side]} is at {clock}, not at the middle ({middle})')
    for _, instance, _ in ports:
        if instance not in seen:
            errors.append(f'{instance} has no place in the table')
    return errors


def render(rows, ports):
    direction = {instance: kind for kind, instance, _ in ports}
    lines = [HEADER]
    lines += ['=======  ===========  ===========  =====  ==================  ================',
              'Side     Signal pads  Supply pads  Cells  Counted             Clock position',
              '=======  ===========  ===========  =====  ==================  ================']
    for side in SIDES:
        entries = sorted(rows[side])
        signals = sum(1 for _, _, connection in entries if connection not in SUPPLIES)
        clock = next(position for position, _, connection in entries if connection == CLOCKS[side])
        lines.append(f'{side:<7}  {signals:>11}  {len(entries) - signals:>11}  {len(entries):>5}  '
                     f'{DIRECTION[side]:<18}  {clock:>2} (``{CLOCKS[side]}``)'.rstrip())
    lines += ['=======  ===========  ===========  =====  ==================  ================', '']
    for side in SIDES:
        title = side.capitalize()
        lines += [title, '-' * len(title), '']
        lines += ['========  ======================  ====================  ======',
                  'Position  Pad instance            Port or supply        Dir',
                  '========  ======================  ====================  ======']
        for position, instance, connection in sorted(rows[side]):
            kind = 'supply' if connection in SUPPLIES else {'input': 'in', 'output': 'out'}[direction[instance]]
            lines.append(f'{position:>8}  {instance:<22}  ``{connection}``'.ljust(54) + f'  {kind}')
        lines += ['========  ======================  ====================  ======', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Check the pad table and write or check the pad order page.')
    parser.add_argument('--table', type=Path, default=ROOT / 'flow/dar_top/pad_order.csv')
    parser.add_argument('--rtl', type=Path, default=ROOT / 'rtl/dar_top.sv')
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument('--write', type=Path, metavar='RST')
    mode.add_argument('--check', type=Path, metavar='RST')
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    if not ports:
        sys.exit(f'{args.rtl}: no ports found')
    rows, errors = read_table(args.table)
    errors += check(rows, ports)
    if errors:
        print('\n'.join(errors), file=sys.stderr)
        sys.exit(f'pad table: {len(errors)} errors')

    page = render(rows, ports)
    if args.write:
        args.write.write_text(page)
        return
    if not args.check.exists() or args.check.read_text() != page:
        sys.exit(f'{args.check} differs from the pad table: run with --write')
    total = sum(len(entries) for entries in rows.values())
    print(f'pad table: {total} pads on four sides agree with {args.rtl.name} and {args.check.name}')


if __name__ == '__main__':
    main()
