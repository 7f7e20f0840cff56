#!/usr/bin/env python3
"""Cut named cells out of a flat netlist into a module of their own."""

import argparse
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'H', 'L'}


def read_cells(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    body = text[text.index(');') + 2:]
    cells = {}
    for match in CELL.finditer(body):
        master, name, pins = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        cells[name.strip().lstrip('\\')] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('module')
    parser.add_argument('out')
    parser.add_argument('--cells', required=True, help='file whose lines begin with the cells to cut out')
    parser.add_argument('--cell', action='append', default=[], help='one more cell to cut out')
    parser.add_argument('--port', action='append', default=[], metavar='NAME=CELL/PIN',
                        help='a port of the module, on the net of that pin')
    arguments = parser.parse_args()

    cells = read_cells(arguments.netlist)
    names = []
    for line in open(arguments.cells):
        words = line.split()
        if words and not words[0].startswith('#') and words[0] not in names:
            names.append(words[0])
    names += [name for name in arguments.cell if name not in names]
    missing = [name for name in names if name not in cells]
    if missing:
        sys.exit(f'extract_cells: not in the netlist: {", ".join(missing)}')

    ports = {}
    for entry in arguments.port:
        match = re.fullmatch(r'(\w+)=(.+)/(\w+)', entry)
        if not match or match[2] not in cells or match[3] not in cells[match[2]][1]:
            sys.exit(f'extract_cells: port not found: {entry}')
        ports[cells[match[2]][1][match[3]]] = (match[1], match[3] in OUTPUT_PINS)

    # Every net that the cut cells take from the rest of the netlist must be
    # a port, so that no input is left floating. A net that a cut cell
    # drives, such as a tie's, may also feed cells outside.
    inside = set(names)
    driven_inside = {net for name in names for pin, net in cells[name][1].items() if pin in OUTPUT_PINS}
    outside_nets = set()
    for name, (master, pins) in cells.items():
        if name not in inside:
            outside_nets.update(pins.values())
    loose = sorted({net for name in names for net in cells[name][1].values()
                    if net in outside_nets and net not in ports and net not in driven_inside and net})
    if loose:
        sys.exit(f'extract_cells: nets shared with other cells need a port: {", ".join(loose)}')

    nets = sorted({net for name in names for net in cells[name][1].values() if net and net not in ports})
    with open(arguments.out, 'w') as out:
        port_names = [port for port, _ in ports.values()]
        out.write(f'// Cut out of {arguments.netlist} by scripts/extract_cells.py\n\n')
        out.write(f'module {arguments.module} ({", ".join(port_names)});\n')
        for net, (port, is_output) in ports.items():
            out.write(f'  {"output" if is_output else "input"} {port};\n')
        for index, net in enumerate(nets):
            out.write(f'  wire w{index};\n')
        rename = {net: f'w{index}' for index, net in enumerate(nets)}
        rename.update({net: port for net, (port, _) in ports.items()})
        for name in names:
            master, pins = cells[name]
            connections = ', '.join(f'.{pin}({rename[net]})' for pin, net in pins.items() if net)
            out.write(f'  {master} {name.replace("/", "_")} ({connections});\n')
        out.write('endmodule\n')
    print(f'extract_cells: {len(names)} cells, {len(ports)} ports and {len(nets)} inner nets in {arguments.out}')


if __name__ == '__main__':
    main()
