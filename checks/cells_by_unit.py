"""Cells of the top level by unit, from its synthesized netlists, and what the layout flow added."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict


class ParseError(Exception):
    pass


# Units by instance path, where the deepest matching instance wins. A path joins instance names
# with dots, as the flat netlist names its registers. Only a group of several units shows flat
# cell counts, because a cell without a name is assigned by connection and the twiddle table, for
# one, has no register of its own to name it.
UNITS = [
    ("dc_fifo", "dc_fifo", ["u_dc_fifo"]),
    ("pfb, own logic", "pfb", ["u_pfb"]),
    ("pfb_multiply", "pfb", ["u_pfb.u_multiply_*"]),
    ("SRAM wrappers", "pfb", ["u_pfb.g_history[[]*[]].u_history", "u_pfb.u_coef_even", "u_pfb.u_coef_odd"]),
    ("fft, own logic", "fft", ["u_fft"]),
    ("fft_twiddle", "fft", ["u_fft.u_twiddle"]),
    ("fft_multiply", "fft", ["u_fft.u_multiply_*"]),
    ("SRAM wrapper", "fft", ["u_fft.u_frame_buffer"]),
    ("bin_dealer", "bin_dealer", ["u_bin_dealer"]),
    ("merger", "merger", ["u_merger"]),
    ("reg_bridge", "reg_bridge", ["u_reg_bridge"]),
    ("reg_file", "reg_file", ["u_reg_file"]),
    ("bin lanes", "reg_slice", ["g_partition[[]*[]].g_lane[[]*[]].u_slice"]),
    ("channel streams", "reg_slice", ["g_partition[[]*[]].g_channel[[]*[]].u_slice"]),
    ("register requests", "reg_slice", ["g_partition[[]*[]].g_register[[]*[]].u_request_slice"]),
    ("register responses", "reg_slice", ["g_partition[[]*[]].g_register[[]*[]].u_response_slice"]),
    ("reset synchronizers", "reset synchronizers",
     ["u_core_reset_sync", "u_dc_reset_sync", "u_rg_reset_sync", "g_partition_reset[[]*[]].u_reset_sync",
      "u_dc_fifo.u_core_reset_dc", "u_dc_fifo.u_dc_reset_core"]),
]
GLUE = "top level, outside the units"
SHARED = "shared by several units"
GROUP_OF = {name: group for name, group, _ in UNITS}
GROUP_OF[GLUE] = GLUE
GROUP_OF[SHARED] = SHARED


def unit_of(path):
    """Unit of a cell or module instance by its path."""
    best = None
    for name, _, patterns in UNITS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(path, pattern) or fnmatch.fnmatchcase(path, pattern + ".*"):
                if best is None or pattern.count(".") > best[1]:
                    best = (name, pattern.count("."))
    return best[0] if best else None


def is_unit_instance(path):
    return any(fnmatch.fnmatchcase(path, pattern) for _, _, patterns in UNITS for pattern in patterns)


# Liberty: area, pin directions and whether a cell holds state

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.sequential = False


def read_liberty(path, cells):
    text = open(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    stack = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 2 < count and tokens[index + 1] == ":":
            # the semicolon after a simple attribute is optional
            attribute(stack, token, tokens[index + 2].strip('"'))
            index += 4 if index + 3 < count and tokens[index + 3] == ";" else 3
        elif index + 1 < count and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            following = tokens[end + 1] if end + 1 < count else ";"
            if following == "{":
                stack.append(group(stack, token, arguments, cells))
                index = end + 2
            else:
                index = end + 2 if following == ";" else end + 1
        else:
            raise ParseError(f"{path}: unexpected '{token}' at token {index}")
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")


def group(stack, kind, arguments, cells):
    parent = stack[-1] if stack else {"kind": None}
    if kind == "cell":
        cell = LibraryCell(arguments[0])
        cells[cell.name] = cell
        return {"kind": "cell", "cell": cell}
    if kind in ("ff", "latch", "ff_bank", "latch_bank") and parent["kind"] == "cell":
        parent["cell"].sequential = True
    if kind in ("pin", "bus") and parent["kind"] == "cell":
        return {"kind": "pin", "cell": parent["cell"], "pin": arguments[0]}
    if kind == "pin" and parent["kind"] == "pin":
        return {"kind": "pin", "cell": parent["cell"], "pin": parent["pin"]}
    return {"kind": "other"}


def attribute(stack, name, value):
    if not stack:
        return
    group = stack[-1]
    if group["kind"] == "cell" and name == "area":
        group["cell"].area = float(value)
    elif group["kind"] == "pin" and name == "direction":
        group["cell"].directions.setdefault(group["pin"], value)


# Structural Verilog as synthesis and the layout write it: declarations and instances, no assigns

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    leftover = VERILOG_TOKEN.sub(" ", text).split()
    if leftover:
        raise ParseError(f"{path}: unread text such as {leftover[:3]}")
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise ParseError(f"{path}: expected module, found '{tokens[position]}'")
        module, position = read_module(tokens, position + 1, path)
        modules[module.name] = module
    return modules


def read_module(tokens, position, path):
    module = Module(unescape(tokens[position]))
    position += 1
    if tokens[position] == "(":
        end = tokens.index(")", position)
        module.ports = [unescape(word) for word in tokens[position + 1:end] if word != ","]
        position = end + 1
    if tokens[position] != ";":
        raise ParseError(f"{path}: module {module.name}: header not closed")
    position += 1
    while tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        word = statement[0]
        if word in ("input", "output", "inout", "wire"):
            width, names = declaration(statement[1:], path, module.name)
            for name in names:
                module.widths[name] = width
                if word != "wire":
                    module.directions[name] = word
        elif word in ("assign", "reg", "parameter", "localparam"):
            raise ParseError(f"{path}: module {module.name}: '{word}' is not read")
        else:
            module.instances.append(instance(statement, path, module.name))
    return module, position + 1


def declaration(words, path, module):
    width = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise ParseError(f"{path}: module {module}: range {' '.join(words[:5])}")
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    return width, [unescape(word) for word in words if word != ","]


def instance(words, path, module):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise ParseError(f"{path}: module {module}: '{' '.join(words[:6])} ...' is not an instance")
    kind, name = unescape(words[0]), unescape(words[1])
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise ParseError(f"{path}: {module}.{name}: pins by order are not read")
        start = cursor = position + 3
        depth = 0
        while words[cursor] != ")" or depth:
            depth += {"(": 1, ")": -1}.get(words[cursor], 0)
            cursor += 1
        pins[unescape(words[position + 1])] = words[start:cursor]
        position = cursor + 1
    return kind, name, pins


def constant_bits(word):
    size, _, rest = word.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = format(int(digits), "b")
    else:
        value = "".join(digit.lower() * step if digit in "xXzZ?" else format(int(digit, 16), f"0{step}b")
                        for digit in digits)
    width = int(size) if size else len(value)
    return ["1'b" + bit for bit in value.rjust(width, "0")[-width:]]


def bits_of(words, widths, where):
    """Bits of a pin expression, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif "'" in word or word.isdigit():
            bits.extend(constant_bits(word if "'" in word else "'d" + word))
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "[":
            name = unescape(word)
            if words[position + 3] == "]":
                bits.append(f"{name}[{words[position + 2]}]")
                position += 4
            elif words[position + 3] == ":" and words[position + 5] == "]":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                position += 6
            else:
                raise ParseError(f"{where}: index {' '.join(words[position:position + 4])}")
        else:
            name = unescape(word)
            width = widths.get(name)
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            position += 1
    return bits


