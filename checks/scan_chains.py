"""Scan chain lengths in a layout's netlist, traced from each scan output back to its scan input."""

import fnmatch
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def instances(text):
    """Each instance of the netlist as (cell, name, {pin: net})."""
    body = re.sub(r"//.*", "", text)
    found = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        found.append((cell, name, connections))
    return found


def main():
    environment = os.environ
    netlist = environment["NETLIST"]
    text = open(netlist).read()
    scan_flops = environment["SCAN_FLOPS"].split()
    data_pin, output_pins = environment["SCAN_DATA_PIN"], environment["CHAIN_OUTPUT_PINS"].split()
    through = [pair.split(":") for pair in environment["CHAIN_THROUGH"].split()]

    # Driver of each net: an instance whose output pin is on it
    driver = {}
    for cell, name, connections in instances(text):
        for pin, net in connections.items():
            if pin in output_pins:
                driver[net] = (cell, name, connections)

    declared = re.search(r"output\s*(?:\[(\d+):(\d+)\])?\s*scan_out\s*;", text)
    if not declared:
        fail(f"{netlist} has no scan_out port")
    high, low = (int(declared[1]), int(declared[2])) if declared[1] else (None, None)
    ports = [f"scan_out[{bit}]" for bit in range(min(low, high), max(low, high) + 1)] if high is not None else ["scan_out"]
    if not ports:
        fail(f"{netlist} has no scan_out port")
    lengths = {}
    for port in ports:
        net = re.escape(port).replace(r"\[", r"\[").replace(r"\]", r"\]")
        assigned = re.search(rf"assign\s+{net}\s*=\s*(\S+?)\s*;", text)
        net = assigned[1] if assigned else port
        flops = 0
        while True:
            if re.fullmatch(r"scan_in(\[\d+\])?", net):
                break
            if net not in driver:
                fail(f"the chain of {port} stops at net {net}, which no cell drives")
            cell, name, connections = driver[net]
            if cell in scan_flops:
                flops += 1
                net = connections.get(data_pin)
            elif pins := [pin for pattern, pin in through if fnmatch.fnmatch(cell, pattern)]:
                net = connections.get(pins[0])
            else:
                fail(f"the chain of {port} passes {cell} {name}, which is neither a scan flop nor a buffer, latch or inverter")
            if net is None or flops > 1000000:
                fail(f"the chain of {port} breaks at {name}")
        lengths[port] = flops

    # A spare flop is one whose data, scan data and scan enable are all on tie cells; a used spare
    # is on a chain like any other flop, whatever its name
    ties = [pattern for pattern in environment["TIE_CELLS"].split()]
    tied_nets = set()
    for cell, name, connections in instances(text):
        if any(fnmatch.fnmatch(cell, pattern) for pattern in ties):
            tied_nets.update(connections.values())
    tied_pins = (data_pin, environment["SCAN_ENABLE_PIN"], "D")
    on_chains = sum(lengths.values())
    spares = [name for cell, name, connections in instances(text)
              if cell in scan_flops and all(connections.get(pin) in tied_nets for pin in tied_pins)]
    every = sum(1 for cell, _, _ in instances(text) if cell in scan_flops) - len(spares)
    print(f"{len(lengths)} chains hold {on_chains} of the {every} scan flops that are not tied spares ({len(spares)} tied)")
    if on_chains != every:
        fail(f"{every - on_chains} scan flops are on no chain")
    longest, shortest = max(lengths.values()), min(lengths.values())
    spread = 100.0 * (longest - shortest) / longest if longest else 0.0
    print(" ".join(f"{port} {length}" for port, length in lengths.items()))
    print(f"FIGURE scan_chain_spread_pct {spread:.1f} (at most {environment['CHAIN_SPREAD']}, longest {longest}, shortest {shortest})")
    if not longest:
        fail("the chains hold no flop")
    if spread > float(environment["CHAIN_SPREAD"]):
        fail(f"the shortest chain is {spread:.1f} % shorter than the longest")
    print("PASS")


if __name__ == "__main__":
    main()
