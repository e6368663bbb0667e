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

Figures are from commit 69a032e's build (the sign-off configuration of the top as in the
commit that follows it). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3%
setup uncertainty, and hold at the fast corner (1.32 V, -40 C), with extracted
parasitics. "sign-off" is the `signoff` command's whole run, "flat" the project's own
timing of the top with the four partitions as their netlists and parasitics
(checks/flat_timing.tcl).

| target | required | canceller | channelizer | source |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +0.792 ns | flat setup +0.357 ns | sign-off; flat |
| hold, fast corner | no violation | +0.031 ns | flat +0.006 ns | sign-off; flat |
| shift mode at 20 MHz | met | setup +14.35, hold +0.031 ns | flat setup +17.93, hold +0.006 ns | sign-off; flat |
| clock insertion | 5.1 ns, 2.7 ns of it in a partition | 2.16 ns (sign-off), 2.31 ns flat | 4.61 ns flat | flat |
| clock skew, all levels | 0.7 ns | 0.09 ns | 0.36 ns flat | sign-off; flat |
| backlogged channel interval | at most 64 cycles | 51 | | bench, workload run |
| port to last weight write | at most 60 cycles | 50, an assertion in every run | | bench |
| utilization | 52% per partition | 52.2% | 76.3% of the core, partitions included | sign-off; flow |
| outline | 2:1 partition | die 1,471.2 x 748.4 um | core 6,095.0 x 1,152.9 um | sign-off; flow |
| channels between partitions | at most 40 um | | 30 um | flow/channelizer.mk |
| IR drop at the workload's power | 0.6% partition, 1.0% top | 0.024% | passes at five taps per rail | sign-off |
| decap | at least 5% of cell area | 39.8% | 38.4% | checks/decap.tcl |
| spare cells | every flop within 150 um | 127.1 um | 138.3 um | checks/spare_cells.tcl |
| scan chains within 10% | | 4 chains, 388 to 389 | 26 chains, 366 to 389 (5.9%) | scan shift simulation: all intact |
| antenna, routing | clean | 0, 0 | 0, 0 | sign-off |
| DRC, LVS | clean on the filled, merged GDS | LVS clean; DRC clean but TopMetal2 density | LVS clean but inside the partition; DRC run unfinished, density deck clean at d802103 | sign-off; flow |
| placed cells | about 18,000 per partition | 17,817 | 29,183 (top logic) | sign-off; flow |
| power at the workload | | 8.30 mW | | sign-off |

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R10 and the second
round's S1 to S6, each with its run), the bit-exact model and its ten bench cases, the
full RTL of both levels, the self-checking bench (ten runs, all passing from random
register and memory contents, 26 of 30 and 29 of 30 mutants caught, every RTL line
covered), constraints by mode, and the flow of both levels to a filled GDS with views.
The canceller's whole sign-off run passes 27 checks. The project's own checks pass:
flat timing in both modes at both corners, insertion and skew, the scan shift through
all 26 chains of the netlist, the X-start simulation of both levels on RTL and netlist,
utilization, decap, spare distance and chain balance.

Open, each in signoff/pending with its reason:

* The partition's own GDS has no TopMetal2, so the kit's global TopMetal2 density rule
  (TM2.c, 25%) fails on the partition alone. TopMetal2 is the top's layer, and the
  merged top GDS meets the rule (34.9% in the density check of commit d802103's build).
* Because of that row the partition's run is OPEN, not PASS, and the top cannot take the
  partition as signed off: its lvs item inside the partition and its levels check stay
  open.
* The top's whole run of commit 69a032e failed one crossing entry that named the chain
  ends of the old stitch; the entry was corrected in the next commit and the crossings
  check was run again on its own (runs/channelizer_signoff.rst).
* The kit's DRC deck, extra rules included, on the top's merged 7 mm2 GDS had not
  finished when the session ended, so the top's DRC is not yet checked by the sign-off.
  The density deck passed on the merged GDS of the build of commit d802103.
* Fast-corner hold inside the partitions is met by only 6 ps in the flat timing.

The RTL is frozen at commit 69a032e, whose core reset synchronizer change was called
for by the top's crossing check. The locked planned sizes (36,000 and 28,000 cells) are
twice the statement of work's estimates; the design is sized to the estimates.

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
