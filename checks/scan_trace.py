"""Scan chains of a netlist traced through its partitions, for the shift simulation."""

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for port in names.split(","):
                self.ports[plain(port)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.assigns = {plain(left): plain(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)}
        self.instances = []
        for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", text, re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if nets.startswith("{"):
                    pins[pin] = [plain(net) for net in nets[1:-1].split(",")]
                elif nets:
                    pins[pin] = [plain(nets)]
            self.instances.append((cell, plain(name), pins))

    def bits(self, port):
        """Names of a port's bits, most significant first."""
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            modules[name] = Module(name, body)
    return modules


class Tracer:
    def __init__(self, modules, rules):
        self.modules = modules
        self.rules = rules
        self.drivers = {}

    def driver_map(self, module):
        """Net of a module to (instance, output pin bit name) of its driver."""
        if module.name in self.drivers:
            return self.drivers[module.name]
        found = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                inner = self.modules[cell]
                for pin, nets in pins.items():
                    if inner.ports.get(pin, ("",))[0] == "output":
                        for bit, net in zip(inner.bits(pin), self.bus_nets(module, inner, pin, nets)):
                            found[net] = (cell, name, pins, bit)
            else:
                for pin, nets in pins.items():
                    if pin in self.rules["outputs"]:
                        found[nets[0]] = (cell, name, pins, pin)
        self.drivers[module.name] = found
        return found

    def bus_nets(self, module, inner, pin, nets):
        """The nets on each bit of an instance's bus pin."""
        width = len(inner.bits(pin))
        if len(nets) == width:
            return nets
        if len(nets) == 1 and nets[0] in module.ports and len(module.bits(nets[0])) == width:
            return module.bits(nets[0])
        fail(f"cannot split the connection of pin {pin} of a {inner.name} in {module.name}")

    def trace(self, module, net, prefix, scan_inputs):
        """Cells from the scan input back to net, scan input first: (flops, inversions, input bit)."""
        flops = []
        inversions = 0
        drivers = self.driver_map(module)
        steps = 0
        while True:
            steps += 1
            if steps > 1000000:
                fail(f"a chain in {module.name} does not end at a scan input")
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net in scan_inputs:
                return list(reversed(flops)), inversions, net
            if net not in drivers:
                fail(f"the chain in {prefix or module.name} stops at net {net}, which neither a cell nor a scan input drives")
            cell, name, pins, bit = drivers[net]
            if cell in self.modules:
                inner = self.modules[cell]
                inner_flops, inner_inversions, inner_input = self.trace(inner, bit, prefix + name + "/", set(inner.bits("scan_in")))
                flops.extend(reversed(inner_flops))
                inversions += inner_inversions
                port = inner_input.split("[")[0]
                net = dict(zip(inner.bits(port), self.bus_nets(module, inner, port, pins[port])))[inner_input]
            elif any(fnmatch.fnmatch(cell, pattern) for pattern in self.rules["flops"]):
                flops.append((prefix + name, cell))
                net = pins.get(self.rules["data_pin"], [None])[0]
            elif through := [pin for pattern, pin in self.rules["through"] if fnmatch.fnmatch(cell, pattern)]:
                if any(fnmatch.fnmatch(cell, pattern) for pattern in self.rules["inverters"]):
                    inversions += 1
                net = pins.get(through[0], [None])[0]
            else:
                fail(f"the chain in {prefix or module.name} passes {cell} {name}, which is neither a scan flop nor a buffer, inverter or lockup latch")
            if net is None:
                fail(f"the chain in {prefix or module.name} breaks at {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--flops", required=True, help="scan flop cells")
    parser.add_argument("--data-pin", default="SCD")
    parser.add_argument("--outputs", default="Q X Y", help="output pins of cells")
    parser.add_argument("--through", required=True, help="CELL:PIN pairs a chain passes through")
    parser.add_argument("--inverters", default="sg13g2_inv_*")
    parser.add_argument("--synchronizers", required=True, help="instance patterns of reset synchronizer flops")
    parser.add_argument("--tie-cells", default="sg13g2_tie*", help="tie cells; a flop whose data, scan data and scan enable they all drive is a spare on no chain")
    parser.add_argument("--enable-pin", default="SCE")
    parser.add_argument("--expect", required=True, help="expected length of each chain, alternatives joined by /")
    parser.add_argument("--out", required=True, help="chain table for the simulation")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_modules(options.netlists)
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    top = modules[options.top]
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        fail(f"{options.top} has no scan_in and scan_out ports")
    rules = {
        "flops": options.flops.split(),
        "data_pin": options.data_pin,
        "outputs": options.outputs.split(),
        "through": [pair.split(":") for pair in options.through.split()],
        "inverters": options.inverters.split(),
    }
    tracer = Tracer(modules, rules)
    expected = options.expect.split()
    outputs = list(reversed(top.bits("scan_out")))
    if len(outputs) != len(expected):
        fail(f"{options.top} has {len(outputs)} scan outputs, and {len(expected)} chains are expected")

    # Every chain from its scan output back to the scan input of the same index
    synchronizers = options.synchronizers.split()
    found_synchronizers = set()
    table = []
    misses = []
    chained = set()
    for index, port in enumerate(outputs):
        flops, inversions, source = tracer.trace(top, port, "", set(top.bits("scan_in")))
        if source != f"scan_in[{index}]":
            misses.append(f"{port} is fed from {source}")
        allowed = [int(length) for length in expected[index].split("/")]
        on_chain = [(position + 1, name) for position, (name, cell) in enumerate(flops)
                    if any(fnmatch.fnmatch(name.split("/")[-1], pattern) for pattern in synchronizers)]
        found_synchronizers.update(name for _, name in on_chain)
        chained.update(name for name, _ in flops)
        print(f"chain {index}: {source} -> {len(flops)} flops -> {port}, expected {expected[index]}, "
              f"{inversions} inversions, {len(on_chain)} reset synchronizer flops"
              + (" at " + ", ".join(f"{position} {name}" for position, name in on_chain) if on_chain else ""))
        if len(flops) not in allowed:
            misses.append(f"chain {index} holds {len(flops)} flops, expected {expected[index]}")
        table.append((len(flops), inversions % 2))

    # Every scan flop but the tied spares on a chain, and the reset synchronizers that the pattern
    # must cross. A used spare is told from a tied one by its connections, not its name.
    every = set()
    scan_flops = set()
    def collect(module, prefix):
        tied = set()
        for cell, _, pins in module.instances:
            if any(fnmatch.fnmatch(cell, pattern) for pattern in options.tie_cells.split()):
                tied.update(net for nets in pins.values() for net in nets)
        for cell, name, pins in module.instances:
            if cell in modules:
                collect(modules[cell], prefix + name + "/")
            elif any(fnmatch.fnmatch(cell, pattern) for pattern in rules["flops"]):
                if not all(pins.get(pin, [None])[0] in tied for pin in ("D", options.data_pin, options.enable_pin)):
                    scan_flops.add(prefix + name)
                if any(fnmatch.fnmatch(name, pattern) for pattern in synchronizers):
                    every.add(prefix + name)
    collect(top, "")
    off_chain = scan_flops - chained
    for name in sorted(off_chain)[:10]:
        misses.append(f"scan flop {name} is on no chain")
    if len(off_chain) > 10:
        misses.append(f"{len(off_chain) - 10} more scan flops are on no chain")
    if not every:
        misses.append("no reset synchronizer flop matches " + options.synchronizers)
    for name in sorted(every - found_synchronizers):
        misses.append(f"reset synchronizer flop {name} is on no chain")

    lengths = [length for length, _ in table]
    print(f"FIGURE scan_chain_length_min {min(lengths)}")
    print(f"FIGURE scan_chain_length_max {max(lengths)}")
    print(f"FIGURE scan_flops_on_chains {sum(lengths)} of {len(scan_flops)}")
    print(f"FIGURE reset_synchronizer_flops_on_chains {len(every & found_synchronizers)} of {len(every)}")
    with open(options.out, "w") as table_file:
        for length, inverted in table:
            table_file.write(f"{(inverted << 16) | length:05x}\n")
    for miss in misses:
        print(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
