#!/usr/bin/env python3
"""Cell-by-cell comparison of an ECO's final netlist with its base release's."""

import re
import sys

CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_cells(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    body = text[text.index(');') + 2:] if 'module' in text else text
    cells = {}
    for match in CELL.finditer(body):
        master, name, pins = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        name = name.strip().lstrip('\\')
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net.strip().lstrip('\\')
        cells[name] = (master, connections)
    if not cells:
        raise SystemExit(f'netlist_compare: {path} holds no cells')
    return cells


def tcl_block(text, name):
    match = re.search(r'set ' + name + r' \{\n(.*?)\n\}', text, re.S)
    return match.group(1) if match else ''


def reconnected_pins(path):
    """Pins that the ECO reconnects: from a functional ECO's cone file, the
    changed registers' data pins and the changed pins; from a metal-only
    fix's connection file, every pin that it names."""
    text = open(path).read()
    reconnected = set()
    if path.endswith('.tcl'):
        for line in tcl_block(text, 'eco_changed_registers').splitlines():
            names = re.findall(r'\{([^{}]*)\}', line)
            if names:
                reconnected.add((names[0], 'D'))
        for line in tcl_block(text, 'eco_changed_pins').splitlines():
            parts = re.match(r'\s*\{([^{}]*)\}\s+(\w+)\s', line)
            if parts:
                reconnected.add((parts.group(1), parts.group(2)))
    else:
        for line in text.splitlines():
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 3:
                raise SystemExit(f'netlist_compare: {path}: line not read: {line}')
            reconnected.add((words[0], words[1]))
    if not reconnected:
        raise SystemExit(f'netlist_compare: {path} names no reconnected pin')
    return reconnected


def main():
    if len(sys.argv) != 6:
        raise SystemExit('usage: netlist_compare.py BASE.v NEW.v CONES.tcl|CONNECTIONS.txt REMOVED.txt REPORT.txt')
    base_path, new_path, cones_path, removed_path, report_path = sys.argv[1:6]
    base = read_cells(base_path)
    new = read_cells(new_path)
    reconnected = reconnected_pins(cones_path)

    removed = {line.strip() for line in open(removed_path) if line.strip()}
    faults = []
    for name in sorted(removed):
        if name not in base:
            faults.append(f'removed cell {name} is not in the base netlist')
        elif name in new:
            faults.append(f'removed cell {name} is still in the new netlist')

    # A pin may sit behind buffers that the ECO's repair added on its old net
    added_set = set(new) - set(base)
    driver = {}
    for name in added_set:
        master, pins = new[name]
        if master.startswith('BUF') and 'A' in pins and 'Y' in pins:
            driver[pins['Y']] = pins['A']

    def behind_buffers(old_net, new_net):
        seen = 0
        while new_net in driver and seen < 20:
            new_net = driver[new_net]
            seen += 1
            if new_net == old_net:
                return True
        return False

    kept = 0
    rebuffered = []
    for name, (master, pins) in sorted(base.items()):
        if name in removed:
            continue
        if name not in new:
            faults.append(f'{name} is missing from the new netlist')
            continue
        new_master, new_pins = new[name]
        if new_master != master:
            faults.append(f'{name}: master {master} became {new_master}')
        for pin in sorted(set(pins) | set(new_pins)):
            if (name, pin) in reconnected:
                continue
            if pins.get(pin) != new_pins.get(pin):
                if behind_buffers(pins.get(pin), new_pins.get(pin)):
                    rebuffered.append(f'{name}/{pin}')
                else:
                    faults.append(f'{name}/{pin}: net {pins.get(pin)} became {new_pins.get(pin)}')
        kept += 1
    for name, pin in sorted(reconnected):
        if name not in base or name not in new:
            faults.append(f'reconnected pin {name}/{pin} is not on a cell of both netlists')
        elif base[name][1].get(pin) == new[name][1].get(pin):
            faults.append(f'reconnected pin {name}/{pin} keeps its net {base[name][1].get(pin)}')

    added = sorted(set(new) - set(base))
    with open(report_path, 'w') as report:
        report.write(f'netlist_compare: {kept} cells kept with their masters and nets, '
                     f'{len(reconnected)} pins reconnected, {len(rebuffered)} behind added buffers, '
                     f'{len(removed)} cells removed, {len(added)} added\n')
        for pin in rebuffered:
            report.write(f'behind added buffers {pin}\n')
        for name in added:
            report.write(f'added {new[name][0]} {name}\n')
        for fault in faults:
            report.write(f'FAIL {fault}\n')
    print(f'netlist_compare: {kept} cells kept, {len(reconnected)} pins reconnected, '
          f'{len(rebuffered)} behind added buffers, {len(removed)} removed, {len(added)} added, {len(faults)} faults')
    for fault in faults[:20]:
        print(f'netlist_compare: {fault}')
    if faults:
        sys.exit(1)


if __name__ == '__main__':
    main()
