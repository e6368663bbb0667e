#!/bin/sh
# Proofs of the surviving mutants that change no output, with the controls that must fail.
# Usage: checks/mutants/run.sh [TASK...]   (all tasks by default; logs in build/mutants/proofs)
set -u
cd "$(dirname "$0")"
out=../../build/mutants
mkdir -p "$out/proofs"

# mutated and plain copies of the RTL
modules="sram_1p_512x32 sram_1p_256x48 sram_2p_512x32 mac_lane mac reg_slice lms_sat16 fft"
python3 mutate.py --out "$out/mutants" $modules || exit 1
python3 mutate.py --control --out "$out/controls" $modules || exit 1
python3 mutate.py --plain --out "$out/plain" rtl/canceller/sequencer.sv rtl/top/fft.sv || exit 1

# file, task, verdict a correct proof gives: PASS for a proof or a cover, FAIL for a control
TASKS="
sram_read_done p5_zero PASS
sram_read_done p5_any PASS
sram_read_done p5_control FAIL
sram_read_done p105_zero PASS
sram_read_done p105_any PASS
sram_read_done p105_control FAIL
sram_read_done t21_zero PASS
sram_read_done t21_any PASS
sram_read_done t21_control FAIL
lms_saturation t1 PASS
lms_saturation t1_control FAIL
register_slice t6 PASS
register_slice t6_pulse FAIL
register_slice t6_control FAIL
mac_lanes p104 PASS
mac_lanes p104_every_cycle FAIL
mac_lanes t23 PASS
mac_lanes t23_control FAIL
mac_lanes p104_control FAIL
frame_buffer t101 PASS
frame_buffer t101_restart FAIL
frame_buffer t101_control FAIL
frame_buffer t101_cover PASS
"

rm -f "$out/proofs/failed"
echo "$TASKS" | while read -r file task want; do
    [ -n "$file" ] || continue
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $task "; then
        continue
    fi
    log="$out/proofs/${file}_$task.log"
    start=$(date +%s)
    sby --prefix "$out/proofs/$file" -f "$file.sby" "$task" > "$log" 2>&1
    got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
    seconds=$(( $(date +%s) - start ))
    if [ "$got" = "$want" ]; then
        echo "$file $task: $got, as it must be ($seconds s)"
    else
        echo "$file $task: ${got:-no verdict}, expected $want ($seconds s), log in $log"
        echo failed >> "$out/proofs/failed"
    fi
done

if [ -e "$out/proofs/failed" ]; then
    exit 1
fi
