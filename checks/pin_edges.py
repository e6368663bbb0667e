"""Every signal port of a level's DEF on the die edge that the level's floorplan plan gives it."""

import argparse
import fnmatch
import re
import shutil
import sys
import tempfile
from pathlib import Path

EDGES = ("south", "north", "west", "east")


def planned_edges(plan_file):
    """(pattern, edge) pairs from the plan's place_pin_row calls, in the order they stand."""
    text = re.sub(r"\\\n\s*", " ", Path(plan_file).read_text())
    variables = {}
    for name, patterns in re.findall(r"set\s+(\w+)\s+\[ports_of\s+\{([^}]*)\}\]", text):
        variables[name] = patterns.split()
    rows = []
    for ports, edge in re.findall(r"place_pin_row\s+(\[ports_of\s+\{[^}]*\}\]|\$\w+)\s+(\w+)", text):
        if ports.startswith("$"):
            if ports[1:] not in variables:
                sys.exit(f"{plan_file}: place_pin_row takes {ports}, which is not a port list")
            patterns = variables[ports[1:]]
        else:
            patterns = re.search(r"\{([^}]*)\}", ports).group(1).split()
        if edge not in EDGES:
            sys.exit(f"{plan_file}: place_pin_row on an unknown edge {edge}")
        rows.extend((pattern, edge) for pattern in patterns)
    if not rows:
        sys.exit(f"{plan_file}: no place_pin_row calls found")
    return rows


def def_pins(def_file):
    """Die box, and the centre of each signal port's first shape, in database units."""
    units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = {"name": words[1], "supply": "POWER" in words or "GROUND" in words, "rect": None, "at": None}
                pins[words[1]] = current
            elif in_pins and current and "LAYER" in words and current["rect"] is None:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                current["rect"] = numbers[:4]
                current["layer"] = words[words.index("LAYER") + 1]
            elif in_pins and current and ("PLACED" in words or "FIXED" in words):
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                current["at"] = (numbers[0], numbers[1], words[-2])
    if units is None or die is None or not pins:
        sys.exit(f"{def_file}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def centre(pin):
    x0, y0, x1, y1 = pin["rect"]
    x, y, orientation = pin["at"]
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    turned = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
              "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}
    dx, dy = turned[orientation]
    return x + dx, y + dy


def nearest_edge(point, die):
    x, y = point
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(EDGES, key=lambda edge: distances[edge])


def pattern_matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def check(def_file, plan_file):
    """Ports off their planned edge, or with no plan, as lines; and the number of ports checked."""
    rows = planned_edges(plan_file)
    units, die, pins = def_pins(def_file)
    faults = []
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin["supply"]:
            continue
        if pin["rect"] is None or pin["at"] is None:
            faults.append(f"{name} has no placed shape")
            continue
        wanted = {edge for pattern, edge in rows if pattern_matches(name, pattern)}
        if len(wanted) != 1:
            faults.append(f"{name} has {'no planned edge' if not wanted else 'edges ' + ' '.join(sorted(wanted))} in {plan_file}")
            continue
        checked += 1
        point = centre(pin)
        found = nearest_edge(point, die)
        if found not in wanted:
            faults.append(f"{name} on the {found} edge at ({point[0] / units:.3f}, {point[1] / units:.3f}) um, planned {wanted.pop()}")
    return faults, checked


def run(def_file, plan_file):
    faults, checked = check(def_file, plan_file)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL pin edges of {def_file}: {len(faults)} of {checked + len(faults)} ports off their plan")
        return 1
    print(f"PASS pin edges of {def_file}: {checked} ports on the edges of {plan_file}")
    return 0


def self_test(def_file, plan_file, port, work):
    """A copy of the DEF with one port moved to the opposite edge must fail, naming only that port."""
    units, die, pins = def_pins(def_file)
    if port not in pins or pins[port]["at"] is None:
        sys.exit(f"self-test: {port} is not a placed port of {def_file}")
    x, y, _ = pins[port]["at"]
    edge = nearest_edge(centre(pins[port]), die)
    moved = {"south": (x, die[3] - (y - die[1])), "north": (x, die[1] + (die[3] - y)),
             "west": (die[2] - (x - die[0]), y), "east": (die[0] + (die[2] - x), y)}[edge]
    copy = Path(work) / "moved_pin.def"
    Path(work).mkdir(parents=True, exist_ok=True)
    with open(def_file) as source, open(copy, "w") as target:
        inside = False
        for line in source:
            words = line.split()
            if words[:2] == ["-", port]:
                inside = True
            elif inside and ("PLACED" in words or "FIXED" in words):
                line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {moved[0]} {moved[1]} )", line, count=1)
                inside = False
            target.write(line)
    print(f"self-test: {port} moved from the {edge} edge to ({moved[0] / units:.3f}, {moved[1] / units:.3f}) um in {copy}")
    faults, _ = check(copy, plan_file)
    for fault in faults:
        print(f"  {fault}")
    if len(faults) == 1 and faults[0].startswith(f"{port} on the "):
        print(f"PASS self-test: the moved DEF fails on {port} alone")
        return 0
    print("FAIL self-test: the moved DEF did not fail on that port alone")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--self-test", metavar="PORT", help="move PORT in a copy of the DEF and expect exactly that fault")
    parser.add_argument("--work", default=None, help="folder for the self-test's copy")
    arguments = parser.parse_args()
    if arguments.self_test:
        work = arguments.work or tempfile.mkdtemp()
        status = self_test(arguments.def_file, arguments.plan, arguments.self_test, work)
        if arguments.work is None:
            shutil.rmtree(work)
        return status
    return run(arguments.def_file, arguments.plan)


if __name__ == "__main__":
    sys.exit(main())
