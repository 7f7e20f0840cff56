#!/usr/bin/env python3
"""Spare-cell groups of a layout, held to the flow's settings."""

import argparse
import bisect
import heapq
import math
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r'spare_(g\d+)_(\S+)$')
SCAN_PINS = {'SI', 'SE'}


def stop(message):
    sys.exit(f'spare_cells: {message}')


def read_settings(paths):
    settings = {}
    cells = None
    lines = []
    for path in paths:
        with open(path) as handle:
            lines += [(f'{path}:{number}', line) for number, line in enumerate(handle, 1)]
    path = ', '.join(paths)
    index = 0
    while index < len(lines):
        number, line = lines[index]
        index += 1
        text = line.strip()
        if 'spare_' not in text or text.startswith('#'):
            continue
        if re.fullmatch(r'set spare_group_cells \{', text):
            cells = []
            while True:
                if index >= len(lines):
                    stop(f'{path}: spare_group_cells has no closing brace')
                number, line = lines[index]
                index += 1
                text = line.strip()
                if text == '}':
                    break
                match = re.fullmatch(r'(\w+)\s+(\d+)', text)
                if not match:
                    stop(f'{number}: not a master and a count: {text}')
                cells.append((match[1], int(match[2])))
            continue
        match = re.fullmatch(r'set (spare_\w+) (\S+)', text)
        if not match:
            stop(f'{number}: line not read: {text}')
        settings[match[1]] = match[2]
    if not cells:
        stop(f'{path}: no spare_group_cells')
    settings['spare_group_cells'] = cells
    for name in ('spare_tie_cell', 'spare_tie_fanout', 'spare_reach', 'spare_reach_four'):
        if name not in settings:
            stop(f'{path}: no {name}')
    try:
        settings['spare_tie_fanout'] = int(settings['spare_tie_fanout'])
        settings['spare_reach'] = float(settings['spare_reach'])
        settings['spare_reach_four'] = float(settings['spare_reach_four'])
    except ValueError as error:
        stop(f'{path}: {error}')
    return settings


class Master:
    def __init__(self):
        self.size = None
        self.block = False
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        direction = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE' and macro is None:
                    site = words[1]
                elif words[0] == 'MACRO':
                    macro = words[1]
                    masters[macro] = Master()
                elif macro is None and site is None:
                    continue
                elif words[0] == 'SIZE' and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        masters[macro].size = size
                    else:
                        sites[site] = size
                elif words[0] == 'CLASS' and macro is not None and pin is None:
                    masters[macro].block = words[1] == 'BLOCK'
                elif words[0] == 'PIN' and macro is not None:
                    pin, direction, use = words[1], None, 'SIGNAL'
                elif words[0] == 'DIRECTION' and pin is not None:
                    direction = words[1]
                elif words[0] == 'USE' and pin is not None:
                    use = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ('POWER', 'GROUND'):
                            if direction == 'INPUT':
                                masters[macro].inputs.append(pin)
                            elif direction == 'OUTPUT':
                                masters[macro].outputs.append(pin)
                        pin = None
                    elif macro is not None and words[1] == macro:
                        if masters[macro].size is None:
                            stop(f'{path}: macro {macro} has no size')
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


def statements(handle, section):
    """The statements of one DEF section, each joined into one string"""
    parts = []
    for line in handle:
        if line.startswith('END '):
            if parts:
                yield ' '.join(parts)
            return
        text = line.strip()
        if text.startswith('- ') and parts:
            yield ' '.join(parts)
            parts = []
        if text:
            parts.append(text)
    stop(f'section {section} has no end')


def net_head(handle):
    """Each net's name and connections, without its wiring"""
    name = None
    pins = []
    in_head = False
    for line in handle:
        if line.startswith('END NETS'):
            if name is not None:
                yield name, pins
            return
        words = line.split()
        if not words:
            continue
        if words[0] == '-':
            if name is not None:
                yield name, pins
            name, pins, in_head = words[1], [], True
            words = words[2:]
        if not in_head:
            continue
        index = 0
        while index < len(words):
            word = words[index]
            if word in ('+', ';'):
                in_head = False
                break
            if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                pins.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            stop(f'net {name}: connection not read: {line.strip()}')
    stop('NETS has no end')


