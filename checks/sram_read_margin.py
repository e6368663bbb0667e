#!/usr/bin/env python3
"""SRAM read margin of each macro at the slow corner, for each speed grade.

Reads the kit's slow Liberty of each SRAM and of the scan flop that captures its read data, and
prints, per macro and grade, the clock-to-DOUT delay at the given clock slew and load, the same
with the late derate, and what is left of the period for the route from DOUT to the capture flop
and for OCV on the unshared clock branches:

    margin = period - setup uncertainty - derate x clock-to-DOUT - capture flop setup

Usage: sram_read_margin.py [--slew NS] [--load PF] [--derate X] GRADE=PERIOD ... MACRO ...
Fails when a table it needs is missing from a Liberty file.
"""
import argparse
import os
import re
import sys

SRAM_LIB = "{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
CELL_LIB = "{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(block, kind):
    """index_1, index_2 and values of the first table of this kind in a block of Liberty"""
    m = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not m:
        return None
    body = m.group(1)
    i1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
    m2 = re.search(r'index_2\s*\("([^"]*)"\)', body)
    i2 = numbers(m2.group(1)) if m2 else [0.0]
    vals = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if len(vals) != len(i1) * len(i2):
        raise SystemExit(f"FAIL: a {kind} table has {len(vals)} values for {len(i1)} x {len(i2)}")
    return i1, i2, [vals[r * len(i2):(r + 1) * len(i2)] for r in range(len(i1))]


def interp(axis, x):
    if x <= axis[0]:
        return 0, 0.0
    for k in range(len(axis) - 1):
        if x <= axis[k + 1]:
            return k, (x - axis[k]) / (axis[k + 1] - axis[k])
    return len(axis) - 2, 1.0


def lookup(tab, x1, x2):
    i1, i2, v = tab
    a, fa = interp(i1, x1)
    if len(i2) == 1:
        return v[a][0] + fa * (v[a + 1][0] - v[a][0])
    b, fb = interp(i2, x2)
    low = v[a][b] + fb * (v[a][b + 1] - v[a][b])
    high = v[a + 1][b] + fb * (v[a + 1][b + 1] - v[a + 1][b])
    return low + fa * (high - low)


def dout_delay(path, slew, load):
    text = open(path).read()
    delays = {}
    for m in re.finditer(r"bus\((\w*DOUT)\)\s*\{", text):
        end = text.find("\n}\n", m.end())
        block = text[m.end():end if end > 0 else len(text)]
        worst = None
        for t in re.finditer(r"timing\(\)\s*\{", block):
            seg = block[t.end():]
            nxt = seg.find("timing()")
            seg = seg[:nxt] if nxt > 0 else seg
            for kind in ("cell_rise", "cell_fall"):
                tab = table(seg, kind)
                if tab is None:
                    raise SystemExit(f"FAIL: {path}: {m.group(1)} has no {kind} table")
                d = lookup(tab, slew, load)
                worst = d if worst is None else max(worst, d)
        if worst is None:
            raise SystemExit(f"FAIL: {path}: {m.group(1)} has no timing arc")
        delays[m.group(1)] = worst
    if not delays:
        raise SystemExit(f"FAIL: {path}: no DOUT bus")
    return delays


def flop_setup(path, cell, pin, slew):
    text = open(path).read()
    m = re.search(r"cell\s*\(\"?%s\"?\)\s*\{" % re.escape(cell), text)
    if not m:
        raise SystemExit(f"FAIL: {path}: no cell {cell}")
    body = text[m.end():text.find("\n    cell (", m.end())]
    p = re.search(r"pin\s*\(\"?%s\"?\)\s*\{" % re.escape(pin), body)
    if not p:
        raise SystemExit(f"FAIL: {cell} has no pin {pin}")
    seg = body[p.end():]
    worst = None
    for t in re.finditer(r"timing_type\s*:\s*\"?setup_rising\"?", seg):
        arc = seg[t.end():t.end() + 4000]
        for kind in ("rise_constraint", "fall_constraint"):
            tab = table(arc, kind)
            if tab:
                d = lookup(tab, slew, slew)
                worst = d if worst is None else max(worst, d)
        break
    if worst is None:
        raise SystemExit(f"FAIL: {cell}/{pin}: no setup_rising constraint")
    return worst


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--slew", type=float, default=0.1)
    ap.add_argument("--load", type=float, default=0.005)
    ap.add_argument("--derate", type=float, default=1.05)
    ap.add_argument("--flop", default="sg13g2_sdfrbp_1")
    ap.add_argument("items", nargs="+")
    a = ap.parse_args()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    grades = [x.split("=") for x in a.items if "=" in x]
    macros = [x for x in a.items if "=" not in x]
    if not grades or not macros:
        raise SystemExit("FAIL: give GRADE=PERIOD and macro names")
    setup = flop_setup(CELL_LIB.format(pdk=pdk), a.flop, "D", a.slew)
    print(f"capture flop {a.flop} D setup {setup:.3f} ns at {a.slew} ns slews; "
          f"clock-to-DOUT at {a.slew} ns clock slew and {a.load * 1000:.0f} fF, derate {a.derate}")
    print("macro,port," + ",".join(f"margin_{g}" for g, _ in grades) + ",clock_to_dout,derated")
    for name in macros:
        for port, d in sorted(dout_delay(SRAM_LIB.format(pdk=pdk, name=name), a.slew, a.load).items()):
            margins = []
            for g, period in grades:
                p = float(period)
                unc = float(f"{0.03 * p:.3f}")
                margins.append(f"{p - unc - a.derate * d - setup:.3f}")
            print(f"{name},{port}," + ",".join(margins) + f",{d:.3f},{a.derate * d:.3f}")


if __name__ == "__main__":
    main()
