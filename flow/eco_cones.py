"""Registers, outputs and macro inputs whose next state differs between two gate netlists, by random patterns and a solver."""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def random_word(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    value = int.from_bytes(digest, "little")
    words = [value]
    while len(words) * 256 < WIDTH:
        digest = hashlib.sha256(digest).digest()
        words.append(int.from_bytes(digest, "little"))
    return sum(word << (256 * index) for index, word in enumerate(words)) & MASK


def read_liberty(path):
    """Output pin functions of the combinational cells, as Python expressions on pin names."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        body = text[start:position]
        functions = {}
        for part in re.split(r"\bpin\s*\(", body)[1:]:
            pin = re.match(r"\s*\"?(\w+)", part)[1]
            found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
            if found and re.search(r"direction\s*:\s*\"?output", part):
                functions[pin] = found[1]
        cells[match[1]] = functions
    return cells


def read_outputs(path):
    """Output pins and buses of each cell of a macro's or partition's Liberty."""
    text = open(path).read()
    found = {}
    cell = None
    for match in re.finditer(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|direction\s*:\s*\"?(\w+)", text):
        if match[1] == "cell":
            cell = match[2]
            found.setdefault(cell, set())
            pending = None
        elif match[1] in ("pin", "bus"):
            pending = match[2]
        elif match[3] and cell and pending:
            if match[3] == "output":
                found[cell].add(pending.split("[")[0])
            pending = None
    return found


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda found: f"v['{found[1]}']", expression)


def to_smt(function, pins):
    """A Liberty function as an SMT-LIB term on the nets at the pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            take()
            return term
        return pins[token]

    def both():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//.*", "", open(path).read())
        module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            fail(f"no module {top} in {path}")
        body = module[1]
        self.inputs, self.outputs = [], []
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)] if int(msb) >= int(lsb) \
                    else [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.alias = {plain(left): plain(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)}
        self.instances = []
        for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if nets.startswith("{"):
                    parts = [plain(net) for net in nets[1:-1].split(",")]
                    for index, net in enumerate(parts):
                        connections[f"{pin}[{len(parts) - 1 - index}]"] = net
                elif nets:
                    connections[pin] = plain(nets)
            self.instances.append((cell, plain(name), connections))


class Simulator:
    """Values of every net from random register states, inputs and macro outputs."""

    def __init__(self, netlist, liberty, rules, seed):
        self.netlist = netlist
        self.rules = rules
        self.seed = seed
        self.driver = {}
        self.registers = {}
        self.gates = {}
        for cell, name, pins in netlist.instances:
            kind = self.kind(cell)
            if kind == "flop":
                self.registers[name] = pins
                self.driver[pins.get("Q")] = ("register", name)
            elif kind == "latch":
                self.driver[pins.get("Q")] = ("register", name)
            elif kind == "gate":
                self.gates[pins.get("GCLK")] = (name, pins)
            elif kind == "tie":
                for pin, net in pins.items():
                    self.driver[net] = ("constant", 1 if pin == rules["tie_high_pin"] else 0)
            elif cell in liberty:
                for pin, function in liberty[cell].items():
                    if pin in pins:
                        self.driver[pins[pin]] = ("logic", (cell, name, to_python(function), pins, function))
            else:
                outputs = rules["block_outputs"].get(cell, set())
                for pin, net in pins.items():
                    if pin.split("[")[0] in outputs:
                        self.driver[net] = ("free", f"{name}/{pin}")
        self.driver.pop(None, None)
        self.values = {}

    def kind(self, cell):
        for kind in ("flop", "latch", "gate", "tie"):
            if any(re.fullmatch(pattern, cell) for pattern in self.rules[kind]):
                return kind
        return "logic"

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.netlist.alias:
                target = self.netlist.alias[net]
                if target not in self.values:
                    stack.append(target)
                    continue
                self.values[net] = self.values[target]
            elif net in ("1'b0", "1'h0"):
                self.values[net] = 0
            elif net in ("1'b1", "1'h1"):
                self.values[net] = MASK
            elif net in self.rules["held"]:
                self.values[net] = MASK if self.rules["held"][net] else 0
            elif net in self.driver:
                kind, what = self.driver[net]
                if kind == "register":
                    self.values[net] = random_word(f"register {self.rules['match'].get(what, what)}", self.seed)
                elif kind == "free":
                    self.values[net] = random_word(f"macro {what}", self.seed)
                elif kind == "constant":
                    self.values[net] = MASK if what else 0
                else:
                    cell, name, expression, pins, _ = what
                    missing = [pins[pin] for pin in re.findall(r"v\['(\w+)'\]", expression) if pins.get(pin) not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.values[net] = eval(expression, {}, {"v": {pin: self.values.get(pins.get(pin), 0) for pin in pins}}) & MASK
            elif net in self.netlist.inputs:
                self.values[net] = random_word(f"input {net}", self.seed)
            else:
                self.values[net] = random_word(f"undriven {net}", self.seed)
            stack.pop()
        return self.values[net]

    def enable(self, clock_net):
        """Product of the enables of the clock gates on a register's clock path."""
        enable = MASK
        for _ in range(64):
            if clock_net in self.gates:
                name, pins = self.gates[clock_net]
                enable &= self.value(pins["GATE"]) | self.value(pins.get("SCE", "1'b0"))
                clock_net = pins["CLK"]
            elif clock_net in self.driver and self.driver[clock_net][0] == "logic":
                cell, name, expression, pins, _ = self.driver[clock_net][1]
                inputs = [pin for pin in re.findall(r"v\['(\w+)'\]", expression)]
                if len(set(inputs)) != 1:
                    break
                clock_net = pins[inputs[0]]
            else:
                break
        return enable

    def leaf(self, net):
        """Shared SMT name of a net that no logic drives, or None."""
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        if net in self.rules["held"]:
            return "true" if self.rules["held"][net] else "false"
        if net in self.driver:
            kind, what = self.driver[net]
            if kind == "register":
                return symbol(f"register {self.rules['match'].get(what, what)}")
            if kind == "free":
                return symbol(f"macro {what}")
            if kind == "constant":
                return "true" if what else "false"
            return None
        if net in self.netlist.inputs:
            return symbol(f"input {net}")
        return symbol(f"undriven {net}")

    def smt(self, net, prefix, definitions, leaves):
        """Term of a net, with the definitions of its cone added in order."""
        stack = [net]
        named = definitions.setdefault(prefix, {})
        while stack:
            net = stack[-1]
            if net in named:
                stack.pop()
                continue
            if net in self.netlist.alias:
                target = self.netlist.alias[net]
                if target not in named:
                    stack.append(target)
                    continue
                named[net] = named[target]
                stack.pop()
                continue
            term = self.leaf(net)
            if term is not None:
                if term.startswith("|"):
                    leaves.add(term)
                named[net] = term
                stack.pop()
                continue
            cell, name, _, pins, function = self.driver[net][1]
            inputs = [pins[pin] for pin in re.findall(r"[A-Za-z_]\w*", function) if pins.get(pin) not in named]
            if inputs:
                stack.extend(inputs)
                continue
            name = symbol(f"{prefix} {net}")
            definitions.setdefault("order", []).append(f"(define-fun {name} () Bool {to_smt(function, {pin: named[value] for pin, value in pins.items() if value in named})})")
            named[net] = name
            stack.pop()
        return named[net]

    def point_term(self, point, prefix, definitions, leaves):
        """SMT term of a compared point."""
        kind, _, what = point.partition(" ")
        if kind == "register":
            name = next(name for name, pins in self.registers.items() if self.rules["match"].get(name, name) == what)
            pins = self.registers[name]
            data = self.smt(pins[self.rules["data_pin"]], prefix, definitions, leaves)
            scan = self.smt(pins.get(self.rules["scan_enable_pin"], "1'b0"), prefix, definitions, leaves)
            scan_data = self.smt(pins.get(self.rules["scan_data_pin"], "1'b0"), prefix, definitions, leaves)
            enables = []
            clock_net = pins[self.rules["clock_pin"]]
            for _ in range(64):
                if clock_net in self.gates:
                    _, gate = self.gates[clock_net]
                    gate_enable = self.smt(gate["GATE"], prefix, definitions, leaves)
                    test_enable = self.smt(gate.get("SCE", "1'b0"), prefix, definitions, leaves)
                    enables.append(f"(or {gate_enable} {test_enable})")
                    clock_net = gate["CLK"]
                elif clock_net in self.driver and self.driver[clock_net][0] == "logic":
                    _, _, expression, gate_pins, _ = self.driver[clock_net][1]
                    inputs = set(re.findall(r"v\['(\w+)'\]", expression))
                    if len(inputs) != 1:
                        break
                    clock_net = gate_pins[inputs.pop()]
                else:
                    break
            state = symbol(f"register {what}")
            leaves.add(state)
            enable = f"(and {' '.join(enables)})" if len(enables) > 1 else enables[0] if enables else "true"
            return f"(ite {enable} (ite {scan} {scan_data} {data}) {state})"
        if kind == "reset":
            what = what.split(" ", 1)[1]
            name = next(name for name, pins in self.registers.items() if self.rules["match"].get(name, name) == what)
            return self.smt(self.registers[name][self.rules["reset_pin"]], prefix, definitions, leaves)
        if kind == "output":
            return self.smt(what, prefix, definitions, leaves)
        instance, pin = what.split(" ", 1)[1].rsplit("/", 1)
        pins = next(pins for cell, name, pins in self.netlist.instances if name == instance)
        return self.smt(pins[pin], prefix, definitions, leaves)

    def points(self):
        """Next state and reset of each register, each output port and each macro input."""
        found = {}
        rules = self.rules
        for name, pins in self.registers.items():
            key = rules["match"].get(name, name)
            data = self.value(pins[rules["data_pin"]])
            scan = self.value(pins.get(rules["scan_enable_pin"], "1'b0"))
            data = (data & ~scan) | (self.value(pins.get(rules["scan_data_pin"], "1'b0")) & scan)
            enable = self.enable(pins[rules["clock_pin"]])
            state = random_word(f"register {key}", self.seed)
            found[f"register {key}"] = ((data & enable) | (state & ~enable)) & MASK
            if rules["reset_pin"] in pins:
                found[f"reset of {key}"] = self.value(pins[rules["reset_pin"]])
        for port in self.netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in rules["unchecked_outputs"]):
                found[f"output {port}"] = self.value(port)
        for cell, name, pins in self.netlist.instances:
            if cell in rules["block_outputs"]:
                for pin, net in pins.items():
                    if pin.split("[")[0] not in rules["block_outputs"][cell] and not re.fullmatch(rules["block_clocks"], pin):
                        found[f"macro input {name}/{pin}"] = self.value(net)
        return found


def support(simulator, net, limit=5000):
    """Registers, inputs and macro outputs in the fan-in of a net."""
    seen, found, stack = set(), set(), [net]
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in simulator.netlist.alias:
            stack.append(simulator.netlist.alias[net])
        elif net in simulator.driver:
            kind, what = simulator.driver[net]
            if kind == "logic":
                stack.extend(what[3][pin] for pin in re.findall(r"v\['(\w+)'\]", what[2]) if pin in what[3])
            elif kind in ("register", "free"):
                found.add(what)
        elif net in simulator.netlist.inputs:
            found.add(net)
    return found


def point_support(simulator, point):
    """Registers, inputs and macro outputs that a point reads."""
    kind, _, what = point.partition(" ")
    if kind == "register":
        name = next(name for name, pins in simulator.registers.items() if simulator.rules["match"].get(name, name) == what)
        pins = simulator.registers[name]
        found = set()
        for pin in (simulator.rules["data_pin"], simulator.rules["scan_data_pin"], simulator.rules["scan_enable_pin"]):
            if pin in pins:
                found |= support(simulator, pins[pin])
        clock_net = pins[simulator.rules["clock_pin"]]
        for _ in range(64):
            if clock_net not in simulator.gates:
                break
            _, gate = simulator.gates[clock_net]
            found |= support(simulator, gate["GATE"])
            clock_net = gate["CLK"]
        return found
    if kind == "output":
        return support(simulator, what)
    return set()


def prove(wanted, given, point, seconds):
    """proved, differs or undecided, by an SMT solver on the two cones of a point."""
    definitions, leaves = {}, set()
    first = wanted.point_term(point, "reference", definitions, leaves)
    second = given.point_term(point, "netlist", definitions, leaves)
    script = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    script += definitions.get("order", [])
    script += [f"(assert (not (= {first} {second})))", "(check-sat)"]
    try:
        answer = subprocess.run(["z3", f"-T:{seconds}", "-in"], input="\n".join(script), capture_output=True, text=True, timeout=seconds + 30).stdout.strip()
    except subprocess.TimeoutExpired:
        answer = "timeout"
    return {"unsat": "proved", "sat": "differs"}.get(answer, f"undecided ({answer or 'no answer'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--blocks", default="", help="Liberty of the macros and partitions, whose outputs are free")
    parser.add_argument("--block-clocks", default=r"[AB]_CLK|\w*clk", help="clock pins of macros and partitions, not compared")
    parser.add_argument("--reference", required=True, help="netlist that holds the wanted function")
    parser.add_argument("--netlist", required=True, help="netlist compared with it")
    parser.add_argument("--held", default="scan_en=0 test_mode=0", help="input ports held at a value")
    parser.add_argument("--match", default="", help="NETLIST_REGISTER=REFERENCE_REGISTER pairs of renamed registers")
    parser.add_argument("--unchecked-outputs", default=r"scan_out.*", help="output ports not compared")
    parser.add_argument("--unused", default="", help="patterns of registers that only the netlist holds and that may stay unread, such as spares")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--prove", default="", help="points proved by the solver as well, as REGEX; the changed cone is always proved")
    parser.add_argument("--prove-seconds", type=int, default=120)
    parser.add_argument("--expect", default="", help="points that must differ, as REGEX; every other point must agree")
    options = parser.parse_args()

    liberty = read_liberty(options.liberty)
    block_outputs = {}
    for path in options.blocks.split():
        block_outputs.update(read_outputs(path))
    rules = {
        "flop": [r"sg13g2_s?dfrbpq?_\d"],
        "latch": [r"sg13g2_dllrq_\d", r"sg13g2_dlhq_\d"],
        "gate": [r"sg13g2_s?lgcp_\d"],
        "tie": [r"sg13g2_tie(hi|lo)"],
        "tie_high_pin": "L_HI",
        "data_pin": "D",
        "scan_data_pin": "SCD",
        "scan_enable_pin": "SCE",
        "clock_pin": "CLK",
        "reset_pin": "RESET_B",
        "block_clocks": options.block_clocks,
        "unchecked_outputs": options.unchecked_outputs.split(),
        "block_outputs": block_outputs,
        "held": {pair.split("=")[0]: int(pair.split("=")[1]) for pair in options.held.split()},
    }
    reference = Netlist(options.reference, options.top)
    netlist = Netlist(options.netlist, options.top)
    matches = dict(pair.split("=") for pair in options.match.split())

    differing = {}
    only = None
    for seed in range(options.seeds):
        wanted = Simulator(reference, liberty, dict(rules, match={}), seed)
        given = Simulator(netlist, liberty, dict(rules, match=matches), seed)
        wanted_points, given_points = wanted.points(), given.points()
        if only is None:
            only = (sorted(set(wanted_points) - set(given_points)), sorted(set(given_points) - set(wanted_points)))
            print(f"{len(wanted_points)} points in {options.reference}, {len(given_points)} in {options.netlist}")
        for point in set(wanted_points) & set(given_points):
            if wanted_points[point] != given_points[point]:
                differing.setdefault(point, bin(wanted_points[point] ^ given_points[point]).count("1"))

    missing, extra = only
    unused = options.unused.split()
    extra = [point for point in extra if not any(fnmatch.fnmatch(point.split(" ")[-1], pattern) for pattern in unused)]
    for point in missing:
        print(f"only in the reference: {point}")
    for point in extra:
        print(f"only in the netlist: {point}")
    for point in sorted(differing):
        print(f"differs: {point} ({differing[point]} of {WIDTH * options.seeds} patterns of the last seed set)")
    # Points that read a register of the reference alone, or one that the netlist holds under
    # another name, are changed, however rarely they differ
    lacking = {point.split(" ", 1)[1] for point in missing if point.startswith("register ")} | set(matches.values())
    readers = []
    if lacking:
        for point in sorted(wanted_points):
            if point in given_points and any(what in lacking for what in point_support(wanted, point)):
                readers.append(point)
                print(f"reads a new or renamed register: {point}")

    # The solver on the changed cone and on the points asked for
    chosen = re.compile(options.prove) if options.prove else None
    for point in sorted(set(wanted_points) & set(given_points)):
        if point in readers or point in differing or (chosen and chosen.fullmatch(point)):
            verdict = prove(wanted, given, point, options.prove_seconds)
            print(f"solver: {point} {verdict}")
            if verdict == "differs":
                differing.setdefault(point, 0)
            elif verdict != "proved":
                differing[point] = verdict
    print(f"FIGURE points_differing {len(differing)}")
    print(f"FIGURE points_unmatched {len(missing) + len(extra)}")

    expected = re.compile(options.expect) if options.expect else None
    unexpected = [point for point in list(differing) + missing + extra if not (expected and expected.fullmatch(point))]
    if expected:
        absent = not any(expected.fullmatch(point) for point in list(differing) + missing + extra)
        if absent:
            fail(f"no point matching {options.expect} differs")
    if unexpected:
        fail(f"{len(unexpected)} points differ or are unmatched, such as {unexpected[:3]}")
    print("PASS")


if __name__ == "__main__":
    main()
