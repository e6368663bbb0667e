# Rovigo-CHN channelizer

The channelizer of a trunked-radio base-station receiver. It takes the down-converter's
3.2 Msps complex stream, splits it into 256 bins of 12.5 kHz with a 1,536-tap,
twice-oversampled polyphase filter bank and a 256-point FFT, and deals the bins to four
identical canceller partitions. Each partition cleans its 64 channels with an adaptive
notch and an 8-tap complex NLMS canceller referenced to both neighbouring bins, and the
top merges their outputs into one tagged stream for the demodulators. The kit is IHP
SG13G2, the core clock 115 MHz, with 18 SRAMs in all.

![The canceller partition after detailed placement](doc/images/canceller_placed.png)

The partition after detailed placement (commit 65f303d): weight and reference SRAMs on
the north edge, the notch SRAM flipped in the south-west corner, all ports on the south
edge. The top, with four partitions along its north edge and its six SRAMs on the
strip's south edge, is in [doc/images/channelizer_placed.png](doc/images/channelizer_placed.png).
Both pictures are drawn by `make LEVEL-pictures` (flow/picture.tcl).

**Status: not signed off.** Both levels are placed at 115 MHz on the designed
floorplan; clock trees, routing, GDS and the whole sign-off run are still open.

## Targets and results

Figures are from commit 65f303d unless the row says otherwise. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, ideal clocks, after
detailed placement.

| target | required | canceller | channelizer | source |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | met at placement, WNS +1.047 ns | met at placement, WNS +0.149 ns | flow report, runs/runs.rst |
| backlogged channel interval | at most 64 cycles | 51 | | bench, workload run |
| port to last weight write | at most 60 cycles | 50, checked by assertion in every run | | bench, sequencer assertion |
| utilization | 52% | 50.0% placed, before tree and repair | 75.8% of the core, partitions included | plan check |
| outline | 2:1 partition | core 1461.6 x 733.3 um | core 6095.0 x 1152.9 um | plan check |
| channels between partitions | at most 40 um | | 30 um | flow/channelizer.mk |
| scan chains within 10% | | 4 x 389 | 26 chains, 366 to 389 (5.9%) | plan check |
| synthesized cells | about 18,000 / 14,000 (estimate) | 14,655 | 20,408 (top logic only) | synthesis log |
| placed cells | | 16,340 | 25,549 | flow report |
| insertion, skew | 5.1 ns (2.7 in a partition), 0.7 ns | open | open | |
| IR drop | 1.0% top, 0.6% partition | open | open | |
| decap, spare cells, fill, antenna, DRC, LVS | checklist | open | open | |
| hold, fast corner | no violation | open (no tree yet) | open | |

## What is closed and what is open

Closed: the specification and interface, the review table, the bit-exact reference model
and its cases, the full RTL of both levels, the self-checking bench (seven runs, all
passing from random register and memory contents), constraints by mode, and the flow of
both levels through synthesis, floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement, with the equivalence proof of the placed partition
against the RTL.

Open: clock trees, hold repair, decap and spare cells, routing, antenna repair, fill,
GDS, timing views of the routed partition, the IR drop analysis, the whole sign-off run
at each level, and coverage. Each miss found by a sign-off run goes into
signoff/pending with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | bit-exact reference model; writes the bench cases into tests/cases/ |
| rtl/ | RTL: common wrappers, the canceller partition, the top |
| tb/ | self-checking top-level bench |
| constraints/ | SDC of each level by mode (func, shift) |
| flow/ | layout scripts, one per stage, and the settings of each level |
| checks/ | the project's own checks and the CI script |
| signoff/ | sign-off configurations and the specification's locked limits |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

The tools and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

## Building and testing

Tools needed on the machine: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator,
Python 3 with NumPy, the four tools of tools/README.rst, and the `signoff` command,
which is the project's sign-off.

    make ci                   # the checks of every landing (checks/ci.sh)
    make canceller-place      # the partition through detailed placement
    make channelizer-place    # the top on placed views of the partition
    make sim                  # the bench in the four-state simulator
    python3 model/gen_cases.py

`make ci` runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition and the top through placement with the flow's own stops, the
floorplan and scan check, the equivalence proof of the placed partition, and
`signoff run --early` on both placed levels. `build/` should be a link to a folder
outside the checkout.
