#!/usr/bin/env bash
# Full sign-off: both levels rebuilt to GDS, the sign-off command at each level, and the
# project's own checks of what the command does not measure, for release 1.0, then release 1.1
# on its layouts, then release 1.2, the 130 MHz grade, and release 1.3, its power recovery, each
# in its own build folder. RELEASE=1.0, 1.1, 1.2 or 1.3 selects one (1.1 builds 1.0's layouts
# first). Logs go to build/signoff-run/.
set -uo pipefail
cd "$(dirname "$0")/.."

# A level passes on a verdict line that opens with SIGNOFF PASS; --verdict LINE tests one line
verdict_passed() {
    [[ $1 =~ ^SIGNOFF\ PASS([[:space:]]|$) ]]
}
if [[ ${1:-} == --verdict ]]; then
    verdict_passed "$2"
    exit
fi

out=build/signoff-run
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
        tail -8 "$out/$name.log" | sed 's/^/    /'
    fi
}

release=${RELEASE:-all}
case $release in
    all|1.0|1.1|1.2|1.3) ;;
    *) echo "RELEASE=$release: give 1.0, 1.1, 1.2 or 1.3"; exit 2 ;;
esac
wants() { [[ $release == all || $release == "$1" ]]; }

# Layout of both levels, the partition first, then the top on its views
if wants 1.0 || wants 1.1; then
step canceller-layout make canceller-final canceller-abstract
step channelizer-layout make channelizer-final
fi

# The sign-off command, one whole run at a time. It exits 0 on OPEN and PARTIAL too, so a level
# counts as passed only when its last line opens with the words SIGNOFF PASS; the counts and the
# checks that do not apply follow them on the same line.
# SIGNOFF_FLAGS passes more options to each run, such as --release or --record.

# Release 1.1's configurations run from the patched copy's root (eco/patch.mk), whose build
# link leads back here. The layout's files must lie inside the root for the run to record them.
signed_off() {
    local level=$1
    local root=.
    [[ $level == *_1_1 ]] && root=build/eco/src
    # shellcheck disable=SC2086
    (cd "$root" && signoff run signoff/$level.toml --out build/signoff/$level ${SIGNOFF_FLAGS:-}) \
      | tee "$out/$level.verdict"
    local status=${PIPESTATUS[0]}
    ((status == 0)) && verdict_passed "$(tail -1 "$out/$level.verdict")"
}

if wants 1.0; then
step canceller-signoff signed_off canceller
step channelizer-signoff signed_off channelizer

# Targets that the command does not measure
step canceller-checks make canceller-checks
step channelizer-checks make channelizer-checks
step scan-shift make canceller-scan-sim channelizer-scan-sim
step x-start make canceller-x-sim channelizer-x-sim
step flat-timing make flat-timing
step random-starts make bench-seeds bench-seeds-netlist bench-force-valid bench-force-stall
fi

# Release 1.1: the metal-only change on the layouts just built, the partition first, then its
# sign-off, the top on the partition's 1.1 views, and the project's own checks of both.
if wants 1.1; then
    step canceller-1.1-layout make eco-src canceller-1.1
    step canceller-1.1-signoff signed_off canceller_1_1
    step channelizer-1.1-layout make channelizer-1.1
    step channelizer-1.1-signoff signed_off channelizer_1_1
    step canceller-1.1-checks make canceller-1.1-checks
    step channelizer-1.1-checks make channelizer-1.1-checks
fi

# Hand-off views of the 115 MHz releases, with their manifest
if wants 1.0 || wants 1.1; then
step handoff make handoff
fi

# Release 1.2, the 130 MHz grade: both levels in build/grade_130, their sign-off, the own checks
# and the hand-off views
if wants 1.2; then
    step grade-canceller-layout make GRADE=130 canceller-final canceller-abstract
    step grade-channelizer-layout make GRADE=130 channelizer-final
    step grade-canceller-signoff signed_off canceller_130
    step grade-channelizer-signoff signed_off channelizer_130
    step grade-checks make GRADE=130 canceller-checks channelizer-checks
    step grade-scan-shift make GRADE=130 canceller-scan-sim channelizer-scan-sim
    step grade-x-start make GRADE=130 canceller-x-sim channelizer-x-sim
    step grade-flat-timing make GRADE=130 flat-timing
    step grade-random-starts make GRADE=130 bench-seeds bench-seeds-netlist
    step grade-handoff make GRADE=130 handoff
fi

# Release 1.3, the grade with less power: both levels in build/release_1_3, as for the grade
if wants 1.3; then
    step r13-canceller-layout make VARIANT=1.3 canceller-final canceller-abstract
    step r13-channelizer-layout make VARIANT=1.3 channelizer-final
    step r13-canceller-signoff signed_off canceller_1_3
    step r13-channelizer-signoff signed_off channelizer_1_3
    step r13-checks make VARIANT=1.3 canceller-checks channelizer-checks
    step r13-scan-shift make VARIANT=1.3 canceller-scan-sim channelizer-scan-sim
    step r13-x-start make VARIANT=1.3 canceller-x-sim channelizer-x-sim
    step r13-flat-timing make VARIANT=1.3 flat-timing
    step r13-random-starts make VARIANT=1.3 bench-seeds-netlist
    step r13-handoff make VARIANT=1.3 handoff
fi

# The grade's and release 1.3's LEF footprints and pin orders against release 1.0's, when all
# were built
if [[ $release == all ]]; then
    step grade-footprint make grade-footprint-check
    step r13-footprint make grade-footprint-check FOOTPRINT_BUILD=build/release_1_3
fi

if ((failed)); then echo "failed: ${failures[*]}"; fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
