#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO changes.

Reads the netlist synthesized from the patched RTL and the netlist of the
frozen release, and writes a Tcl file for the ECO stage: the cells of every
changed register's cone, each net they use and where the layout finds it,
the new registers with registers of the same clock, and the changed
registers whose data input takes the new cone.

usage: eco_cones.py [--pins PINS.txt] NEW.v OLD.v REGISTERS.txt OUT.tcl LIBERTY...

PINS.txt lists pins of cells that the RTL places, as INSTANCE/PIN, whose
driver the patch changes. Each takes its new cone as a register's data pin
does.
"""

import gzip
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r'\$_\w*$')

# Gates that synthesis made; a cell that the RTL places keeps its own name
SYNTHESIZED = re.compile(r'(^|/)_\d+_$')


def base_name(name):
    return SUFFIX.sub('', name)


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


# Pin directions by cell, from Liberty
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    return directions


# Structural Verilog as written by synthesis: ports, instances, assigns
TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:=]')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token.strip()[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.assigns = []
        stream = list(tokens(read_text(path)))
        position = 0

        def expression(position):
            # A net, a bit or part of a bus, or a concatenation: a list of bits
            if stream[position] == '{':
                bits = []
                position += 1
                while stream[position] != '}':
                    part, position = expression(position)
                    bits.extend(part)
                    if stream[position] == ',':
                        position += 1
                return bits, position + 1
            name = stream[position]
            position += 1
            if position < len(stream) and stream[position] == '[':
                first = int(stream[position + 1])
                if stream[position + 2] == ':':
                    last = int(stream[position + 3])
                    step = -1 if first > last else 1
                    bits = [f'{name}[{index}]' for index in range(first, last + step, step)]
                    return bits, position + 5
                return [f'{name}[{first}]'], position + 3
            return [name], position

        widths = {}
        while position < len(stream):
            token = stream[position]
            if token in ('input', 'output', 'wire'):
                position += 1
                width = None
                if stream[position] == '[':
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ';':
                    name = stream[position]
                    if token != 'wire':
                        if width:
                            high, low = width
                            bits = [f'{name}[{index}]' for index in range(high, low - 1, -1)]
                        else:
                            bits = [name]
                        (self.inputs if token == 'input' else self.outputs).extend(bits)
                    if width:
                        widths[name] = width
                    position += 1
                    if stream[position] == ',':
                        position += 1
                position += 1
            elif token == 'assign':
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                self.assigns.extend(zip(left, right))
                position += 1
            elif token in ('module', 'endmodule'):
                while token == 'module' and stream[position] != ';':
                    position += 1
                position += 1
            elif (re.match(r'[A-Za-z_]', token) and position + 2 < len(stream)
                  and stream[position + 2] == '('):
                master, name = token, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ')':
                    assert stream[position] == '.', (name, stream[position:position + 5])
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ')':
                        bits = []
                    else:
                        bits, position = expression(position)
                    position += 1
                    pins[pin] = bits
                    if stream[position] == ',':
                        position += 1
                position += 2
                self.cells[name] = (master, pins)
            else:
                position += 1
        # Whole buses named without a range stand for all their bits
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                if len(bits) == 1 and bits[0] in widths:
                    high, low = widths[bits[0]]
                    pins[pin] = [f'{bits[0]}[{index}]' for index in range(high, low - 1, -1)]


def pin_bits(pin, bits):
    # Bit names of a pin, most significant first as connected
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]


def main():
    arguments = sys.argv[1:]
    pins_path = None
    if arguments[:1] == ['--pins']:
        pins_path = arguments[1]
        arguments = arguments[2:]
    new_path, old_path, registers_path, out_path = arguments[:4]
    directions = read_directions(arguments[4:])
    new = Netlist(new_path)
    old = Netlist(old_path)

    def is_register(master):
        return master.startswith(('DFF', 'SDF'))

    def is_logic(master):
        # Combinational standard cells; a cone ends at anything else
        return ('_ASAP7_75t_' in master and master in directions
                and not master.startswith(('DFF', 'SDF', 'ICG', 'DLL', 'DHL')))

    def is_output(master, pin):
        return directions.get(master, {}).get(re.sub(r'\[\d+\]$', '', pin)) == 'output'

    # Drivers and loads of every net of the new netlist
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in new.cells.items():
        for pin, bits in pins.items():
            for bit_pin, net in pin_bits(pin, bits):
                if is_output(master, bit_pin):
                    driver[net] = (name, bit_pin)
                else:
                    loads[net].append((name, bit_pin))
    for port in new.inputs:
        driver[port] = ('port', port)
    alias = dict(new.assigns)

    # Ports that the frozen netlist leaves unread
    old_loads = defaultdict(int)
    for name, (master, pins) in old.cells.items():
        for pin, bits in pins.items():
            for bit_pin, net in pin_bits(pin, bits):
                if not is_output(master, bit_pin):
                    old_loads[net] += 1
    for left, right in old.assigns:
        old_loads[right] += 1
    unread_before = {port for port in old.inputs if old_loads[port] == 0}

    # Registers of the frozen netlist by name without synthesis's suffix,
    # which a register may change between two runs
    old_full = {base_name(name): name for name, (master, _) in old.cells.items() if is_register(master)}
    old_registers = set(old_full)
    registers = {name: master for name, (master, _) in new.cells.items() if is_register(master)}
    new_registers = sorted(name for name in registers if base_name(name) not in old_registers)
    new_all = {base_name(name) for name in registers}
    removed_registers = sorted(old_full[name] for name in old_registers if name not in new_all)

    patterns = []
    for line in read_text(registers_path).splitlines():
        line = line.split('#')[0].strip()
        if line:
            patterns.append(re.compile(re.escape(line).replace(r'\*', '.*') + '$'))

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    def cone(register):
        # Combinational cells behind the data pin, and the nets where the cone ends
        master, pins = new.cells[register]
        return pin_cone(*pins.get('D', []), owner=register)

    def pin_cone(*nets, owner=None):
        cells = []
        leaves = set()
        stack = [resolve(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                raise SystemExit(f'eco_cones: net {net} in the cone of {owner or nets[0]} has no driver')
            name, pin = source
            if name == 'port' or not is_logic(new.cells[name][0]) or not SYNTHESIZED.search(name):
                leaves.add(net)
                continue
            if name not in cells:
                cells.append(name)
            for input_pin, bits in new.cells[name][1].items():
                for bit_pin, input_net in pin_bits(input_pin, bits):
                    if not is_output(new.cells[name][0], bit_pin):
                        stack.append(resolve(input_net))
        return cells, leaves

    # A register changes when it is new, when its cone reads a new register
    # or a port that was unread before, or when the list names it
    new_base = {base_name(name) for name in new_registers}
    changed = []
    cones = {}
    for register in sorted(registers):
        cells, leaves = cone(register)
        cones[register] = (cells, leaves)
        reads_new = False
        for net in leaves:
            name, pin = driver[net]
            if name == 'port' and net in unread_before:
                reads_new = True
            elif name != 'port' and base_name(name) in new_base:
                reads_new = True
        listed = any(pattern.match(base_name(register)) for pattern in patterns)
        if register in new_registers or reads_new or listed:
            changed.append(register)

    # Pins of placed cells whose driver changes, each with its cone
    changed_pins = []
    if pins_path:
        old_driver = {}
        for name, (master, pins) in old.cells.items():
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    if is_output(master, bit_pin):
                        old_driver[net] = (base_name(name), bit_pin)
        old_alias = dict(old.assigns)
        for line in read_text(pins_path).splitlines():
            line = line.split('#')[0].strip()
            if not line:
                continue
            instance, pin = line.rsplit('/', 1)
            if instance not in new.cells or instance not in old.cells:
                raise SystemExit(f'eco_cones: {instance} is not in both netlists')
            net = resolve(new.cells[instance][1][pin][0])
            old_net = old.cells[instance][1][pin][0]
            while old_net in old_alias:
                old_net = old_alias[old_net]
            name, driver_pin = driver[net]
            was = old_driver.get(old_net, ('port', old_net))
            if (base_name(name), driver_pin) == was:
                raise SystemExit(f'eco_cones: the driver of {line} does not change')
            cells_of_pin, _ = pin_cone(net)
            changed_pins.append((instance, pin, net, cells_of_pin))

    # Cells and nets to build
    cells = []
    for register in changed:
        for name in cones[register][0]:
            if name not in cells:
                cells.append(name)
    for _, _, _, cells_of_pin in changed_pins:
        for name in cells_of_pin:
            if name not in cells:
                cells.append(name)
    cell_set = set(cells)
    changed_set = set(changed)

    def net_source(net):
        name, pin = driver[resolve(net)]
        if name == 'port':
            return ['port', pin]
        if name in cell_set:
            return ['cell', name, pin]
        if name in changed_set and base_name(name) in new_base:
            return ['new_register', name, pin]
        master = new.cells[name][0]
        if is_register(master):
            return ['register', old_full[base_name(name)], pin]
        return ['instance', name, pin]

    nets = {}
    for register in changed:
        data = resolve(new.cells[register][1]['D'][0])
        nets[data] = net_source(data)
    for _, _, net, _ in changed_pins:
        nets[net] = net_source(net)
    out = []
    for name in cells:
        master, pins = new.cells[name]
        connections = []
        for pin, bits in pins.items():
            for bit_pin, net in pin_bits(pin, bits):
                net = resolve(net)
                connections.append(f'{bit_pin} {{{net}}}')
                if not is_output(master, bit_pin):
                    nets[net] = net_source(net)
                else:
                    nets.setdefault(net, ['cell', name, bit_pin])
        out.append(f'    {{{{{name}}} {master} {{{" ".join(connections)}}}}}')

    # Registers of the same clock for each new register, nearest first in
    # the netlist's order, from which the stage takes the clock leaf
    clock_of = {}
    for name, master in registers.items():
        pins = new.cells[name][1]
        clock_of[name] = resolve(pins.get('CLK', [''])[0])
    by_clock = defaultdict(list)
    for name in registers:
        if base_name(name) in old_registers:
            by_clock[clock_of[name]].append(old_full[base_name(name)])

    lines = ['# Generated by scripts/eco_cones.py from the synthesized ECO netlist; do not edit.', '']
    lines.append('set eco_cells {')
    lines.extend(out)
    lines.append('}')
    lines.append('')
    lines.append('set eco_nets {')
    for net in sorted(nets):
        lines.append(f'    {{{net}}} {{{" ".join("{" + part + "}" for part in nets[net])}}}')
    lines.append('}')
    lines.append('')
    lines.append('set eco_new_registers {')
    for name in new_registers:
        master, pins = new.cells[name]
        data = resolve(pins['D'][0])
        output_pin = 'QN' if 'QN' in pins else 'Q'
        output_net = resolve(pins[output_pin][0]) if pins.get(output_pin) else ''
        if not by_clock.get(clock_of[name]):
            raise SystemExit(f'eco_cones: no register of the frozen netlist shares the clock of {name}')
        lines.append(f'    {{{{{name}}} {master} {{{data}}} {output_pin} {{{output_net}}} {{{clock_of[name]}}}}}')
    lines.append('}')
    lines.append('')

    # Registers of the frozen netlist on each clock that a new register uses
    lines.append('set eco_clock_groups {')
    for clock in sorted({clock_of[name] for name in new_registers}):
        lines.append(f'    {{{clock}}} {{{" ".join("{" + sibling + "}" for sibling in by_clock[clock])}}}')
    lines.append('}')
    lines.append('')
    lines.append('set eco_removed_registers {')
    for name in removed_registers:
        lines.append(f'    {{{name}}}')
    lines.append('}')
    lines.append('')
    lines.append('set eco_changed_registers {')
    for name in changed:
        if name in new_registers:
            continue
        data = resolve(new.cells[name][1]['D'][0])
        lines.append(f'    {{{old_full[base_name(name)]}}} {{{data}}}')
    lines.append('}')
    lines.append('')

    # A new register on the clock of a listed cell takes that cell's clock
    # net in the layout, so that it clocks with the cell and not at a leaf
    if pins_path:
        sources = {}
        for instance, _, _, _ in changed_pins:
            master, pins = new.cells[instance]
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    net = resolve(net)
                    if not is_output(master, bit_pin):
                        sources.setdefault(net, (instance, bit_pin))
        lines.append('set eco_clock_sources {')
        for clock in sorted({clock_of[name] for name in new_registers}):
            if clock in sources:
                lines.append(f'    {{{clock}}} {{{{{sources[clock][0]}}} {sources[clock][1]}}}')
        lines.append('}')
        lines.append('')

    if pins_path:
        lines.append('set eco_changed_pins {')
        for instance, pin, net, _ in changed_pins:
            lines.append(f'    {{{instance}}} {pin} {{{net}}}')
        lines.append('}')
        lines.append('')

    with open(out_path, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'eco_cones: {len(changed)} changed registers, {len(new_registers)} of them new, '
          f'{len(removed_registers)} removed, {len(changed_pins)} changed pins, '
          f'{len(cells)} cells in their cones, {len(nets)} nets')


if __name__ == '__main__':
    main()
