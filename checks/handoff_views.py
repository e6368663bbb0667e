"""Hand-off LEF, Liberty and netlist views of a level, held to its final DEF, to the flow's netlist
and to each other.

lef: the macro has the DEF's outline and signal ports, supply pins on the level's supply layer, and
obstructions on the routing layers (Metal1 to Metal5 unless named).
netlist: a netlist written from the DEF connects every instance as the flow's own netlist does.
lib: one view per corner, each from a session that read that corner's libraries alone, with the
DEF's ports, and slower at slow than at typical and at typical than at fast.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from pin_edges import def_pins  # noqa: E402

CORNER_ORDER = ("slow", "typ", "fast")


def signal_ports(def_file):
    units, die, pins = def_pins(def_file)
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, {name for name, pin in pins.items() if not pin["supply"]}


def lef_faults(lef_file, macro, supply_layer, obstruction_layers, def_file):
    text = Path(lef_file).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.S | re.M)
    if not body:
        return [f"{lef_file} has no MACRO {macro}"]
    body = body.group(1)
    faults = []
    size, ports = signal_ports(def_file)
    found = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not found or abs(float(found.group(1)) - size[0]) > 0.001 or abs(float(found.group(2)) - size[1]) > 0.001:
        faults.append(f"SIZE {found.groups() if found else 'missing'}, the DEF's die is {size[0]} x {size[1]} um")
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply, "")
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        if f"USE {use} ;" not in pin or layers != {supply_layer} or "RECT" not in pin:
            faults.append(f"supply pin {supply}: use {use} on {supply_layer} expected, found layers {sorted(layers) or 'none'}")
    signals = {name for name, pin in pins.items() if "USE SIGNAL" in pin or "USE CLOCK" in pin}
    if signals != ports:
        faults.append(f"signal pins differ from the DEF's ports: missing {sorted(ports - signals)[:5]}, extra {sorted(signals - ports)[:5]}")
    empty = sorted(name for name in signals if "RECT" not in pins[name])
    if empty:
        faults.append(f"{len(empty)} signal pins without a shape: {empty[:5]}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    covered = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in obstruction_layers if layer not in covered]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")
    return faults


def groups(text, name):
    """Bodies of every Liberty group of this name, at any depth."""
    bodies = []
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                bodies.append(text[match.end():match.end() + brace.start()])
                break
    return bodies


def table_values(body):
    numbers = " ".join(re.findall(r"values\s*\((.*?)\);", body, re.S))
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", numbers)]


def longest_arc(text, timing_type, tables):
    """Largest table value of the named tables in every arc of one timing type."""
    values = []
    for arc in groups(text, "timing"):
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", arc):
            for table in tables:
                for body in groups(arc, table):
                    values += table_values(body)
    return max(values) if values else None


def lib_faults(level, views, logs, def_file):
    faults = []
    _, ports = signal_ports(def_file)
    figures = {}
    for corner in CORNER_ORDER:
        text = Path(views[corner]).read_text()
        if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
            faults.append(f"{views[corner]} is not library {level}_{corner}")
        pins = set(re.findall(r'^\s*pin\s*\("?([^")]+)"?\)', text, re.M))
        buses = set(re.findall(r'^\s*bus\s*\("?([^")]+)"?\)', text, re.M))
        bits = {name for name in ports if re.sub(r"\[\d+\]$", "", name) in buses}
        if ports - pins - bits:
            faults.append(f"{views[corner]} lacks ports {sorted(ports - pins - bits)[:5]}")
        read = re.findall(r"(\S+\.lib)\b", Path(logs[corner]).read_text())
        other = sorted({path for path in read if not re.search(rf"_{corner}[_.]", Path(path).name)})
        if not read:
            faults.append(f"{logs[corner]} names no Liberty file read")
        if other:
            faults.append(f"the {corner} session read other corners' views: {other[:3]}")
        figures[corner] = (longest_arc(text, "rising_edge", ("cell_rise", "cell_fall")),
                           longest_arc(text, "max_clock_tree_path", ("cell_rise", "cell_fall")))
        if None in figures[corner]:
            faults.append(f"{views[corner]} has no clock-to-output or clock tree arc")
    for index, label in ((0, "clock-to-output"), (1, "clock tree path")):
        values = [figures[corner][index] for corner in CORNER_ORDER]
        if None not in values:
            print(f"FIGURE {level} longest {label}: " + ", ".join(f"{corner} {value:.3f} ns" for corner, value in zip(CORNER_ORDER, values)))
            if not values[0] > values[1] > values[2]:
                faults.append(f"{label} does not fall from slow to typ to fast: {values}")
    return faults


def statements(netlist):
    """Verilog statements with their port connections sorted, so that order does not count."""
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", Path(netlist).read_text()), flags=re.S)
    found = Counter()
    for statement in text.split(";"):
        words = " ".join(statement.split())
        if not words:
            continue
        connections = re.findall(r"\.\w+\s?\((?:\{[^}]*\}|[^()]*)\)", words)
        if connections:
            words = words.split(" (", 1)[0] + " " + " ".join(sorted(connections))
        found[words] += 1
    return found


def netlist_faults(netlist, reference):
    written, flow = statements(netlist), statements(reference)
    missing, extra = flow - written, written - flow
    faults = [f"missing: {line[:150]}" for line in list(missing)[:5]] + [f"extra: {line[:150]}" for line in list(extra)[:5]]
    if faults:
        faults.append(f"{sum(missing.values())} statements of {reference} missing, {sum(extra.values())} extra")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=("lef", "lib", "netlist"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--reference")
    parser.add_argument("--lef")
    parser.add_argument("--supply-layer")
    parser.add_argument("--obstruction-layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=LOG")
    arguments = parser.parse_args()

    if arguments.kind == "netlist":
        faults = netlist_faults(arguments.netlist, arguments.reference)
        subject = f"{arguments.netlist} against {arguments.reference}"
    elif arguments.kind == "lef":
        faults = lef_faults(arguments.lef, arguments.level, arguments.supply_layer,
                            arguments.obstruction_layers.split(","), arguments.def_file)
        subject = arguments.lef
    else:
        views = dict(entry.split("=", 1) for entry in arguments.view)
        logs = dict(entry.split("=", 1) for entry in arguments.log)
        if set(views) != set(CORNER_ORDER) or set(logs) != set(CORNER_ORDER):
            sys.exit(f"FAIL a view and a log are needed at each of {', '.join(CORNER_ORDER)}")
        faults = lib_faults(arguments.level, views, logs, arguments.def_file)
        subject = f"{arguments.level} Liberty views"
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {subject}: {len(faults)} faults")
        return 1
    print(f"PASS {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
