# Rovigo-CHN channelizer

The channelizer of a trunked-radio base-station receiver. It takes the down-converter's
3.2 Msps complex stream, splits it into 256 bins of 12.5 kHz with a 1,536-tap,
twice-oversampled polyphase filter bank and a 256-point FFT, and deals the bins to four
identical canceller partitions. Each partition cleans its 64 channels with an adaptive
notch and an 8-tap complex NLMS canceller referenced to both neighbouring bins, and the
top merges their outputs into one tagged stream for the demodulators. The kit is IHP
SG13G2, the core clock 115 MHz, with 18 SRAMs in all.

![The channelizer top level](doc/images/channelizer_small.png)

The routed top, without its wires and TopMetal grid: the four canceller partitions along
the north edge, 30 um apart, and below them the strip of the top's own logic on its cell
rows (blue), with the PFB's five SRAMs and the FFT's frame buffer on its south edge. Flops
are coloured by module, and the triangles are the ports. The picture and the larger ones
of both levels in doc/images are drawn by flow/picture.tcl (`make doc-pictures`) from the
release 1.0 layouts, the top's as laid out again for release 1.3.2 (commit 3bb16af), as listed
in [doc/integration.rst](doc/integration.rst).

**Status: Release 1.3.2 (commit 3bb16af and the records after it) repairs four faults of the top's reset and crossing logic (the register bridge after a short core reset, DROPS at a dc reset, the input FIFO's assertion at the end of the history clear, and the dc reset's entry into the core) and carries the repair into the top of every release: 1.0, its metal-only revision 1.1 (partition PCTRL bit 17 notch_hold and top ID 0x43484E02, the top's change mapped again onto the new 1.0 layout), the 130 MHz grade 1.2.1 and its power recovery 1.3. The partition's RTL and layouts are unchanged, and so are the locked limits. Each top was laid out again with its release's settings, and all eight levels end with SIGNOFF PASS in whole runs (the tops with --record, whose figures are in runs/signoff.csv and in the release 1.3.2 table below): seven on one build of commit 3bb16af, and the grade's top on its final layout of commit 0f26db0, where a buffer splits its 2.9 mm scan wire into the bin dealer on the routed layout (flow/split_wire.tcl), since that pin's slew failed the earlier layouts' whole runs. The project's own checks pass at every level. `make signoff` with the release bars (`SIGNOFF_FLAGS=--release`) in a fresh clone of commit bbcee44, which adds the DROPS test's six phases to the bench, with an empty build folder, rebuilt all four releases and passed 39 of 39 steps in 230.7 min, SIGNOFF PASS at every level with the figures of those records. The commits after bbcee44 change only the documents and records. Earlier releases: 1.0.1 (commit 7e4db41), 1.1 (d824b74), the grade 1.2 and 1.2.1, 1.3 (7c77721) and 1.3.1, a fix of the testbench, whose clean `make signoff` passed 39 of 39 steps at commit d28a7c7; their layouts are those of commit 57389e0 and their figures are in the first four tables below. The records are [runs/release_1.0.1.rst](runs/release_1.0.1.rst), [runs/release_1.1.rst](runs/release_1.1.rst), [runs/grade_130.rst](runs/grade_130.rst), [runs/release_1.2.rst](runs/release_1.2.rst), [runs/release_1.3.rst](runs/release_1.3.rst), [runs/release_1.3.1.rst](runs/release_1.3.1.rst) and [runs/release_1.3.2.rst](runs/release_1.3.2.rst); the open items are listed below.**

## Targets and results

Figures are from release 1.0 (commit 0bb0aee, runs/release_1.0.rst), and the rebuild of
its layouts for release 1.0.1 gave the same figures in the runs that commit 7e4db41 records
(runs/release_1.0.1.rst); release 1.1's are in the table after this one. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, and hold at the fast corner (1.32 V, -40 C), with extracted
parasitics. "sign-off" is the `signoff` command's whole run, "flat" the project's own
timing of the top with the four partitions as their netlists and parasitics
(checks/flat_timing.tcl), "own" one of the project's own checks in checks/.

