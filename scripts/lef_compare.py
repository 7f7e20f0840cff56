#!/usr/bin/env python3
"""Compare the abstract of a layout with a reference abstract: outline, and
every signal and supply pin with its order, direction, use and shapes."""

import re
import sys


def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef_compare: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size or not origin:
        sys.exit(f"lef_compare: {path} gives no SIZE or ORIGIN for {name}")
    pins = []
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        if not shapes:
            sys.exit(f"lef_compare: pin {pin} of {path} has no shape")
        pins.append((pin, direction and direction.group(1), use and use.group(1), sorted(shapes)))
    if not pins:
        sys.exit(f"lef_compare: {path} has no pins")
    return name, (origin.groups(), size.groups()), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef LAYOUT.lef")
    reference, layout = sys.argv[1:]
    ref_name, ref_outline, ref_pins = read_macro(reference)
    new_name, new_outline, new_pins = read_macro(layout)

    faults = []
    if ref_name != new_name:
        faults.append(f"macro {new_name}, reference {ref_name}")
    if ref_outline != new_outline:
        faults.append(f"outline (origin, size) {new_outline}, reference {ref_outline}")
    ref_order = [pin[0] for pin in ref_pins]
    new_order = [pin[0] for pin in new_pins]
    if ref_order != new_order:
        missing = sorted(set(ref_order) - set(new_order))
        extra = sorted(set(new_order) - set(ref_order))
        faults.append(f"pin order differs; missing {missing[:5]}, extra {extra[:5]}")
    new_by_name = {pin[0]: pin for pin in new_pins}
    for pin in ref_pins:
        other = new_by_name.get(pin[0])
        if other is None:
            continue
        for label, index in (("direction", 1), ("use", 2), ("shapes", 3)):
            if pin[index] != other[index]:
                faults.append(f"pin {pin[0]}: {label} {other[index]}, reference {pin[index]}")

    print(f"lef_compare: {layout} against {reference}: outline {' x '.join(new_outline[1])} um, "
          f"{len(new_pins)} pins")
    for fault in faults[:20]:
        print(f"lef_compare: {fault}")
    if faults:
        sys.exit(f"lef_compare: {len(faults)} differences")
    print("lef_compare: same outline, pins, pin order, directions and shapes")


if __name__ == "__main__":
    main()