# A flat netlist as a graph of net bits

class Graph:
    def __init__(self, module, library, path):
        self.module = module
        self.kinds = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port in module.ports:
            for bit in bits_of([port], module.widths, path):
                if module.directions.get(port) == "input":
                    self.drivers[bit] = ("port", port)
                else:
                    self.loads[bit].append(("port", port))
        for kind, name, pins in module.instances:
            cell = library.get(kind)
            if cell is None:
                raise ParseError(f"{path}: cell {kind} of {name} is in no library")
            if name in self.kinds:
                raise ParseError(f"{path}: two instances named {name}")
            self.kinds[name] = kind
            for pin, words in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise ParseError(f"{path}: {kind} has no pin {pin} ({name})")
                for bit in bits_of(words, module.widths, f"{path}: {name}.{pin}"):
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            raise ParseError(f"{path}: net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                        self.outputs[name].append(bit)
                    else:
                        self.loads[bit].append((name, pin))
                        self.inputs[name].append((bit, pin))


def is_macro(cell):
    return cell.area is not None and cell.area > 10000


def attribute_flat(graph, library):
    """Unit of every cell of the flat netlist. Registers and macros carry their path in their
    names. Any other cell takes the one unit whose named cells its outputs reach, or else the one
    unit whose named cells drive it."""
    named = {}
    for name, kind in graph.kinds.items():
        unit = unit_of(name)
        if library[kind].sequential and not is_macro(library[kind]) and unit is None:
            raise ParseError(f"register {name} belongs to no unit")
        if unit is not None or library[kind].sequential or is_macro(library[kind]):
            named[name] = unit or GLUE
    sys.setrecursionlimit(200000)
    reach_memo = {}
    feed_memo = {}

    def reach(name):
        if name not in reach_memo:
            reach_memo[name] = frozenset()
            found = set()
            for bit in graph.outputs[name]:
                for sink, _ in graph.loads[bit]:
                    if sink != "port":
                        found |= {named[sink]} if sink in named else reach(sink)
            reach_memo[name] = frozenset(found)
        return reach_memo[name]

    def feed(name):
        if name not in feed_memo:
            feed_memo[name] = frozenset()
            found = set()
            for bit, _ in graph.inputs[name]:
                source = graph.drivers.get(bit)
                if source is not None and source[0] != "port":
                    found |= {named[source[0]]} if source[0] in named else feed(source[0])
            feed_memo[name] = frozenset(found)
        return feed_memo[name]

    units = {}
    for name in graph.kinds:
        if name in named:
            units[name] = named[name]
            continue
        reached = reach(name) - {GLUE}
        fed = feed(name) - {GLUE}
        if len(reached) == 1:
            units[name] = next(iter(reached))
        elif len(fed) == 1:
            units[name] = next(iter(fed))
        elif not reached and not fed:
            units[name] = GLUE
        else:
            units[name] = SHARED
    return units


def unobservable(graph, library):
    """Cells from which no path leads to an output port or a macro pin."""
    pending = [bit for bit, sinks in graph.loads.items()
               if any(sink == "port" or is_macro(library[graph.kinds[sink]]) for sink, _ in sinks)]
    observed = set()
    while pending:
        source = graph.drivers.get(pending.pop())
        if source is None or source[0] == "port" or source[0] in observed:
            continue
        observed.add(source[0])
        pending.extend(bit for bit, _ in graph.inputs[source[0]])
    return sorted(name for name, kind in graph.kinds.items()
                  if name not in observed and not is_macro(library[kind]))


def twin_registers(graph, library):
    """Registers of one kind whose inputs are on the same nets, beyond the first of each set."""
    sets = defaultdict(list)
    for name, kind in graph.kinds.items():
        if library[kind].sequential and not is_macro(library[kind]):
            sets[(kind, tuple(sorted((pin, bit) for bit, pin in graph.inputs[name])))].append(name)
    return [sorted(names) for names in sets.values() if len(names) > 1]


def load_enables(graph, library):
    """Registers behind a clock gate, and registers whose output comes back to their data input
    within two cells, which is how a load enable without a clock gate is built."""
    gated = set()
    held = set()
    for name, kind in graph.kinds.items():
        cell = library[kind]
        if not cell.sequential or is_macro(cell):
            continue
        pins = {pin: bit for bit, pin in graph.inputs[name]}
        clock = graph.drivers.get(pins.get("CLK"))
        if clock and clock[0] != "port" and re.match(r"sg13g2_[a-z]*lgcp", graph.kinds[clock[0]]):
            gated.add(name)
        outputs = set(graph.outputs[name])
        level = [pins.get("D")]
        for _ in range(2):
            sources = [graph.drivers.get(bit) for bit in level]
            cells = [source[0] for source in sources if source and source[0] != "port"
                     and not library[graph.kinds[source[0]]].sequential]
            level = [bit for cell in cells for bit, _ in graph.inputs[cell]]
            if outputs & set(level):
                held.add(name)
                break
    return gated, held


def buffer_tree(graph, port, pattern):
    """Buffers and inverters behind a port, and the other pins they reach."""
    buffers = set()
    pins = []
    pending = [bit for bit, source in graph.drivers.items() if source == ("port", port)]
    while pending:
        for sink, pin in graph.loads.get(pending.pop(), []):
            if sink == "port":
                continue
            if re.fullmatch(pattern, graph.kinds[sink]):
                if sink not in buffers:
                    buffers.add(sink)
                    pending.extend(graph.outputs[sink])
            else:
                pins.append((sink, pin))
    return buffers, pins


# Flow's additions by the names the layout stages give them

ADDITIONS = [
    ("scan lockup latches", ["scan_lockup_*"]),
    ("spare-cell clusters", ["spare_*"]),
    ("clock tree buffers and root delay", ["clkbuf_*", "*_clk_delay_*"]),
    ("hold repair", ["hold*"]),
    ("setup, slew and load repair", ["rebuffer*", "fanout*", "load_slew*", "max_cap*", "max_length*",
                                     "input*", "output*", "remap*"]),
    ("tie cells at SRAM pins", ["*.u_macro_*"]),
    ("decap", ["DECAP_*"]),
    ("antenna diodes", ["*diode*"]),
]


def addition_of(name):
    for label, patterns in ADDITIONS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


# Tables in reStructuredText

def number(value):
    return f"{value:,.0f}" if value != "" else ""


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {value}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once per file")
    parser.add_argument("--kept", required=True, help="netlist of the synthesis that keeps every module")
    parser.add_argument("--flat", required=True, help="netlist of the flow's flat synthesis")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME=NETLIST of a partition, for its inputs that drive nothing")
    parser.add_argument("--details", required=True, help="file for the lists behind the summary")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.lib:
        read_liberty(path, library)
    kept_modules = read_verilog(arguments.kept)
    flat_modules = read_verilog(arguments.flat)
    final_modules = read_verilog(arguments.final)
    for modules, path in ((kept_modules, arguments.kept), (flat_modules, arguments.flat), (final_modules, arguments.final)):
        if arguments.top not in modules:
            raise ParseError(f"{path}: no module {arguments.top}")
    if len(flat_modules) != 1 or len(final_modules) != 1:
        raise ParseError("the flat and final netlists must hold the top alone")

    # kept modules: every leaf cell under its instance path
    kept = defaultdict(lambda: [0, 0, 0.0])
    macros = defaultdict(lambda: [0, 0.0, 0, 0.0])
    instances = Counter()
    buffers_kept = Counter()

    def walk(module, prefix):
        for kind, name, _ in module.instances:
            path = prefix + name
            if kind in kept_modules:
                if is_unit_instance(path):
                    instances[unit_of(path)] += 1
                walk(kept_modules[kind], path + ".")
                continue
            cell = library.get(kind)
            if cell is None or cell.area is None:
                raise ParseError(f"{arguments.kept}: cell {kind} of {path} has no area in the libraries")
            if is_macro(cell):
                macros[kind][0] += 1
                macros[kind][1] += cell.area
                continue
            row = kept[unit_of(path) or GLUE]
            row[0] += 1
            row[1] += cell.sequential
            row[2] += cell.area

    walk(kept_modules[arguments.top], "")

    # flat synthesis: registers by name, other cells by connection
    flat_graph = Graph(flat_modules[arguments.top], library, arguments.flat)
    units = attribute_flat(flat_graph, library)
    flat = defaultdict(lambda: [0, 0, 0.0, 0])
    for name, kind in flat_graph.kinds.items():
        cell = library[kind]
        if cell.area is None:
            raise ParseError(f"{arguments.flat}: cell {kind} has no area in the libraries")
        if is_macro(cell):
            macros[kind][2] += 1
            macros[kind][3] += cell.area
            continue
        row = flat[units[name]]
        row[0] += 1
        row[1] += cell.sequential
        row[2] += cell.area
        row[3] += bool(re.match(r"sg13g2_(buf|tie)", kind))

    # table by unit, a group row above the units of a group
    rows = []
    order = [name for name, _, _ in UNITS] + [GLUE, SHARED]
    groups = []
    for unit in order:
        if GROUP_OF[unit] not in groups:
            groups.append(GROUP_OF[unit])
    for group in groups:
        members = [unit for unit in order if GROUP_OF[unit] == group]
        kept_sum = [sum(kept[unit][column] for unit in members) for column in range(3)]
        flat_sum = [sum(flat[unit][column] for unit in members) for column in range(4)]
        count = sum(instances[unit] for unit in members)
        rows.append([group if len(members) == 1 else f"**{group}**", number(count) if count else "-",
                     number(kept_sum[0]), number(kept_sum[1]), number(kept_sum[2]),
                     number(flat_sum[0]), number(flat_sum[1]), number(flat_sum[3]), number(flat_sum[2])])
        if len(members) > 1:
            for unit in members:
                rows.append([unit, number(instances[unit]), number(kept[unit][0]), number(kept[unit][1]),
                             number(kept[unit][2]), "", number(flat[unit][1]), "", ""])
    kept_total = [sum(row[column] for row in kept.values()) for column in range(3)]
    flat_total = [sum(row[column] for row in flat.values()) for column in range(4)]
    rows.append(["standard cells", "", number(kept_total[0]), number(kept_total[1]), number(kept_total[2]),
                 number(flat_total[0]), number(flat_total[1]), number(flat_total[3]), number(flat_total[2])])
    for kind in sorted(macros):
        count, area, flat_count, flat_area = macros[kind]
        rows.append([f"``{kind}``", "", number(count), "", number(area), number(flat_count), "", "", number(flat_area)])
    rows.append(["all cells", "", number(kept_total[0] + sum(row[0] for row in macros.values())), "", "",
                 number(flat_total[0] + sum(row[2] for row in macros.values())), "", "", ""])
    print(list_table(["unit", "instances", "cells", "registers", "area (um2)", "flat cells", "flat registers",
                      "flat buffers and ties", "flat area (um2)"], rows))
    print()

    # registers by name against the kept modules
    differing = [unit for unit in order if kept[unit][1] != flat[unit][1]]
    register_area = sum(library[kind].area for kind in flat_graph.kinds.values()
                        if library[kind].sequential and not is_macro(library[kind]))
    print(f"flat register area: {register_area:,.0f} of {flat_total[2]:,.0f} um2 of standard cells")
    print(f"registers: kept modules {kept_total[1]}, flat {flat_total[1]}; units that differ: "
          f"{'; '.join(differing) if differing else 'none'}")

    # what nothing observes, twin registers, ports without use
    dead = unobservable(flat_graph, library)
    twins = twin_registers(flat_graph, library)
    module = flat_modules[arguments.top]
    unread = [bit for port in module.ports if module.directions[port] == "input"
              for bit in bits_of([port], module.widths, port) if not flat_graph.loads.get(bit)]
    print(f"flat cells from which no path reaches an output port or a macro pin: {len(dead)}")
    print(f"flat registers on the same input nets as another: {sum(len(names) - 1 for names in twins)} "
          f"in {len(twins)} sets")
    print(f"flat input port bits that drive nothing: {len(unread)} ({', '.join(unread) if unread else 'none'})")
    gated, held = load_enables(flat_graph, library)
    held_units = Counter(units[name] for name in held)
    print(f"flat registers behind a clock gate: {len(gated)}; registers that hold their value through gates "
          f"in front of their data input: {len(held)} "
          f"({'; '.join(f'{unit} {count}' for unit, count in held_units.most_common())})")
    for partition in arguments.partition:
        name, _, path = partition.partition("=")
        modules = read_verilog(path)
        if name not in modules:
            raise ParseError(f"{path}: no module {name}")
        graph = Graph(modules[name], library, path)
        unread = [bit for port in graph.module.ports if graph.module.directions[port] == "input"
                  for bit in bits_of([port], graph.module.widths, port) if not graph.loads.get(bit)]
        print(f"{name} input port bits that drive nothing inside it: {len(unread)} "
              f"({', '.join(unread) if unread else 'none'})")
    print()

    # final netlist against the flat one
    final_graph = Graph(final_modules[arguments.top], library, arguments.final)
    synthesized = flat_graph.kinds
    finished = final_graph.kinds
    scan_buffers, scan_pins = buffer_tree(final_graph, "scan_en", r"sg13g2_(buf|inv)_\d+")
    added = defaultdict(lambda: [0, 0.0])
    scan_stages = Counter()
    unknown = []
    for name, kind in finished.items():
        if name in synthesized:
            continue
        label = "scan_en buffer tree" if name in scan_buffers else addition_of(name)
        if name in scan_buffers:
            scan_stages[addition_of(name)] += 1
        if label is None:
            unknown.append(name)
            continue
        added[label][0] += 1
        added[label][1] += library[kind].area
    if unknown:
        raise ParseError(f"{arguments.final}: {len(unknown)} added cells of no known kind, such as {unknown[:3]}")
    changed = [name for name, kind in finished.items() if name in synthesized and kind != synthesized[name]]
    swapped = [name for name in changed if library[finished[name]].sequential]
    resized = [name for name in changed if not library[finished[name]].sequential]
    removed = [name for name in synthesized if name not in finished]

    def area_change(names):
        return sum(library[finished[name]].area - library[synthesized[name]].area for name in names)

    removed_area = sum(library[synthesized[name]].area for name in removed)
    test_rows = [
        ["registers swapped for scan flops (scan multiplexer inside the cell)", number(len(swapped)), "0",
         number(area_change(swapped))],
        ["scan lockup latches with their tie cells", "", number(added["scan lockup latches"][0]),
         number(added["scan lockup latches"][1])],
        ["scan_en buffer tree", "", number(added["scan_en buffer tree"][0]), number(added["scan_en buffer tree"][1])],
    ]
    other_rows = [["synthesized cells resized by repair", number(len(resized)), "0", number(area_change(resized))],
                  ["synthesized cells removed by repair", number(len(removed)), number(-len(removed)),
                   number(-removed_area)]]
    for label, _ in ADDITIONS:
        if label != "scan lockup latches":
            other_rows.append([label, "", number(added[label][0]), number(added[label][1])])
    total_added = sum(count for count, _ in added.values()) - len(removed)
    total_area = sum(area for _, area in added.values()) - removed_area + area_change(changed)
    rows = test_rows + other_rows + [["from synthesized to final", "", number(total_added), number(total_area)]]
    print(list_table(["flow's change", "cells changed", "cells added", "area added (um2)"], rows))
    print()
    scan_ports = [port for port in final_graph.module.ports if port.startswith("scan_")]
    print(f"cells: synthesized {len(synthesized)}, final {len(finished)}; scan-enable pins behind scan_en: "
          f"{sum(1 for _, pin in scan_pins if pin == 'SCE')}; scan ports: {', '.join(scan_ports)}")
    print(f"scan_en buffer tree by the names of the stage that added it: "
          f"{'; '.join(f'{label} {count}' for label, count in scan_stages.most_common())}")

    with open(arguments.details, "w") as details:
        details.write("# flat cells from which no path reaches an output port or a macro pin\n")
        details.writelines(f"{units[name]}\t{synthesized[name]}\t{name}\n" for name in dead)
        details.write("# flat registers on the same input nets\n")
        details.writelines("\t".join(names) + "\n" for names in twins)
        details.write("# flat cells by unit and kind\n")
        tally = Counter((units[name], kind) for name, kind in synthesized.items())
        details.writelines(f"{unit}\t{kind}\t{count}\n" for (unit, kind), count in sorted(tally.items()))


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