| target | required | canceller | channelizer | source |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +1.072 ns | sign-off +0.689 ns; flat +0.717 ns | sign-off; flat |
| hold, fast corner | no violation, flat at least +20 ps | +0.099 ns | sign-off +0.112 ns; flat +0.070 ns | sign-off; flat |
| shift mode at 20 MHz | met | setup +14.49, hold +0.099 ns | flat setup +20.90, hold +0.070 ns | sign-off; flat |
| clock insertion | 5.1 ns, 2.7 ns of it in a partition | 2.11 ns | 4.53 ns flat, 2.26 ns inside a partition | sign-off; flat |
| clock skew, all levels | 0.7 ns | 0.14 ns | 0.39 ns flat | sign-off; flat |
| backlogged channel interval | at most 64 cycles | 51 | 51 | bench, workload run |
| port to last weight write | at most 60 cycles | 50, an assertion in every run | | bench |
| utilization | 52% per partition | 52.2% | | sign-off |
| outline | 2:1 partition; die at most 1,120,000 and 7,250,000 um2 | die 1,481.76 x 740.88 um (2:1), 1,097,806 um2 | die 6,146.88 x 1,156.68 um, 7,109,973 um2 | sign-off goals |
| channels between partitions | at most 40 um | | 30 um | own (plan check) |
| IR drop at the workload's power | 0.6% partition, 1.0% top | 0.034% | VDD 0.35%, VSS 0.31%, at five taps per rail on TopMetal2 | sign-off |
| power at the workload | | 8.12 mW | 57.5 (each partition at 8.12) mW | sign-off |
| decap | at least 5% of cell area | 39.8% | 39.0% | own (checks/decap.tcl) |
| spare cells | every flop within 150 um | 129.2 um | 138.4 um | own (checks/spare_cells.tcl) |
| scan chains within 10% | | 4 chains, 388 to 389 | 26 chains, 366 to 389 | own; scan shift simulation: all intact |
| X-start | no control output unknown after reset | clean | clean | own (four-state simulation) |
| antenna, routing | clean | 0, 0 | 0, 0 | sign-off |
| DRC, LVS | clean on the filled, merged GDS | DRC with the extra rules and LVS clean | DRC with the extra rules (partitions as signed-off blocks) and LVS clean | sign-off |
| synthesized cells | at most 36,000 and 28,000 (about 18,000 and 14,000 estimated) | 14,652 | 20,457 | sign-off |

### Release 1.1 against 1.0

Release 1.1 changes only Metal1 to Metal5 and their vias (runs/release_1.1.rst). Sign-off
figures are from the whole runs of the 1.1 configurations, commit d824b74; flat figures
from checks/flat_timing.tcl on the 1.1 layouts.

| figure | canceller 1.0 | canceller 1.1 | channelizer 1.0 | channelizer 1.1 | source |
|---|---|---|---|---|---|
| setup, slow corner | +1.072 ns | +1.074 ns | +0.689 ns; flat +0.717 ns | +0.689 ns; flat +0.717 ns | sign-off; flat |
| hold, fast corner | +0.099 ns | +0.100 ns | +0.112 ns; flat +0.070 ns | +0.112 ns; flat +0.072 ns | sign-off; flat |
| worst new path, setup and hold | | +2.112 and +0.083 ns | | +1.440 and +0.505 ns | flow, through every wired pin |
| cells added, removed, resized, moved | | 0 | | 0 | sign-off frozen check |
| nets rerouted | | 28 | | 10 | sign-off frozen check |
| power at the workload | 8.118 mW | 8.119 mW | 57.5 mW | 57.5 mW | sign-off |
| spare cells, farthest flop from a whole cluster | 129.2 um | 143.7 um (cluster 2 used) | 138.4 um | 138.4 um | own |
| scan chains | 388 to 389 | 389 to 390 | 366 to 389 | 366 to 390 | own; scan shift: all intact |

### Release 1.2, the 130 MHz grade, against 1.0

