# Rovigo-CHN channelizer

The channelizer of a trunked-radio base-station receiver. It takes the down-converter's
3.2 Msps complex stream, splits it into 256 bins of 12.5 kHz with a 1,536-tap,
twice-oversampled polyphase filter bank and a 256-point FFT, and deals the bins to four
identical canceller partitions. Each partition cleans its 64 channels with an adaptive
notch and an 8-tap complex NLMS canceller referenced to both neighbouring bins, and the
top merges their outputs into one tagged stream for the demodulators. The kit is IHP
SG13G2, the core clock 115 MHz, with 18 SRAMs in all.

![The routed canceller partition](doc/images/canceller_final.png)

The routed partition: weight and reference SRAMs on the north edge, the notch SRAM
flipped in the south-west corner, all ports on the south edge. The routed top, with the
four partitions along its north edge and its six SRAMs on the strip's south edge, is in
[doc/images/channelizer_final.png](doc/images/channelizer_final.png). The pictures are
drawn by flow/picture.tcl from the final DEF of each level.

**Status: not signed off.** Both levels are routed, filled and merged at 115 MHz, and
both have been through the whole sign-off. The partition's run is OPEN on one rule
(TopMetal2 density, which belongs to the top) and the top's is listed below with its
open items; see [What is closed and what is open](#what-is-closed-and-what-is-open).

## Targets and results

FIGURES_TABLE

## What is closed and what is open

CLOSED_OPEN

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | bit-exact reference model; writes the bench cases into tests/cases/ |
| rtl/ | RTL: common wrappers, the canceller partition, the top |
| tb/ | self-checking top-level bench |
| tests/ | bench cases from the model, and the harnesses of the netlist simulations |
| constraints/ | SDC of each level by mode (func, shift) |
| flow/ | layout scripts, one per stage, and the settings of each level |
| checks/ | the project's own checks, the CI script and the full sign-off script |
| signoff/ | sign-off configurations, the specification's locked limits, and pending items |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

The tools and which of them runs each step are listed in [tools/README.rst](tools/README.rst).

## Building and testing

Tools needed on the machine: the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with OpenSTA,
KLayout, Verilator, Python 3 with NumPy, the four tools of tools/README.rst, and the
`signoff` command, which is the project's sign-off.

    make ci                   # the checks of every landing (checks/ci.sh)
    make signoff              # both levels rebuilt to GDS, the sign-off and own checks (checks/signoff.sh)
    make handoff              # views of both levels for the chip team
    make canceller-final      # the partition to its filled GDS
    make channelizer-final    # the top on the routed partition's views
    make sim                  # the bench in the four-state simulator
    python3 model/gen_cases.py

`make ci` runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition and the top through placement with the flow's own stops,
the floorplan and scan check, the equivalence proof of the placed partition, and
`signoff run --early` on both placed levels. `build/` should be a link to a folder
outside the checkout.
