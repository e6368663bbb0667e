#!/usr/bin/env python3
"""Footprint of two LEF abstracts of one macro compared: size, class, and every signal pin's
name, direction, layer and shapes. Supply pins count by name, layer and shapes as well.
Obstructions may differ. Prints PASS or FAIL lines; exits 1 on any difference, and on a file that
holds no such macro.

Usage: lef_footprint.py MACRO REFERENCE.lef OTHER.lef
"""
import re
import sys


def footprint(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    m = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not m:
        sys.exit(f"FAIL: {path} has no macro {macro}")
    body = m.group(1)
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(.*?)\s*;", body, re.M)
    pins = {}
    for p in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = p.group(1), p.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] or words[:1] == ["POLYGON"]:
                shapes.append((layer, " ".join(words).rstrip(" ;")))
        pins[name] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    return (size.group(1) if size else None, klass.group(1) if klass else None, pins)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    macro, reference, other = sys.argv[1:]
    size_a, class_a, pins_a = footprint(reference, macro)
    size_b, class_b, pins_b = footprint(other, macro)
    faults = []
    if size_a != size_b:
        faults.append(f"size {size_a} against {size_b}")
    if class_a != class_b:
        faults.append(f"class {class_a} against {class_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append(f"pin {name} missing")
        elif name not in pins_a:
            faults.append(f"pin {name} added")
        elif pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} differs")
    print(f"FIGURE footprint_pins {len(pins_b)} of {len(pins_a)}, size {size_b}")
    for fault in faults[:20]:
        print(f"FAIL: {macro}: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} differences between {reference} and {other}")
        sys.exit(1)
    print(f"PASS {macro}: {other} has the footprint of {reference}")


if __name__ == "__main__":
    main()
