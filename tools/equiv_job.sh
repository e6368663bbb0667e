#!/bin/sh
# Job file of eqcheck for one level, on standard output. The check runs in the folder that holds
# the job, with the reference, the netlist copy and the synthesis stages in in/.
set -eu

# Words as a quoted flow list
quoted() {
    printf '['
    separator=
    for word in "$@"; do printf "%s'%s'" "$separator" "$word"; separator=', '; done
    printf ']'
}

# Paths through a symbolic link are refused, so every library is given by its real path
libraries=
for lib in $LIBS; do
    real=$(readlink -e "$lib") || { echo "library not found: $lib" >&2; exit 1; }
    libraries="$libraries $real"
done

set -- $CLOCKS
if [ $# -eq 0 ]; then echo "no clock port for $DESIGN" >&2; exit 1; fi

held=
for pair in $CONSTANTS; do
    held="$held${held:+, }${pair%%=*}: ${pair#*=}"
done

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted $libraries)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $CLOCKS)
constants: {$held}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $WALL
report_json: 'report.json'
JOB

# Synthesis infers clock gates for registers with a common enable, and its hints for such a netlist
# ask for this key, which lets the checker read a gate as the enable of its flip-flops.
echo 'clock_gates: as_enables'

# With several clocks the control rule cannot be met, so it is turned off. Glitches on clocks and
# resets and the crossings between clocks then go unchecked.
if [ $# -gt 1 ]; then echo 'control_rule: off'; fi