def read_def(path):
    layout = {'units': None, 'rows': [], 'components': {}, 'blockages': [], 'nets': {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                layout['units'] = int(words[3])
            elif words[0] == 'ROW':
                match = re.fullmatch(r'ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;',
                                     line.strip())
                if not match:
                    stop(f'row not read: {line.strip()}')
                layout['rows'].append((match[2], int(match[3]), int(match[4]), int(match[6]), int(match[7]),
                                       int(match[8]), int(match[9])))
            elif words[0] == 'COMPONENTS':
                for text in statements(handle, 'COMPONENTS'):
                    match = re.match(r'- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?',
                                     text)
                    if not match:
                        stop(f'component not read: {text}')
                    halo = re.search(r'\+ HALO (\d+) (\d+) (\d+) (\d+)', text)
                    layout['components'][match[1]] = {
                        'master': match[2], 'status': match[3],
                        'x': int(match[4] or 0), 'y': int(match[5] or 0), 'orient': match[6],
                        'halo': tuple(int(value) for value in halo.groups()) if halo else None}
            elif words[0] == 'BLOCKAGES':
                for text in statements(handle, 'BLOCKAGES'):
                    if not text.startswith('- PLACEMENT'):
                        continue
                    boxes = re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
                    if not boxes:
                        stop(f'placement blockage not read: {text}')
                    layout['blockages'].extend(tuple(int(value) for value in box) for box in boxes)
            elif words[0] == 'NETS':
                for name, pins in net_head(handle):
                    if any(SPARE_NAME.match(inst) for inst, _ in pins):
                        layout['nets'][name] = pins
    if layout['units'] is None:
        stop(f'{path} has no units')
    if not layout['rows']:
        stop(f'{path} has no rows')
    if not layout['components']:
        stop(f'{path} has no components')
    return layout


def short_name(master):
    match = re.match(r'([A-Za-z0-9]+)_ASAP7', master)
    return match[1].lower() if match else None


def cell_box(component, master, units):
    width, height = master.size
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x0 = component['x'] / units
    y0 = component['y'] / units
    return x0, y0, x0 + width, y0 + height


def spare_groups(layout):
    groups = defaultdict(list)
    for name, component in layout['components'].items():
        match = SPARE_NAME.match(name)
        if match:
            groups[match[1]].append(name)
    return groups


def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and SPARE_NAME.match(words[0]):
                used.add(words[0])
    if not used:
        stop(f'{path} names no spare cell')
    return used


def check(layout, settings, masters, sites, table_path, def_path, used_planned):
    faults = []
    units = layout['units']
    components = layout['components']
    fanout = settings['spare_tie_fanout']
    tie_master = settings['spare_tie_cell']

    planned = Counter()
    planned_inputs = 0
    for master, count in settings['spare_group_cells']:
        if master not in masters:
            stop(f'master {master} is in no LEF given')
        planned[master] += count
        planned_inputs += count * len(masters[master].inputs)
        if SCAN_PINS & set(masters[master].inputs):
            faults.append(f'spare master {master} has scan pins')
    if tie_master not in masters:
        stop(f'master {tie_master} is in no LEF given')
    planned_ties = -(-planned_inputs // fanout)
    for name, component in components.items():
        if component['master'] not in masters:
            stop(f'master {component["master"]} of {name} is in no LEF given')

    groups = spare_groups(layout)
    if not groups:
        stop('the layout holds no spare cells')

    # Contents, names, status and abutment of each group
    centres = {}
    for group, names in sorted(groups.items()):
        mix = Counter()
        ties = 0
        for name in names:
            component = components[name]
            suffix = SPARE_NAME.match(name)[2]
            master = component['master']
            if master == tie_master:
                ties += 1
                expected = re.fullmatch(r'tie\d+', suffix)
            else:
                mix[master] += 1
                expected = re.fullmatch(rf'{short_name(master)}_\d+', suffix)
            if not expected:
                faults.append(f'{name} is named unlike a spare {master}')
            if component['status'] != 'FIXED':
                faults.append(f'{name} is {component["status"]}, not FIXED')
        if mix != planned:
            missing = planned - mix
            extra = mix - planned
            faults.append(f'spare_{group} holds {sum(mix.values())} gates and flops'
                          + (f', lacking {dict(missing)}' if missing else '')
                          + (f', with more {dict(extra)}' if extra else ''))
        if ties != planned_ties:
            faults.append(f'spare_{group} has {ties} tie cells, {planned_ties} planned')

        boxes = sorted(cell_box(components[name], masters[components[name]['master']], units) for name in names)
        if len({box[1] for box in boxes}) != 1:
            faults.append(f'spare_{group} spans more than one row')
        for before, after in zip(boxes, boxes[1:]):
            if abs(after[0] - before[2]) > 0.5 / units:
                faults.append(f'spare_{group} has a gap or overlap at x {before[2]:.3f} um')
                break
        x0 = min(box[0] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y0 = min(box[1] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2, len(names))

    # Spares that a fix uses: an output on a net, or an input on a net that
    # no tie of the cell's own group drives alone
    connected = defaultdict(dict)
    for net, pins in layout['nets'].items():
        for inst, pin in pins:
            if inst != 'PIN':
                connected[inst][pin] = net

    def tie_of(net):
        drivers = [inst for inst, pin in layout['nets'][net]
                   if inst in components and pin in masters[components[inst]['master']].outputs]
        if len(drivers) == 1 and components[drivers[0]]['master'] == tie_master:
            return drivers[0]
        return None

    used = set()
    for group, names in groups.items():
        for name in names:
            master = masters[components[name]['master']]
            if components[name]['master'] == tie_master:
                continue
            pins = connected.get(name, {})
            if any(pin in pins for pin in master.outputs):
                used.add(name)
            for pin in master.inputs:
                net = pins.get(pin)
                tie = tie_of(net) if net else None
                if net and (tie is None or SPARE_NAME.match(tie)[1] != group):
                    used.add(name)
    for name in sorted(used - used_planned):
        faults.append(f'{name} is used, but no fix names it')
    for name in sorted(used_planned - used):
        faults.append(f'{name} is named by the fix, but not used' if name in components
                      else f'{name}, named by the fix, is not in the layout')
    used_groups = {SPARE_NAME.match(name)[1] for name in used}

    # Connections of the spares left: every input on its own group's tie
    # net, no output on a net, and nothing but the group's spare cells on a
    # tie net
    for net, pins in layout['nets'].items():
        outsiders = [f'{inst}/{pin}' for inst, pin in pins if not SPARE_NAME.match(inst)]
        spares = [inst for inst, _ in pins if SPARE_NAME.match(inst)]
        if outsiders and (tie_of(net) or any(inst not in used for inst in spares)):
            faults.append(f'net {net} joins spare cells to {", ".join(outsiders[:3])}')
        drivers = [(inst, pin) for inst, pin in pins
                   if inst in components and pin in masters[components[inst]['master']].outputs]
        loads = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
        tie_drivers = [inst for inst, pin in drivers if components[inst]['master'] == tie_master]
        if len(drivers) != 1 or not tie_drivers:
            continue
        groups_on_net = {SPARE_NAME.match(inst)[1] for inst, _ in pins if SPARE_NAME.match(inst)}
        if len(groups_on_net) > 1:
            faults.append(f'tie net {net} serves groups {", ".join(sorted(groups_on_net))}')
        if len(loads) > fanout:
            faults.append(f'tie net {net} holds {len(loads)} pins, more than {fanout}')
        if net != f'{tie_drivers[0]}_lo':
            faults.append(f'tie net {net} is not named after {tie_drivers[0]}')

    for group, names in sorted(groups.items()):
        for name in names:
            master = masters[components[name]['master']]
            pins = connected.get(name, {})
            if components[name]['master'] == tie_master:
                if not any(pin in pins for pin in master.outputs):
                    faults.append(f'tie {name} drives nothing')
                continue
            if name in used:
                continue
            for pin in master.outputs:
                if pin in pins:
                    faults.append(f'output {name}/{pin} is on net {pins[pin]}')
            for pin in master.inputs:
                net = pins.get(pin)
                if net is None:
                    faults.append(f'input {name}/{pin} is on no net')
                    continue
                drivers = [inst for inst, other in layout['nets'][net]
                           if inst in components and other in masters[components[inst]['master']].outputs]
                if len(drivers) != 1 or components[drivers[0]]['master'] != tie_master \
                        or SPARE_NAME.match(drivers[0])[1] != group:
                    faults.append(f'input {name}/{pin} is on {net}, which no tie of spare_{group} drives alone')

    # Spacing over the rows, on a 1 um grid, outside macros with their halos
    # and placement blockages
    keep_outs = [tuple(value / units for value in box) for box in layout['blockages']]
    for name, component in components.items():
        master = masters[component['master']]
        if not master.block:
            continue
        if component['halo'] is None:
            stop(f'macro {name} has no halo in the layout')
        left, bottom, right, top = (value / units for value in component['halo'])
        x0, y0, x1, y1 = cell_box(component, master, units)
        keep_outs.append((x0 - left, y0 - bottom, x1 + right, y1 + top))

    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in layout['rows']:
        if site not in sites:
            stop(f'site {site} is in no LEF given')
        width, height = sites[site]
        rows.append((x / units, y / units,
                     x / units + (count_x - 1) * step_x / units + width,
                     y / units + (count_y - 1) * step_y / units + height))
    rows_by_y = defaultdict(list)
    for row in rows:
        rows_by_y[row[1]].append(row)
    row_bottoms = sorted(rows_by_y)
    area_x0 = min(row[0] for row in rows)
    area_y0 = min(row[1] for row in rows)
    area_x1 = max(row[2] for row in rows)
    area_y1 = max(row[3] for row in rows)

    def on_row(x, y):
        index = bisect.bisect_right(row_bottoms, y) - 1
        return index >= 0 and any(row[0] <= x < row[2] and y < row[3] for row in rows_by_y[row_bottoms[index]])

    points = [(x, y) for group, (x, y, _) in centres.items() if group not in used_groups]
    worst = [(0.0, None), (0.0, None)]
    over = [0, 0]
    samples = 0
    reach = settings['spare_reach']
    reach_four = settings['spare_reach_four']
    y = area_y0 + 0.5
    while y < area_y1:
        x = area_x0 + 0.5
        while x < area_x1:
            if on_row(x, y) and not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keep_outs):
                samples += 1
                nearest = heapq.nsmallest(4, (math.hypot(px - x, py - y) for px, py in points))
                nearest += [math.inf] * (4 - len(nearest))
                for index, distance in enumerate((nearest[0], nearest[3])):
                    if distance > worst[index][0]:
                        worst[index] = (distance, (x, y))
                    if distance > (reach, reach_four)[index]:
                        over[index] += 1
            x += 1.0
        y += 1.0
    if not samples:
        stop('no sample of the rows lies outside the keep-outs')
    for index, (limit, words) in enumerate(((reach, 'nearest group'), (reach_four, 'fourth nearest group'))):
        distance, place = worst[index]
        if distance > limit:
            faults.append(f'{words} is {distance:.1f} um from ({place[0]:.1f}, {place[1]:.1f}), more than {limit:.1f} um, '
                          f'at {over[index]} of {samples} samples')

    # Summary
    by_master = Counter(components[name]['master'] for names in groups.values() for name in names)
    area = sum(masters[master].size[0] * masters[master].size[1] * count for master, count in by_master.items())
    print(f'spare_cells: {len(groups)} groups, {sum(by_master.values())} cells, {area:.2f} um2')
    if used:
        print(f'spare_cells: {len(used)} cells used in {len(used_groups)} groups, '
              f'reach measured over the {len(groups) - len(used_groups)} groups still whole')
        for name in sorted(used):
            print(f'spare_cells:   used {name}')
    for master, count in sorted(by_master.items()):
        print(f'spare_cells:   {master} {count}')
    for index, words in enumerate(('worst reach', 'worst fourth reach')):
        distance, place = worst[index]
        print(f'spare_cells: {words} {distance:.1f} um at ({place[0]:.1f}, {place[1]:.1f}), '
              f'limit {(reach, reach_four)[index]:.1f} um, over {samples} samples')

    if table_path:
        used_in = Counter(SPARE_NAME.match(name)[1] for name in used)
        lines = [(f'spare_{group}', f'{x:.3f}', f'{y:.3f}', str(count)) + ((str(used_in[group]),) if used else ())
                 for group, (x, y, count) in sorted(centres.items())]
        heads = ('Group', 'x, um', 'y, um', 'Cells') + (('Used',) if used else ())
        widths = [max(len(line[column]) for line in lines + [heads]) for column in range(len(heads))]
        rule = '  '.join('=' * width for width in widths)
        with open(table_path, 'w') as table:
            table.write(f'.. Generated by scripts/spare_cells.py from {os.path.basename(def_path)}. Do not edit.\n\n')
            table.write(rule + '\n')
            table.write('  '.join(head.ljust(width) for head, width in zip(heads, widths)).rstrip() + '\n')
            table.write(rule + '\n')
            for line in lines:
                table.write('  '.join([line[0].ljust(widths[0])]
                                      + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]) + '\n')
            table.write(rule + '\n')

    for fault in faults:
        print(f'spare_cells: FAIL {fault}')
    return not faults


def remove_group(def_path, group, out_path):
    layout = {'components': {}}
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                if units is None:
                    stop(f'{def_path} has no units ahead of its components')
                for text in statements(handle, 'COMPONENTS'):
                    match = re.match(r'- (spare_g\d+_\S+) \S+ .*?\+ \w+ \( (-?\d+) (-?\d+) \)', text)
                    if match:
                        layout['components'][match[1]] = (int(match[2]) / units, int(match[3]) / units)
                break
    groups = spare_groups(layout)
    if not groups:
        stop(f'{def_path} holds no spare cells')
    if group == 'centre':
        cells = [place for names in groups.values() for name in names for place in [layout['components'][name]]]
        middle_x = (min(x for x, _ in cells) + max(x for x, _ in cells)) / 2
        middle_y = (min(y for _, y in cells) + max(y for _, y in cells)) / 2

        def distance(name):
            places = [layout['components'][member] for member in groups[name]]
            return math.hypot(sum(x for x, _ in places) / len(places) - middle_x,
                              sum(y for _, y in places) / len(places) - middle_y)
        group = min(groups, key=distance)
    if group not in groups:
        stop(f'{def_path} has no group {group}')

    prefix = f'spare_{group}_'
    removed = {'COMPONENTS': 0, 'NETS': 0}
    kept = []
    section = None
    dropping = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in removed and len(words) == 3:
                section = words[0]
            elif words[:1] == ['END']:
                section = None
            if section and words[:1] == ['-']:
                dropping = words[1].startswith(prefix)
                if dropping:
                    removed[section] += 1
            if section and dropping:
                if line.rstrip().endswith(';'):
                    dropping = False
                continue
            kept.append(line)
    if not removed['COMPONENTS'] or not removed['NETS']:
        stop(f'group {group} left no cells or no nets to remove')
    with open(out_path, 'w') as out:
        for line in kept:
            words = line.split()
            if words and words[0] in removed and len(words) == 3 and words[2] == ';':
                line = f'{words[0]} {int(words[1]) - removed[words[0]]} ;\n'
            out.write(line)
    print(f'spare_cells: {out_path} lacks spare_{group}: {removed["COMPONENTS"]} cells, {removed["NETS"]} nets')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout')
    parser.add_argument('settings', nargs='*', help='settings files, later ones over earlier ones')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--table')
    parser.add_argument('--used', help='file whose lines begin with the spare cells that a fix uses')
    parser.add_argument('--remove-group', nargs=2, metavar=('GROUP', 'OUT'),
                        help='a copy without group GROUP (g07, or centre for the one nearest the middle)')
    arguments = parser.parse_args()

    if arguments.remove_group:
        remove_group(arguments.layout, *arguments.remove_group)
        return
    if not arguments.settings or not arguments.lef:
        parser.error('a check needs the settings and at least one LEF')
    settings = read_settings(arguments.settings)
    used = read_used(arguments.used) if arguments.used else set()
    masters, sites = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)
    if not check(layout, settings, masters, sites, arguments.table, arguments.layout, used):
        sys.exit(1)


if __name__ == '__main__':
    main()