Release 1.2 is release 1.0's RTL and function (ID 0x43484E01) with core_clk at 130 MHz
(7.692 ns, setup uncertainty 0.231 ns), built by `make GRADE=130` in build/grade_130 and
signed off by signoff/canceller_130.toml and signoff/channelizer_130.toml, which include the
locked 130 MHz limits. Release 1.2.1 changes only the top's strip grid (below). Its sign-off
figures are from the whole and release runs of both levels on commit 6e8e43e (SIGNOFF PASS
canceller_130: 31 passed; SIGNOFF PASS channelizer_130: 32 passed), equal to those of the
top's --record run; the partition's layout is release 1.2's, and the kit's extra DRC rules
pass on the top's new GDS (0 markers) as on the partition's. Own figures are from the same
layouts ([runs/release_1.2.rst](runs/release_1.2.rst);
release 1.2's own record is [runs/grade_130.rst](runs/grade_130.rst)).

| figure | required | canceller 1.0 | canceller 1.2 | channelizer 1.0 | channelizer 1.2 | source |
|---|---|---|---|---|---|---|
| core clock | 115 / 130 MHz | setup +1.072 ns | setup +0.367 ns | +0.689 ns; flat +0.717 ns | +0.294 ns; flat +0.223 ns | sign-off; flat |
| hold, fast corner | no violation, flat at least +20 ps | +0.099 ns | +0.102 ns | +0.112 ns; flat +0.070 ns | +0.124 ns; flat +0.081 ns | sign-off; flat |
| clock insertion, slow corner with derate | 5.1 ns, 2.7 in a partition | 2.34 ns | 2.36 ns | 4.53 ns flat | 4.56 ns flat, 2.32 inside a partition | own |
| clock skew | 0.7 ns over all levels (0.35 ns a partition's share) | 0.23 ns | 0.26 ns | 0.39 ns flat | 0.50 ns flat | own |
| outline, pin order | 1.0's | 1,481.76 x 740.88 um | the same, pin order equal | 6,146.88 x 1,156.68 um | the same, pin order equal | sign-off rebuilt |
| utilization | 52% | 52.2% | 52.1% | | | own |
| IR drop at the workload | 0.6% partition, 1.0% top | 0.034% | 0.042% | 0.35% | VDD 0.245%, VSS 0.243% (1.2: 0.38%) | sign-off |
| IR drop, default activity at five taps | own proxy, 1.0% | | | 0.81% | VDD 0.713%, VSS 0.714% (1.2: 1.117%, failing) | own |
| power at the workload | | 8.12 mW | 8.85 mW | 57.5 mW | 63.6 mW | sign-off |
| channel interval | at most 64 cycles | 51 | 51 | 51 | 51 | bench |
| decap, spare distance | 5%, 150 um | 39.8%, 129.2 um | 39.8%, 129.2 um | 39.0%, 138.4 um | 38.9%, 139.2 um | own |
| scan chains, shift | within 10%, intact | 388 to 389 | 388 to 389, 4 of 4 | 366 to 389 | 366 to 389, 26 of 26 | own |

What the grade changed, physically and only in its own settings (flow/grade_130.mk): each SRAM
port's clock pin sits on the leaf of its read-data clock gates behind a delay cell, so that
macro and capture flops share the tree (flow/clock_share.tcl); the top's register address flops
are clocked one tree level earlier; the repairs after the clock tree aim 0.10 to 0.15 ns higher;
the partition keeps 1.0's core size. Release 1.2.1 moves the strip's TopMetal1 straps to
42.56 um off the core edge, so that each of the partitions' 196 supply straps gets a bridge
to the strip; with 1.0's offset partition 2 had none and the strip under it was fed only
from its neighbours. The RTL is release 1.0's, with no define. The ID does not
tell the grades apart, and release 1.1's metal change is not in the grade (integration notes).

### Release 1.3, the grade with less power, against 1.2.1

Release 1.3 is the 130 MHz grade with the same RTL (no define), function, ID, outline,
pins and constraints, and at least 10% less power at the workload at each level, built by
`make VARIANT=1.3` in build/release_1_3 and signed off by signoff/canceller_1_3.toml and
signoff/channelizer_1_3.toml, which include the locked 1.3 limits (the grade's with the
power goal). Its sign-off figures are from the whole and release runs of both levels on
commit 7c77721 (the partition's run first), equal to those of the --record runs, and the
kit's extra DRC rules pass on both 1.3 GDS files (0 markers; the top's with density, 38 min). Power is
the sign-off's: the workload run, typical corner, whole run, and in brackets the traffic
window from the enable to the last output, from the same check with the window set.
Flat and own figures are from the same layouts ([runs/release_1.3.rst](runs/release_1.3.rst)).

| figure | required | canceller 1.2.1 | canceller 1.3 | channelizer 1.2.1 | channelizer 1.3 | source |
|---|---|---|---|---|---|---|
| power at the workload | at most 7.96 and 57.2 mW | 8.847 mW (11.944) | 7.084 mW (10.055) | 63.640 mW (78.506) | 54.346 mW (68.658) | sign-off goal |
| power of the top's own cells | | | | 28.252 mW (30.729) | 26.009 mW (28.439) | sign-off instances |
| setup, slow corner | at least +0.10 ns, flat too | +0.367 ns | +0.256 ns | +0.294 ns; flat +0.223 ns | +0.221 ns; flat +0.114 ns | sign-off; flat |
| hold, fast corner | flat at least +20 ps | +0.102 ns | +0.108 ns | +0.124 ns; flat +0.081 ns | +0.124 ns; flat +0.095 ns | sign-off; flat |
| clock insertion, slow corner with derate | 5.1 ns, 2.7 in a partition | 2.36 ns | 2.61 ns | 4.56 ns flat, 2.32 inside | 4.66 ns flat, 2.60 inside | own; flat |
| clock skew | 0.7 ns (0.35 a partition's share) | 0.26 ns | 0.30 ns | 0.50 ns flat | 0.62 ns flat | own; flat |
| IR drop at the workload | 0.6% partition, 1.0% top | 0.042% | 0.027% | 0.245% | 0.216% | sign-off |
| IR drop, default activity at five taps | own proxy, 1.0% | | | 0.713% / 0.714% | 0.583% / 0.588% | own |
| decap, spare distance | 5%, 150 um | 39.8%, 129.2 um | 39.7%, 129.4 um | 38.9%, 139.2 um | 38.7%, 139.3 um | own |
| scan chains, shift | within 10%, intact | 388 to 389, 4 of 4 | 388 to 389, 4 of 4 | 366 to 389, 26 of 26 | 366 to 389, 26 of 26 | own |
| outline, pin order, LEF footprint | 1.0's | equal | equal | equal | equal | sign-off rebuilt; own footprint check |
| DRC with the kit's extra rules, LVS | clean | clean | clean | clean | clean | sign-off |

What release 1.3 changes, in its own settings (flow/release_1_3.mk), and why, from the power
tables of 1.2.1 by group, clock part, unit and SRAM (`make GRADE=130 LEVEL-power-table`):
the clock was 43% of the partition and 36% of the top's own cells, mostly the tree's own
buffers, and registers on the ungated clock another 21% and 54%. The partition's tree is
built from sg13g2_buf_2 and sg13g2_buf_4 only, with the tree builder's own skew bound at
0.2 ns; the top's from sg13g2_buf_2, _4 and _8, with sink clusters up to 100 um, which cuts
the leaf buffers of its ungated core_clk tree from 568 to 394. Each spare cluster's two flops at both levels are clocked
through a clock gate of the cluster held shut by its tie-low, so the 380 spare flops of the
chip take no clock power (an ECO that uses one moves its gate's enable to the cluster's
tie-high; integration notes). The top's repairs aim higher than the grade's floor and price
area lower, since they read 12% less capacitance than the sign-off's slow corner and stopped
short on the top's long port wires; and on the routed layout the two SRAM ports whose read
paths kept less than 0.2 ns get sg13g2_buf_1 in place of their clock delay cell. Every idea
tried, kept or dropped, is in the record with its slack, and with its power in both windows
where its layout was finished and kept.

### Release 1.3.2, the repaired top, against the earlier layouts

The top of each release laid out again with the repaired RTL (runs/release_1.3.2.rst). Sign-off
figures are from the whole runs with --record on commit 3bb16af, the grade's on commit 0f26db0; flat and own figures from the
same layouts; the layouts of commit 57389e0 in brackets. The partitions are unchanged.

| figure | required | 1.0 | 1.1 | 1.2.1 grade | 1.3 | source |
|---|---|---|---|---|---|---|
| setup, slow corner | 115 / 130 MHz; 1.3 at least +0.10 ns, flat too | +0.631 ns (+0.689) | +0.631 ns (+0.689) | +0.213 ns (+0.294) | +0.166 ns (+0.221) | sign-off |
| hold, fast corner | no violation | +0.100 ns (+0.112) | +0.100 ns (+0.112) | +0.130 ns (+0.124) | +0.106 ns (+0.124) | sign-off |
| flat setup, hold | flat hold at least +20 ps | +0.643, +0.070 ns (+0.717, +0.070) | +0.643, +0.072 ns (+0.717, +0.072) | +0.161, +0.023 ns (+0.223, +0.081) | +0.124, +0.094 ns (+0.114, +0.095) | flat |
| clock insertion, in a partition, skew | 5.1, 2.7, 0.7 ns | 4.55, 2.25, 0.36 ns | 4.55, 2.25, 0.36 ns | 4.31, 2.33, 0.52 ns | 4.54, 2.61, 0.46 ns | flat |
| power at the workload | 1.3 at most 57.2 mW | 57.27 mW (57.53) | 57.28 mW (57.54) | 63.72 mW (63.64) | 56.08 mW (54.35) | sign-off |
| IR drop at the workload | 1.0% | 0.338% (0.353) | 0.338% (0.353) | 0.265% (0.245) | 0.220% (0.216) | sign-off |
| own drop check, VDD / VSS | 1.0% | 0.883 / 0.735% (0.806 / 0.719) | 0.883 / 0.736% | 0.748 / 0.738% (0.713 / 0.714) | 0.541 / 0.546% (0.583 / 0.588) | own |
| decap, spare distance | 5%, 150 um | 38.9%, 137.6 um | 38.9%, 137.6 um | 39.1%, 140.1 um | 38.7%, 140.0 um | own |
| scan chains, shift | within 10%, intact | 367 to 389, 26 of 26 | 367 to 390, 26 of 26 | 367 to 389, 26 of 26 | 367 to 389, 26 of 26 | own |
| synthesized cells of the top | at most 28,000 | 20,469 (20,457) | | 20,731 (20,618) | 20,595 (20,556) | sign-off |

The repair adds five flops (the write pointer's third synchronizer stage) and a few gates. The
grade's and release 1.3's tops ended 0.19 and 0.10 ns short at the first try, below their routed
repair's own extraction, which reads 12% less capacitance than the slow corner; their repairs
now aim 0.3 to 0.45 ns high from the clock tree on (flow/grade_130.mk, flow/release_1_3.mk).

## What is closed and what is open

Closed: the specification and interface, the review table (R1 to R10, S1 to S6 and E1
to E3, each with its run), the bit-exact model and its eleven bench cases, the full RTL of
both levels (frozen at commit 69a032e), the self-checking bench (eleven runs, all passing
from random register and memory contents, every RTL line covered), constraints by mode
with scan_en held at 0 in every functional constraint, the flow of both levels to a
filled, merged GDS, the hand-off views of both levels with their checks and a manifest
that a rebuild reproduces (`make handoff`), the integration notes
([doc/integration.rst](doc/integration.rst)) and pin orders ([doc/pins](doc/pins)). Both
levels of release 1.0.1 pass their release runs with the locked limits as they stand and
an empty signoff/pending, the kit's extra DRC rules pass at both levels, and the
project's own checks pass: flat timing in both modes at both corners (hold at least
+20 ps at every level, +70 ps measured), insertion and skew, the scan shift through all
26 chains, the X-start simulation, utilization, decap, spare distance and chain balance.
Release 1.1's change: the patches of RTL, model and bench (eco/), the mapping to spare
clusters, the metal-only flow stage of each level, its own checks on the 1.1 layouts
(all passing), its hand-off views, and the whole and release sign-off runs of both levels
(the release runs list lock as not applicable: the patched copy's root has no locked files
beside it, and its limits are the project's locked ones, whose lock check passes).
Release 1.2, the 130 MHz grade: the specification's budgets at 7.692 ns, the interface's
rules for both grades, review rows G1 to G6, constraints that derive every period-bound
figure from the grade's period (1.0's rebuild from them gives 1.0's netlists, DEFs and
views), the grade's design files, flow settings and sign-off configurations, the first
pass and the closure by path class (runs/grade_130.rst), SIGNOFF PASS at both levels, the
kit's extra DRC rules in the partition's runs, pin orders and outlines equal to 1.0's, and
the own checks on the grade's layouts. Release 1.2.1: the top's own drop check, which failed
on release 1.2 at 1.117%, traced to partition 2's supply straps having no bridge to the
strip, fixed in the grade's grid settings and passing at 0.713% (runs/release_1.2.rst).
`make signoff` in a fresh clone of commit 215f750 with an empty build folder: release 1.0
rebuilt and signed off, the 1.1 change applied and signed off, the grade built and signed
off, with the own checks of each and the hand-off views, 26 of 26 steps passing in
152.4 min, every figure equal to those in the tables above, and the hand-off netlists, LEF,
Liberty and SDC views equal byte for byte to those of the build that made the records.
Release 1.3: the power tables of 1.2.1 and 1.3 by group, clock part, unit and SRAM over the
whole run and the traffic window, every idea tried with its figures (runs/release_1.3.rst),
review rows P1 to P6, the release's settings and configurations, SIGNOFF PASS at both levels
in whole and release runs with power at 7.084 and 54.35 mW against the goals of 7.96 and
57.2 mW, setup of at least +0.10 ns at each level and flat, the own checks, scan shift and
X-start on the 1.3 layouts, its hand-off views, LEF footprints and pin orders equal to 1.0's,
and a CI step that fails when the workload case differs from commit 6e8e43e's.
Release 1.3.1: the bench's power-on race (the scoreboard's start flag set by a blocking
write at the fourth core_clk edge of the power-on reset and read by the scoreboard at the
same edge) fixed with every other same-edge read of the bench's own state, review row B1,
the interface specification's statement that the demodulator port is undefined up to that
edge, the workload passing from random starts 1 to 8 on the RTL and on the 1.0, 1.2.1 and
1.3 top netlists (seed 1 of the netlists and seed 3 of the RTL failed before), the forced
dm_valid case failing the bench, and the clean `make signoff` of all four releases with the
fixed bench, 39 of 39 steps (runs/release_1.3.1.rst).
Release 1.3.2: the four faults of the top's reset and crossing logic repaired in the RTL
(review rows C1 to C4), each with a test that fails on the RTL before the repair and passes
after it (the access sweep with the repaired rule and inputs A and B, DROPS after a dc reset,
a sample at the end of the history clear, the sign-off's crossing check with entries that
state what is built, and `make bench-force-stall`, which must fire the FIFO's assertion);
the interface specification, specification and integration notes stating the repaired
behaviour, with the gaps that the documents left (the control-bit procedure under
PCTRL.freeze, CONTROL.enable cleared, writes to R registers and unlisted partition
addresses, the notch words' unused bits, when the bridge takes a request, the input rate,
reset pulse widths, stopped clocks, the outputs that may wait when a half is freed and the
latency from a channel's last bin to dm_*); every release's top laid out again, the grade top's
long scan wire into the bin dealer split by a buffer on its routed layout, release
1.1's change mapped again by eco/find_id_mapping.py, and whole sign-off runs of all eight
levels with SIGNOFF PASS, with the own checks, and the clean `make signoff` of all four
releases with the release bars, 39 of 39 steps at commit bbcee44 (runs/release_1.3.2.rst). The mapping of
release 1.1's change onto the layout of commit 57389e0 is kept in eco/retired and runs at
that commit.

Open, or not checked in full:

* Release 1.3.2's 1.0 and grade tops keep less setup than the layouts they replace, +0.631
  against +0.689 ns and +0.213 against +0.294 ns (table above).
* The kit's extra DRC rules, which the sign-off leaves out in a design of over 10,000 cells,
  pass on the release 1.3.2 GDS files of the 1.0 top (commit 3bb16af) and the grade's top
  (0f26db0), 862 rules with density, 0 markers, 49 min each (signoff/channelizer_extra_rules.toml
  and its grade copy); they were not run on the 1.1 and 1.3 tops, whose sign-off DRC passes.
* When dc_rst_n asserts, the FIFO's write pointer clears and its word write is cut at once;
  if the clear reached the word decoder before the write enable fell, near a dc_clk edge,
  an unread word could be overwritten before the read side clears. This rests on the order
  of two gate delays, which no check here measures.
* The crossing check judges structure only, so the read data's crossing in the bridge (review
  row C1) is tested by inputs A and B in simulation alone. The DROPS test cuts the dc reset
  0.3 to 1.7 dc_clk cycles after the last sample, and on the RTL before the repair it finds
  the count one short at 0.3 to 0.7 cycles only: at 1.3 to 1.7 cycles that RTL counted every
  drop at the phases of core_clk that the bench reaches.
* The latency bound of 34 core_clk cycles from a channel's last bin to dm_* is derived from
  the RTL; the bench measured 31 at most, and no run reaches the four-way merger contention
  that the bound allows.

* Release 1.3's top takes 2.24 mW off its own cells (26.01 against 28.25 mW, 7.9%), short of
  the 10.2% that the plan derived for partitions at 7.96 mW; the level's figure, which the
  goal counts, is 14.6% below 1.2.1's, and the partitions give 7.05 of the 9.29 mW saved. The
  top's registers on the ungated clock (15.3 mW) would need clock gates in the RTL, which the
  locked bench can't test against mutants (review P1).
* Release 1.3's ideas were judged on finished layouts with the sign-off's own power check,
  not at the clock tree or global route with the flow's power report, which came after them;
  that report agrees with the sign-off within 1% on the 1.2.1 and 1.3 layouts. Five of the
  top's ideas stopped at global route with no power measured (compared by the flow's
  vectorless clock power), and two lost their window figure when their folder was reused.
* The bench's random starts cover eight seeds of one simulator; the sign-off's two-state runs
  use the other simulator's own draws. The bench's wait for the last output can end one
  core_clk edge apart in the two simulators, and with the held demodulator of backpressure
  dm_ready can rise one edge apart where a dc_clk and a core_clk edge meet; no check depends
  on either (runs/release_1.3.1.rst).
* Releases 1.0 and 1.1 keep their grid, in which partition 2's supply straps have no bridge
  to the strip and the strip under it is fed from its neighbours. Their checks pass (own
  drop check 0.806%, sign-off 0.35% at the workload), and only the 130 MHz grade changes.
* Release 1.0's hand-off SDCs of the partition, rebuilt from the period-derived constraints,
  differ from those written at commit 3af687e in two comment lines; the top's are equal, and
  every constraint command is the same. Rebuilt GDS files match 1.0's geometrically, not byte
  for byte (the density fill writes its shapes in thread order), and the stamps in the
  hand-off manifest differ, since the flow's scripts changed; the LEF and netlist views of
  both levels equal the 1.0.1 manifest's.
* One mutant of the top is not closed: 101 (the frame buffer's port B reading in every
  idle cycle, which the RTL's own assertion flags but the mutant check strips). It is
  proved to change no output of the FFT in func mode, but its port B read registers hold
  other words between butterflies, a scan capture could load one, and its port B still
  meets the dealer's reads on one word, which the specification forbids and only that
  assertion sees. Mutant 107 (partition 2 entering reset one core_clk edge late) is
  caught by the access sweep at the end of the reset_core run, which expects at every
  edge of a register access cut by a core reset the outcome that the interface
  specification's edges give ([runs/mutants.rst](runs/mutants.rst)). Seven other
  survivors are proved to change no output, and one more is caught by a new run. The
  mutant proofs (checks/mutants/run.sh, about 20 minutes) are not part of CI.
* The access sweep cuts accesses only in partitions without traffic, sweeps SRAM words
  in one of the five rg_clk phases, and leaves the top's own registers out.
* Release 1.1's bench does not test dc_rst_n against notch_hold, and the reset of the
  channel copy of notch_hold can't be seen from the pins, since the copy reloads at every
  channel start. The comparison of the 1.1 netlists with the patched synthesis proves the
  changed cone and rests the other points on random patterns; the sign-off's equivalence
  check, which passed at both levels, is the full proof. In the partition the tie cell of
  spare cluster 2 now drives nothing, and the top's new constant shares cluster 21's tie.
* The partition's rtl check rests 125 to 139 of 5,396 compare points (the count moves from
  run to run), in the MAC lanes' split multipliers, on 20,000 random cycles rather than a
  proof, and the top's 214 of 12,420, in the FFT's multipliers.
* scan_en is a constant in both modes, so neither the flow nor the sign-off times the net
  from the scan_en port to the scan flops; its slew and load are checked.
* A stricter antenna probe of the merged GDS of the 1.0 and 1.2.1 tops (0 markers) was run
  once by hand on a scratch copy of the kit's deck (runs/release_1.2.rst). The project
  copies no kit file, so it is not repeated, and it is neither in `make signoff` nor in CI;
  the antenna check is the sign-off's.
* The top's timing view leaves out the exceptions that name -through or -to points, so it
  may be tighter than the layout at the crossings.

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
KLayout, Verilator, Python 3 with NumPy, SciPy and Matplotlib, the four tools of tools/README.rst, and the
`signoff` command, which is the project's sign-off.

    make ci                   # the checks of every landing (checks/ci.sh)
    make signoff              # both levels rebuilt to GDS, release 1.1 on them, then the 130 MHz
                              # grade and its release 1.3, each signed off with the own checks
                              # (checks/signoff.sh); RELEASE=1.0, 1.1, 1.2 or 1.3 selects one
    make handoff              # views of both levels for the chip team, with a manifest
    make flat-timing          # the top and its partitions flat, both modes and corners
    signoff run signoff/channelizer_extra_rules.toml --only drc --out build/signoff/extra
                              # the kit's extra DRC rules on the top, hours on one core a group
    make GRADE=130 canceller-final canceller-abstract channelizer-final
                              # release 1.2, the 130 MHz grade, in build/grade_130 (flow/grade_130.mk)
    make GRADE=130 handoff    # the grade's views, SDC at 7.692 ns
    make grade-footprint-check # the grade's LEF footprints and pin orders against 1.0's
    make VARIANT=1.3 canceller-final canceller-abstract channelizer-final
                              # release 1.3, the grade with less power, in build/release_1_3
                              # (flow/release_1_3.mk); VARIANT=1.3 handoff, flat-timing, checks
    make grade-footprint-check FOOTPRINT_BUILD=build/release_1_3   # the same for release 1.3
    make GRADE=130 LEVEL-power-table   # power by group, clock part, unit and SRAM from the sign-off's
                              # instance tables of the whole run and of the traffic window
                              # (signoff/LEVEL_130_window.toml; POWER_RUN names the runs)
    make power-window         # the workload's traffic window from a probe of the RTL run
    make GRADE=130 STAGE=11_global_route channelizer-ir-stage channelizer-ir-parts
                              # the top's own drop check on a stage's database, split by layer,
                              # with the drop map (checks/ir_parts.py, flow/ir_picture.py)
    make LEVEL-path-classes   # worst setup and hold by path class; PATH_PERIOD=7.692 times 1.0 at 130 MHz
    make canceller-final      # the partition to its filled GDS
    make channelizer-final    # the top on the routed partition's views
    make sim                  # the bench in the four-state simulator
    make bench-seeds          # the workload from random starts 1 to 8; bench-seeds-netlist on the
                              # top's final netlist; bench-force-valid, which must fail, and
                              # bench-force-stall, which must fire the input FIFO's assertion
    make eco-src              # release 1.1: a copy of the sources with eco/*.patch, cases from its model
    make release-1.1          # the 1.1 change of both levels on the 1.0 databases, and its own checks
    make eco-function         # the 1.1 function checks of both levels on that copy; eco-sim, eco-bench
    python3 model/gen_cases.py

`make ci` runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, `--only lock,design,bench` on both levels of the release 1.1 copy and of the
130 MHz grade, the partition and the top through placement with the flow's own stops (both
grades), the floorplan and scan check, the equivalence proof of the placed partition,
`signoff run --early` on both placed levels of both grades and of release 1.3, the workload
on the RTL from random starts 1 to 8 with the forced dm_valid and FIFO stall cases, and the checksum of the
workload case against that of commit 6e8e43e (checks/workload_case.sh): 25 steps passing in
about 12 minutes in a clean clone of commit bbcee44, beside the full sign-off run. `make signoff` (230.7 minutes for all 39
steps with --release in a fresh clone of commit bbcee44) counts a level as passed only
when its verdict line opens with SIGNOFF PASS; `SIGNOFF_FLAGS=--release` gives the runs
the release bars, which compare the figures with runs/signoff.csv (write that with
`--record` in runs of their own). The 1.1 configurations run from the patched copy's root, and find
the build two folders up (`cd build/eco/src && signoff run signoff/canceller_1_1.toml`). `build/` should be a link to an empty folder outside the checkout,
and the top's extra DRC rules should not run beside a whole run of the top on a 48 GB
machine.
