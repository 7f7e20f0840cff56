#!/usr/bin/env python3
"""Pin tables of the integration notes, from the final DEF.
Usage: pin_table.py LAYOUT.def OUT.rst"""

import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["west", "east", "south", "north"]
LIST_ROW_BITS = 8


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_sections(path):
    """The DEF up to its supply nets, without the components"""
    kept = []
    skipping = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("SPECIALNETS"):
                break
            if line.startswith("COMPONENTS"):
                skipping = True
            if not skipping:
                kept.append(line)
            if line.startswith("END COMPONENTS"):
                skipping = False
    return "".join(kept)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    return text[start + 1:end] if start >= 0 and end >= 0 else ""


def placed_boxes(body, name):
    """Shapes of one pin statement, each port's moved to where it is placed"""
    boxes = []
    for port in re.split(r"\+ PORT\b", body)[1:] or [body]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            fail(f"pin {name} is not placed")
        x0, y0, orientation = int(place[1]), int(place[2]), place[3]
        if orientation not in ORIENTATIONS:
            fail(f"pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in re.findall(
                r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            ax, ay = turn(int(corners[0]), int(corners[1]))
            bx, by = turn(int(corners[2]), int(corners[3]))
            boxes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    if not boxes:
        fail(f"pin {name} has no shape")
    return boxes


def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west", (y0 + y1) / 2
    if x1 >= die[2]:
        return "east", (y0 + y1) / 2
    if y0 <= die[1]:
        return "south", (x0 + x1) / 2
    if y1 >= die[3]:
        return "north", (x0 + x1) / 2
    return None, None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


layout, out = sys.argv[1], sys.argv[2]
text = read_sections(layout)
pins_text = section(text, "PINS")
blockages_text = section(text, "BLOCKAGES")
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
count_match = re.match(r"PINS (\d+) ;", pins_text)
if not units_match or not die_match or not count_match:
    fail(f"no UNITS, DIEAREA or PINS section in {layout}")
units = int(units_match[1])
die = [int(value) for value in die_match.groups()]


def um(value):
    return f"{value / units:.3f}"


# Pins, signal and supply
statements = re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", pins_text, re.S | re.M)
if len(statements) != int(count_match[1]):
    fail(f"read {len(statements)} of the {count_match[1]} pins in {layout}")

signals = []
supplies = {}
for name, body in statements:
    use = re.search(r"\+ USE (\w+)", body)
    boxes = placed_boxes(body, name)
    if use and use[1] in ("POWER", "GROUND"):
        supplies[name] = boxes
        continue
    if len(boxes) != 1:
        fail(f"signal pin {name} has {len(boxes)} shapes")
    edge, position = edge_of(boxes[0], die)
    if edge is None:
        fail(f"signal pin {name} does not touch the die's edge")
    layer, x0, y0, x1, y1 = boxes[0]
    signals.append({"name": name, "edge": edge, "layer": layer, "position": position,
                    "shape": f"{um(x1 - x0)} x {um(y1 - y0)}"})
if not signals:
    fail(f"no signal pins in {layout}")

# Summary by edge
summary = []
for edge in EDGE_ORDER:
    on_edge = [pin for pin in signals if pin["edge"] == edge]
    if not on_edge:
        continue
    for layer in sorted({pin["layer"] for pin in on_edge}):
        group = [pin for pin in on_edge if pin["layer"] == layer]
        shapes = sorted({pin["shape"] for pin in group})
        axis = "y" if edge in ("west", "east") else "x"
        first = min(pin["position"] for pin in group)
        last = max(pin["position"] for pin in group)
        summary.append([edge, layer, str(len(group)), ", ".join(shapes), f"{axis} {um(first)} to {um(last)}"])

# Signal pins: one row per scalar, bus bits in runs of three or more at one
# pitch, and the other bits listed in rows of up to eight
ports = {}
for pin in signals:
    bit = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
    base, index = (bit[1], int(bit[2])) if bit else (pin["name"], None)
    ports.setdefault(base, []).append((index, pin))


def same_place(a, b):
    return a["edge"] == b["edge"] and a["layer"] == b["layer"]


def bus_rows(base, bits):
    bits = sorted(bits, key=lambda item: -item[0])
    rows = []
    pending = []

    def flush():
        if pending:
            high, low = pending[0][0], pending[-1][0]
            label = f"``{base}[{high}]``" if high == low else f"``{base}[{high}:{low}]``"
            rows.append((pending[0][1], label, ", ".join(um(pin["position"]) for _, pin in pending), ""))
            pending.clear()

    i = 0
    while i < len(bits):
        j = i + 1
        while (j < len(bits) and bits[j][0] == bits[j - 1][0] - 1 and same_place(bits[j][1], bits[i][1])
               and (j - i < 2 or bits[j][1]["position"] - bits[j - 1][1]["position"]
                    == bits[i + 1][1]["position"] - bits[i][1]["position"])):
            j += 1
        if j - i >= 3:
            flush()
            first, last = bits[i][1], bits[j - 1][1]
            pitch = abs(last["position"] - first["position"]) / (j - i - 1)
            rows.append((first, f"``{base}[{bits[i][0]}:{bits[j - 1][0]}]``",
                         f"{um(first['position'])} to {um(last['position'])}", um(pitch)))
            i = j
            continue
        if pending and (bits[i][0] != pending[-1][0] - 1 or not same_place(bits[i][1], pending[-1][1])
                        or len(pending) == LIST_ROW_BITS):
            flush()
        pending.append(bits[i])
        i += 1
    flush()
    return rows


rows = []
for base in sorted(ports, key=natural):
    entries = ports[base]
    if entries[0][0] is None:
        if len(entries) != 1:
            fail(f"port {base} has {len(entries)} pins")
        pin = entries[0][1]
        rows.append((pin, f"``{base}``", um(pin["position"]), ""))
    else:
        rows.extend(bus_rows(base, entries))
rows.sort(key=lambda row: EDGE_ORDER.index(row[0]["edge"]))
signal_rows = [[label, pin["edge"], pin["layer"], position, pitch] for pin, label, position, pitch in rows]

# Supply pins: the straps that run the whole height of the die, and their
# clearance to the reserved tracks, which are obstructions of the same height
reserved = []
for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages_text):
    if int(y0) <= die[1] and int(y1) >= die[3]:
        reserved.append((layer, int(x0), int(x1)))

