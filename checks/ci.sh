#!/usr/bin/env bash
# The checks of every landing, in order; each step's output goes to build/ci/STEP.log
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Reference model
step model python3 -m pytest -q model/test_model.py

# Function at both levels: the design description, the bench on the RTL, its coverage and mutants
step canceller-function signoff run signoff/canceller.toml --only lock,design,bench,coverage,mutants --out "$out/canceller-function"
step channelizer-function signoff run signoff/channelizer.toml --only lock,design,bench,coverage,mutants --out "$out/channelizer-function"

# The workload on the RTL from random starts 1 to 8, and the forced dm_valid and FIFO stall cases,
# which must fail
step random-starts make -j 4 bench-seeds bench-force-valid bench-force-stall

# Release 1.1 on the patched copy of the sources: its model's cases, and the design description
# and bench of both levels' 1.1 configurations
step eco-bench make eco-bench

# The partition through placement, with the flow's own stops (unconstrained endpoints, constraints
# that match nothing, illegal macros, open supplies), its floorplan and scan targets and the proof
# that the placed netlist equals the RTL
step canceller-place make canceller-place
step canceller-plan make canceller-plan-check
step canceller-equiv make canceller-equiv

# The top on views of the placed partition, through placement and its floorplan targets
step channelizer-place make canceller-abstract channelizer-place canceller_ABSTRACT_SOURCE=7_detail_place
step channelizer-plan make channelizer-plan-check

# Constraints and taps of both levels before routing
step canceller-early signoff run signoff/canceller.toml --early build/canceller/7_detail_place.def --out "$out/canceller-early"
step channelizer-early signoff run signoff/channelizer.toml --early build/channelizer/7_detail_place.def --out "$out/channelizer-early"

# Release 1.2, the 130 MHz grade: the lock, design description and bench of both grade
# configurations (the bench at 7.692 ns), the grade's partition through placement with the flow's
# stops, the top on its placed views, and the constraints and taps of both levels before routing
step grade-function-canceller signoff run signoff/canceller_130.toml --only lock,design,bench --out "$out/grade-function-canceller"
step grade-function-channelizer signoff run signoff/channelizer_130.toml --only lock,design,bench --out "$out/grade-function-channelizer"
step grade-canceller-place make GRADE=130 canceller-place
step grade-channelizer-place make GRADE=130 canceller-abstract channelizer-place canceller_ABSTRACT_SOURCE=7_detail_place
step grade-canceller-early signoff run signoff/canceller_130.toml --early build/grade_130/canceller/7_detail_place.def --out "$out/grade-canceller-early"
step grade-channelizer-early signoff run signoff/channelizer_130.toml --early build/grade_130/channelizer/7_detail_place.def --out "$out/grade-channelizer-early"

# Release 1.3, the grade with less power: the workload case that sets every power figure stays
# as at the grade's sign-off; the lock, design description and bench of both 1.3 configurations;
# both levels through placement in the release's own build folder, and their constraints and taps
# before routing
step workload-case checks/workload_case.sh
step r13-function-canceller signoff run signoff/canceller_1_3.toml --only lock,design,bench --out "$out/r13-function-canceller"
step r13-function-channelizer signoff run signoff/channelizer_1_3.toml --only lock,design,bench --out "$out/r13-function-channelizer"
step r13-canceller-place make VARIANT=1.3 canceller-place
step r13-channelizer-place make VARIANT=1.3 canceller-abstract channelizer-place canceller_ABSTRACT_SOURCE=7_detail_place
step r13-canceller-early signoff run signoff/canceller_1_3.toml --early build/release_1_3/canceller/7_detail_place.def --out "$out/r13-canceller-early"
step r13-channelizer-early signoff run signoff/channelizer_1_3.toml --early build/release_1_3/channelizer/7_detail_place.def --out "$out/r13-channelizer-early"

if ((failed)); then echo "failed: ${failures[*]}"; fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
