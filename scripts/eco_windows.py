#!/usr/bin/env python3
"""Windows of the DRC check that an ECO touched.

Compares the DEF of the frozen layout with the ECO's: cells added, removed
or moved, and wires that either layout has and the other lacks. Each is
placed on the sign-off DRC check's grid of windows (20 columns and 17 rows
on this die), and the windows are printed one per line as COLUMN ROW, with
a count of what changed in each.

usage: eco_windows.py FROZEN.def ECO.def COLUMNS ROWS OUT.txt
"""

import re
import sys
from collections import Counter


def read_def(path):
    cells = {}
    wires = {}
    units = 1000
    die = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
                section = words[0]
            elif words[0] == 'END':
                section = None
            elif section == 'COMPONENTS' and words[0] == '-':
                name, master = words[1], words[2]
                match = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    cells[name] = (master, int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == 'NETS':
                if words[0] == '-':
                    net = words[1]
                    wires.setdefault(net, set())
                if 'ROUTED' in words or 'NEW' in words:
                    start = words.index('ROUTED') if 'ROUTED' in words else words.index('NEW')
                    element = ' '.join(words[start + 1:]).rstrip(' ;')
                    wires[net].add(element)
    if die is None:
        raise SystemExit(f'eco_windows: {path} has no DIEAREA')
    return units, die, cells, wires


def points(element):
    # The points of one wire element, with '*' taken from the point before
    found = []
    last = None
    element = re.sub(r'RECT \( [^)]* \)', '', element)
    for x, y in re.findall(r'\( (\S+) (\S+) (?:\S+ )?\)', element):
        px = last[0] if x == '*' else int(x)
        py = last[1] if y == '*' else int(y)
        last = (px, py)
        found.append(last)
    return found


def main():
    frozen_path, eco_path, columns, rows, out_path = sys.argv[1:6]
    columns, rows = int(columns), int(rows)
    units, die, old_cells, old_wires = read_def(frozen_path)
    _, eco_die, new_cells, new_wires = read_def(eco_path)
    if die != eco_die:
        raise SystemExit('eco_windows: the two layouts have different dies')
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    windows = Counter()
    cell_windows = Counter()

    def mark(x, y, counter=None):
        column = min(columns - 1, max(0, int((x - die[0]) // width)))
        row = min(rows - 1, max(0, int((y - die[1]) // height)))
        windows[(column, row)] += 1
        if counter is not None:
            counter[(column, row)] += 1

    # Fill is placed again under new names, so it is compared by place
    def is_fill(master):
        return master.startswith('FILLER')

    changed_cells = 0
    for name in set(old_cells) | set(new_cells):
        old = old_cells.get(name)
        new = new_cells.get(name)
        if old and is_fill(old[0]):
            old = None
        if new and is_fill(new[0]):
            new = None
        if old != new:
            changed_cells += 1
            for place in (old, new):
                if place:
                    mark(place[1], place[2], cell_windows)
    old_fill = {place for place in old_cells.values() if is_fill(place[0])}
    new_fill = {place for place in new_cells.values() if is_fill(place[0])}
    changed_fill = old_fill ^ new_fill
    for place in changed_fill:
        mark(place[1], place[2])

    changed_nets = 0
    for net in set(old_wires) | set(new_wires):
        difference = old_wires.get(net, set()) ^ new_wires.get(net, set())
        if difference:
            changed_nets += 1
        for element in difference:
            for x, y in points(element):
                mark(x, y)

    with open(out_path, 'w') as handle:
        handle.write(f'# windows that an ECO touched: {changed_cells} cells, {len(changed_fill)} fill cells and '
                     f'{changed_nets} nets changed\n')
        handle.write('# column row changes, of which cells added, removed or moved\n')
        for (column, row), count in sorted(windows.items()):
            handle.write(f'{column} {row} {count} {cell_windows[(column, row)]}\n')
    print(f'eco_windows: {changed_cells} cells, {len(changed_fill)} fill cells and {changed_nets} nets changed, '
          f'in {len(windows)} of '
          f'{columns * rows} windows, {len(cell_windows)} of them with a changed cell')


if __name__ == '__main__':
    main()