supply_rows = []
for net in sorted(supplies):
    straps = sorted({box for box in supplies[net] if box[2] <= die[1] and box[4] >= die[3]}, key=lambda box: box[1])
    if not straps:
        fail(f"supply pin {net} has no shape over the die's height")
    layers = {box[0] for box in straps}
    widths = {box[3] - box[1] for box in straps}
    if len(layers) != 1 or len(widths) != 1:
        fail(f"supply pin {net} has straps of several layers or widths")
    layer = layers.pop()
    centres = [(box[1] + box[3]) / 2 for box in straps]
    steps = {round(b - a) for a, b in zip(centres, centres[1:])}
    if len(steps) > 1:
        fail(f"supply pin {net} has straps at pitches {sorted(steps)}")
    tracks = [(x0, x1) for track_layer, x0, x1 in reserved if track_layer == layer]
    if tracks:
        clearance = um(min(max(x0 - box[3], box[1] - x1) for box in straps for x0, x1 in tracks))
    else:
        clearance = "no reserved track"
    pitch = um(steps.pop()) if steps else ""
    supply_rows.append([net, layer, str(len(straps)), um(widths.pop()), f"{um(centres[0])} to {um(centres[-1])}",
                        pitch, f"{um(min(box[2] for box in straps))} to {um(max(box[4] for box in straps))}",
                        clearance])

with open(out, "w") as table:
    table.write(".. Generated by scripts/pin_table.py from the final DEF, do not edit.\n\n")
    table.write(list_table("Signal pins by edge",
                           ["Edge", "Layer", "Pins", "Pin shape, x by y (um)", "Pin centres along the edge (um)"],
                           summary))
    table.write("\n")
    table.write(list_table("Signal pins",
                           ["Pin", "Edge", "Layer", "Centre along the edge (um)", "Pitch (um)"],
                           signal_rows))
    table.write("\n")
    table.write(list_table("Supply pins",
                           ["Net", "Layer", "Straps", "Width (um)", "Centre x, first to last (um)", "Pitch (um)",
                            "y (um)", "Clearance to a reserved track (um)"],
                           supply_rows))
print(f"pin_table: {len(signals)} signal pins in {len(signal_rows)} rows, "
      f"{sum(len(supplies[net]) for net in supplies)} supply shapes of {', '.join(sorted(supplies))}")
