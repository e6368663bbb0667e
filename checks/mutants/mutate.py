#!/usr/bin/env python3
"""Writes the mutated RTL modules that the mutant proofs compare with the originals."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each change is (text of the RTL, text of the mutant). Every text must occur exactly once, so an
# edit of the RTL that moves it stops the proof instead of proving something else.
MUTANTS = {
    # partition 5: '!we' stuck at 1 in read_done of the reference SRAM
    'sram_1p_512x32': ('rtl/common/sram_1p_512x32.sv', [
        ('read_done <= en && !we;', 'read_done <= en;'),
    ]),
    # partition 105: 'en && !we' stuck at 1 in read_done of the notch state SRAM
    'sram_1p_256x48': ('rtl/common/sram_1p_256x48.sv', [
        ('read_done <= en && !we;', "read_done <= 1'b1;"),
    ]),
    # top 21: a_read_done stuck at 1 in the frame buffer
    'sram_2p_512x32': ('rtl/common/sram_2p_512x32.sv', [
        ('a_read_done <= a_en && !a_we;', "a_read_done <= 1'b1;"),
    ]),
    # partition 104: valid_2 stuck at 1 as the accumulator's load condition, in lane 1 only
    'mac_lane': ('rtl/canceller/mac_lane.sv', [
        ('if (valid_2) begin', "if (1'b1) begin"),
    ]),
    # top 23: the lanes' clock gate enable stuck at 1
    'mac': ('rtl/canceller/mac.sv', [
        ('.enable     (enable),', ".enable     (1'b1),"),
    ]),
    # top 6: '!out_ready' stuck at 0 in out_valid of a request slice
    'reg_slice': ('rtl/top/reg_slice.sv', [
        ('out_valid <= !out_ready;', "out_valid <= 1'b0;"),
    ]),
    # top 101: the frame buffer's b_en stuck at 1
    'fft': ('rtl/top/fft.sv', [
        ('assign b_en = busy ? (read_issue || write_issue) : pfb_write;', "assign b_en = 1'b1;"),
    ]),
}

# modules whose RTL assertions the proofs' front end does not take
PLAIN = ('fft',)

# top 1: accumulator bit 20 inverted at the input of 'value > 40'sd32767' in sat16 of the estimate's
# imaginary part. Bit 4 of value = lane_im >>> 16 is bit 20 of the accumulator.
SATURATION = ("if (value > 40'sd32767)", "if ((value ^ 40'sd16) > 40'sd32767)")

# Controls: mutants that do change an output, which each proof must fail on
CONTROLS = {
    'sram_1p_512x32': [('read_done <= en && !we;', 'read_done <= en && we;')],
    'sram_1p_256x48': [('read_done <= en && !we;', 'read_done <= en && we;')],
    'sram_2p_512x32': [('a_read_done <= a_en && !a_we;', 'a_read_done <= a_en && a_we;')],
    'mac_lane': [('if (valid_2) begin', 'if (valid_1) begin')],
    'mac': [('.enable     (enable),', ".enable     (1'b0),")],
    'reg_slice': [('out_valid <= !out_ready;', "out_valid <= 1'b1;")],
    'fft': [('assign b_en = busy ? (read_issue || write_issue) : pfb_write;',
             'assign b_en = busy ? read_issue : pfb_write;')],
}
SATURATION_CONTROL = ("if (value > 40'sd32767)", "if ((value ^ 40'sd32768) > 40'sd32767)")


def saturation_functions(control):
    # sat16 of the lms as written in the RTL, and its mutant, for the comparator proof
    text = (ROOT / 'rtl/canceller/lms.sv').read_text()
    match = re.search(r'^ *function automatic logic \[15:0\] sat16\(.*?^ *endfunction\n', text, re.M | re.S)
    if not match:
        sys.exit('rtl/canceller/lms.sv: sat16 not found')
    original = match.group(0).replace(' sat16(', ' sat16_original(', 1)
    mutant = apply(match.group(0), [SATURATION_CONTROL if control else SATURATION], 'sat16 of rtl/canceller/lms.sv')
    mutant = mutant.replace(' sat16(', ' sat16_mutant(', 1)
    return original + '\n' + mutant


def apply(text, changes, where):
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f'{where}: "{old}" occurs {count} times, expected once')
        text = text.replace(old, new)
    return text


def rename(text, module):
    pattern = re.compile(rf'^module {module}\b', re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f'module {module} not found once')
    return pattern.sub(f'module {module}_mutant', text)


def lane_one_only(text):
    # mac_mutant takes the mutated lane for lane 1 and the original for the others
    match = re.search(r'^( +)mac_lane u_lane \(\n.*?^\1\);\n', text, re.M | re.S)
    if not match:
        sys.exit('rtl/canceller/mac.sv: lane instance not found')
    block = match.group(0)
    indent = match.group(1)
    mutated = block.replace('mac_lane u_lane', 'mac_lane_mutant u_lane', 1)
    choice = (f'{indent}if (lane == 1) begin : g_mutant\n{mutated}'
              f'{indent}end else begin : g_original\n{block}{indent}end\n')
    return text.replace(block, choice)


def without_assertions(path):
    # The proofs read the RTL with Yosys, which takes no implication in an assertion. The RTL's own
    # simulation checks are left out of these copies, which are otherwise the RTL.
    text = (ROOT / path).read_text()
    pattern = re.compile(r'^ *\w+: assert property \(.*?else \$error\(.*?\);\n', re.M | re.S)
    if not pattern.search(text):
        sys.exit(f'{path}: no assertion found')
    return pattern.sub('', text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--control', action='store_true', help='write the control mutants instead')
    parser.add_argument('--plain', action='store_true', help='write the named RTL files without their assertions')
    parser.add_argument('modules', nargs='+')
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.plain:
        for path in args.modules:
            (out / pathlib.Path(path).name).write_text(without_assertions(path))
        return
    for module in args.modules:
        if module == 'lms_sat16':
            (out / 'lms_sat16.svh').write_text(saturation_functions(args.control))
            continue
        path, changes = MUTANTS[module]
        if args.control:
            changes = CONTROLS[module]
        text = without_assertions(path) if module in PLAIN else (ROOT / path).read_text()
        text = rename(apply(text, changes, path), module)
        (out / f'{module}_mutant.sv').write_text(text)

    # the MAC of the lane-1 proof
    if 'mac_lane' in args.modules:
        text = rename((ROOT / 'rtl/canceller/mac.sv').read_text(), 'mac')
        text = text.replace('module mac_mutant', 'module mac_lane_one', 1)
        (out / 'mac_lane_one.sv').write_text(lane_one_only(text))


if __name__ == '__main__':
    main()
