Release 1.2.1: the grade's top drop check, and the releases' record
===================================================================

Release 1.2 signed off both levels of the 130 MHz grade, with one of the project's own checks
failing on the top: the static drop fed only at the five taps per rail, with the timer's
default activity for the top's cells and each partition at the power of its grade run, gave
1.117% on VDD and 0.942% on VSS against the top's 1.0% (runs/grade_130.rst, Own checks). The
check is kept as it was, with the same activity, block powers, taps and limit. Release 1.2.1
finds the cause in the supply grid, fixes it in the grade's own settings and signs the grade
off again. Releases 1.0 and 1.1 stay as released.

Where the drop builds
---------------------

The check's grid was written as a SPICE deck for each rail (flow/ir_deck.tcl, the same cell
and block powers and the same taps) and solved again by checks/ir_parts.py, which fails unless
its worst drop equals the check's within 0.1 mV. From the worst cell, the script follows the
steepest rise in supply up to a tap and adds up the drop on each layer and via on the way, so
the parts add up to the whole drop. ``make GRADE=130 STAGE=<stage> channelizer-ir-stage
channelizer-ir-parts`` runs the check and the split on any stage's database.

Release 1.2's final and global-route databases were kept aside before the rebuild and
analysed the same way (STAGE naming links to them). On its final layout (VDD, worst cell
clkbuf_20_7_0_core_clk at x = 4,102 um, y = 253 um):

.. code-block:: text

   part                              mV   share   length um
   TopMetal2 over the strip        6.82   50.9%      1980.0
   Metal1 wire                     3.73   27.8%        32.6
   TopMetal1 above the strip       1.04    7.8%       193.1
   TopMetal2 over the partitions   0.64    4.7%       559.7
   TopMetal2 tap strap             0.50    3.8%        19.9
   via TopMetal1-TopMetal2         0.29    2.1%
   TopMetal1 in the strip          0.19    1.4%       151.2
   via stack Metal1-TopMetal1      0.20    1.5%
   total                          13.41   (check: 13.40 mV, 1.117%)

VSS splits the same way: 11.25 mV, of which 7.13 mV on TopMetal2 and 3.05 mV on Metal1.
Half of the drop lies on the strip's own TopMetal2 straps, along 2 mm of the strip, and not
on the way down from the taps. So the strip under the hot spot was fed sideways. The current
that enters the strip across its top edge (y = 405 um) shows where from:

.. code-block:: text

   x from (um)      0    500   1000   1500   2000   2500   3000   3500   4000   4500   5000   5500   6000
   release 1.2    1.9    4.3    4.2    8.5    7.2   13.0    3.7    0.0    0.0   11.7    6.5    5.0    0.5  mA
   release 1.2.1  1.8    4.1    3.4    7.4    5.4    6.7    8.3    8.4   11.0    5.3    4.0    2.5    0.2  mA

Nothing entered between x = 3,500 and 4,500 um, which is under partition 2. The partitions'
supply pins are vertical TopMetal1 straps, and the top joins each to the strip's TopMetal1
strap of its net below it by a short TopMetal2 bridge, made only where that strap lies within
20 um (flow/channelizer_pdn.tcl). The partitions are placed 1,512 um apart, 12 um off the
strip's 60 um strap pitch, so each sits differently on it: partition 0's VDD pins lie 4.8 um
from a strip strap, partition 1's 16.8 um, partition 3's 19.7 um and partition 2's 28.3 um.
Partition 2 therefore had no bridge at all (0 of 49 pins; the flow logged 147 bridges of 196),
and the strip under it hung on its neighbours through 2 mm of TopMetal2. The same holds in
releases 1.0 and 1.1, whose grid is the same; their check passes there at 0.806% (VDD) with
88.6 mW, 9.67 mV of which 4.82 mV lie on the strip's TopMetal2 in the same way.

The power around the worst cell adds to it. Within 350 um of it (x = 3,752 to 4,452 um) the
strip's cells draw 24.7 mW of the check's 115.1 mW, 35.3 mW per mm of strip against 13.0 mW
per mm on average. The FFT sits there, with its butterflies and frame buffer:

.. code-block:: text

   unit (nearest named cell)   mW    share of the window   share of all
   fft                        8.86          35.9%               7.7%
   decap cells                7.17          29.0%               6.2%
   clock tree                 4.67          18.9%               4.1%
   bin_dealer                 1.28           5.2%               1.1%
   reg_bridge                 0.87           3.5%               0.8%
   reg_file                   0.80           3.2%               0.7%
   spare cells, pfb, dc_fifo  1.02           4.1%               0.9%

The drop map of VDD over the floorplan, release 1.2 and release 1.2.1 on one scale (0 to
14 mV), drawn by flow/ir_picture.py from the solved decks: doc/images/channelizer_130_drop_vdd_release_1.2.png
and doc/images/channelizer_130_drop_vdd.png.

The fix
-------

Attempt 1 moved the strip's TopMetal1 straps, not the partitions or the TopMetal2 grid: an
offset of 42.56 um from the core edge in place of 20 um (flow/grade_130.mk) puts every
partition's pins within 5.8 to 17.8 um of a strip strap of their net, so all 196 pins get a
bridge. The grade's grid now fails where a partition pin is left without one
(PDN_BRIDGE_EVERY_PIN); with release 1.0's offset it failed as it should::

   no strip strap within 20 um of 24 u_canceller_2 VDD pins
   no strip strap within 20 um of 25 u_canceller_2 VSS pins
   Error: pdn.tcl, 41 supply pins of the partitions without a bridge to the strip

The TopMetal2 straps, and so the top's supply pins and the taps, are as in release 1.0, and
so are the outline, the pin order and the partition. Judged at global route before any
detailed routing (the check on 11_global_route, which on the release 1.2 layout gives the
final figure, 13.40 mV, to the digit):

.. list-table::
   :header-rows: 1

   * - at global route
     - release 1.2
     - attempt 1
   * - drop check, VDD / VSS
     - 1.117% / 0.942%
     - 0.713% / 0.714%
   * - global-route overflow
     - 2 tracks on 2 gcell edges
     - 1 track on 1 gcell edge
   * - flow's setup / hold slack after global-route repair
     - +0.185 / +0.150 ns
     - +0.300 / +0.150 ns

Only the via stacks under the TopMetal1 straps moved, and the router and the paths did not
notice. The first attempt passed, so no second or third was made. On the final layout the
split is now:

.. code-block:: text

   part                              mV   share   length um
   Metal1 wire                     3.65   42.7%        24.0
   TopMetal2 over the strip        2.57   30.1%      1982.9
   TopMetal2 tap strap             0.99   11.6%        79.9
   TopMetal1 above the strip       0.58    6.8%       179.5
   TopMetal2 over the partitions   0.22    2.6%       378.4
   TopMetal1 in the strip          0.19    2.2%       120.8
   vias                            0.35    4.1%
   total                           8.55   (check: 8.55 mV, 0.713%)

What limits it now is the Metal1 rail between a cell and the nearest via stack of its net,
up to 30 um away at the 60 um strap pitch, at 3.65 mV. The window around the worst cell draws
27.4 mW (39.1 mW per mm), the FFT again the largest part.

The grade rebuilt
-----------------

The partition was not rebuilt: its DEF, netlist and views are release 1.2's (its GDS was
merged again from the same DEF, and matches geometrically). The top was rebuilt from its
grid on (``make GRADE=130 channelizer-final``, 9 min):

.. code-block:: text

   channelizer-final: worst setup slack 0.221 ns (func, slow)   worst hold slack 0.097 ns (func, fast)
                     router violations: 0, antenna violations: 0
                     FIGURE clock_insertion_slow_ns 4.590 (limit 5.1)  FIGURE clock_skew_slow_ns 0.500 (limit 0.7)
                     FIGURE decap_share_pct 38.91 (at least 5)         FIGURE spare_distance_um 139.2 (at most 150)
                     FIGURE ir_drop_VDD_pct 0.713 (8.55 mV of 1.2 V, limit 1.0 %)
                     FIGURE ir_drop_VSS_pct 0.714 (8.57 mV of 1.2 V, limit 1.0 %)
                     PASS
   flat-timing:      FIGURE flat_func_slow_setup_wns_ns 0.223          FIGURE flat_func_fast_hold_wns_ns 0.081
                     FIGURE flat_shift_slow_setup_wns_ns 18.272         FIGURE flat_shift_fast_hold_wns_ns 0.081
                     FIGURE flat_clock_insertion_ns 4.557 (limit 5.1)   FIGURE flat_partition_insertion_ns 2.319 (limit 2.7)
                     FIGURE flat_clock_skew_ns 0.499 (limit 0.7)
   scan shift:       FIGURE scan_shift_chains_intact 26 of 26, 0 bit errors; chains 366 to 389
   X-start:          FIGURE x_control_unknown_samples 0 (RTL and netlist)

Release 1.0's rebuild with the changed grid script gave release 1.0's netlists, DEFs, LEF and
Liberty views byte for byte; its grid log now lists partition 2's 49 pins without a bridge.

Sign-off
--------

The partition's layout is release 1.2's, but its GDS was merged again, so its whole run was
made first on the new files: SIGNOFF PASS canceller_130: 31 passed, with release 1.2's
figures (setup +0.367 ns, hold +0.102 ns, 8.85 mW, drop 0.042%). The top's figures moved, so
it was run with ``--record`` (21.6 min) and its rows of runs/signoff.csv were committed:

.. code-block:: text

   SIGNOFF PASS channelizer_130: 31 passed; not applicable: frozen, faults, record
   PASS  ir           2 of 2 items passed, 533 s
     drop/VDD  0.24483 % (at most 1), 2.94 mV at clkbuf_12_2_0_core_clk (3828.55, 276.217)
     drop/VSS  0.24283 % (at most 1), 2.91 mV at clkbuf_11_2_0_core_clk (3827.48, 271.857)
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  lvs          13 of 13 items passed, 646 s

.. list-table::
   :header-rows: 1

   * - channelizer_130, sign-off
     - release 1.2 (9825e75)
     - release 1.2.1
   * - setup, slow corner
     - +0.194 ns
     - +0.294 ns
   * - hold, fast corner
     - +0.116 ns
     - +0.124 ns
   * - power at the workload
     - 63.85 mW
     - 63.64 mW
   * - drop at the workload, VDD / VSS
     - 0.382% / 0.340%
     - 0.245% / 0.243%
   * - cell area
     - 473,185 um2
     - 473,529 um2
   * - wire length
     - 2,629,350 um
     - 2,622,620 um

On commit 6e8e43e, which holds those rows, both levels then passed their whole and release
runs on the same layout files, each with its own --out, the partition's whole run first and
the top taking it as the partition's sign-off:

.. code-block:: text

   canceller_130, whole (11.3 min):     SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
   canceller_130, --release (7.7 min):  SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
                                        PASS  record       15 of 15 items passed
   channelizer_130, whole (22.2 min):   SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults
                                        PASS  record       16 of 16 items passed
                                        PASS  drc          3 of 3 items passed, 1326 s
   channelizer_130, --release (21.0 min): SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults

Figures of both runs of a level are equal: partition setup +0.367 ns, hold +0.102 ns,
8.85 mW, drop 0.042%; top setup +0.294 ns, hold +0.124 ns, 63.64 mW, drop 0.245%, skew at
the port registers 0.217 ns. The grade's hand-off views were written again on 6e8e43e
(``make GRADE=130 handoff``, 6.4 min), and their LEF footprints and pin orders equal release
1.0's (``make grade-footprint-check``: 175 of 175 and 220 of 220 pins, both PASS). CI on a
clean clone of 6e8e43e with an empty HOME: 17 passed, 0 failed, in 9.4 min.

The top's GDS changed, so the kit's extra DRC rules were run on it again
(signoff/channelizer_130_extra_rules.toml, ``--only drc``, own --out), started after the
partition's whole run on 6e8e43e had passed and after the top's release run, with nothing
else running: ``PASS  drc  3 of 3 items passed, 2497 s`` (41.6 min), every report empty
(front, back, wells, density and the six extra groups, 0 markers; release 1.2's lone
uncounted M2.d marker at a partition pin is gone too). The verdict line of such a run reads
SIGNOFF PARTIAL, as only drc is run.

Releases 1.0 and 1.1
--------------------

Both stay as released. The grid script's new count changes their logs only: release 1.0's
rebuild (``make channelizer-final``) gave its netlists, DEFs, LEF and Liberty views byte for
byte, and its grid log now says that 24 VDD and 25 VSS pins of u_canceller_2 have no strip
strap within 20 um. Their checks pass with it (own drop check 0.806% on VDD, sign-off 0.35%
at the workload), so the grid is listed as a weakness of those releases, not changed.

All three releases from a clean clone
-------------------------------------

``make signoff`` with no RELEASE rebuilds release 1.0, applies the 1.1 change on its
layouts and builds the grade, with a sign-off run of each level and the own checks of each
release, one step after another. It was run once in a fresh clone of commit 215f750, with
build/ a link to an empty folder and the repository's sibling folder holding the locked
limits, nothing else heavy running beside it (a probe of the kit's antenna deck, two threads
at the lowest priority, ran during its first hour; see below). It passed every step in
152.4 min (9,142 s):

.. code-block:: text

   PASS canceller-layout (224 s)              PASS channelizer-layout (422 s)
   PASS canceller-signoff (553 s)             SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults
   PASS channelizer-signoff (1107 s)          SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults
   PASS canceller-checks (20 s)               PASS channelizer-checks (37 s)
   PASS scan-shift (4 s)                      PASS x-start (1 s)
   PASS flat-timing (51 s)
   PASS canceller-1.1-layout (179 s)          PASS canceller-1.1-signoff (565 s)
                                              SIGNOFF PASS canceller_1_1: 31 passed; not applicable: lock, levels, faults
   PASS channelizer-1.1-layout (426 s)        PASS channelizer-1.1-signoff (1292 s)
                                              SIGNOFF PASS channelizer_1_1: 32 passed; not applicable: lock, faults
   PASS canceller-1.1-checks (144 s)          PASS channelizer-1.1-checks (360 s)
   PASS handoff (510 s)
   PASS grade-canceller-layout (210 s)        PASS grade-channelizer-layout (435 s)
   PASS grade-canceller-signoff (619 s)       SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
   PASS grade-channelizer-signoff (1439 s)    SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults
   PASS grade-checks (94 s)                   PASS grade-scan-shift (5 s)
   PASS grade-x-start (1 s)                   PASS grade-flat-timing (88 s)
   PASS grade-handoff (356 s)                 PASS grade-footprint (0 s)
   signoff: 26 passed, 0 failed

The 1.1 runs list lock as not applicable since they run from the patched copy's root, as
before (README). Every figure equals the README's:

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - README
   * - canceller 1.0: setup, hold, power, drop
     - +1.0722, +0.0990 ns, 8.1179 mW, 0.0336%
     - +1.072, +0.099 ns, 8.12 mW, 0.034%
   * - channelizer 1.0: setup, hold, power, drop
     - +0.6890, +0.1122 ns, 57.533 mW, 0.3532%
     - +0.689, +0.112 ns, 57.5 mW, 0.35%
   * - 1.0 flat: setup, hold, insertion, in a partition, skew
     - +0.717, +0.070, 4.527, 2.262, 0.394 ns
     - +0.717, +0.070, 4.53, 2.26, 0.39 ns
   * - 1.0 own: utilization, decap, spares, chains, own drop
     - 52.2%; 39.78% / 38.98%; 129.2 / 138.4 um; 388-389 / 366-389; 0.806% / 0.719%
     - 52.2%; 39.8% / 39.0%; 129.2 / 138.4 um; 388-389 / 366-389; 0.81%
   * - canceller 1.1: setup, hold, power
     - +1.0738, +0.1001 ns, 8.1186 mW
     - +1.074, +0.100 ns, 8.119 mW
   * - channelizer 1.1: setup, hold, power, drop
     - +0.6891, +0.1122 ns, 57.536 mW, 0.3532%
     - +0.689, +0.112 ns, 57.5 mW, 0.35%
   * - 1.1 own: spares, chains of the partition
     - 143.7 um, 389-390
     - 143.7 um, 389-390
   * - canceller 1.2: setup, hold, power, drop
     - +0.3672, +0.1018 ns, 8.8469 mW, 0.0422%
     - +0.367, +0.102 ns, 8.85 mW, 0.042%
   * - channelizer 1.2: setup, hold, power, drop
     - +0.2939, +0.1243 ns, 63.64 mW, 0.2448%
     - +0.294, +0.124 ns, 63.6 mW, 0.245%
   * - 1.2 flat: setup, hold, insertion, in a partition, skew
     - +0.223, +0.081, 4.557, 2.319, 0.499 ns
     - +0.223, +0.081, 4.56, 2.32, 0.50 ns
   * - 1.2 own: utilization, decap, spares, own drop VDD / VSS
     - 52.1%; 39.78% / 38.91%; 129.2 / 139.2 um; 0.713% / 0.714%
     - 52.1%; 39.8% / 38.9%; 129.2 / 139.2 um; 0.713% / 0.714%
   * - 1.2 footprints and pin orders against 1.0
     - 175 of 175, 220 of 220, both orders equal
     - equal

The hand-off views of this build were compared with those of the build that made this
record: netlists, LEF, Liberty and SDC views of both releases' hand-offs are equal byte for
byte, and the SPEF files differ only in their date line.

Two trials came before it, also in a fresh clone (of 712beb6) with an empty build folder:
the release 1.0 steps alone (``RELEASE=1.0``, 10 of 10, 48.9 min) and then the grade's
steps alone (``RELEASE=1.2``, 9 of 9, 45.8 min), with the same figures.

A probe of the antenna rules across the partitions' edges
---------------------------------------------------------

The sign-off does not judge in full the nets that cross a partition's edge, since the
partition's abstract has no antenna values (the sign-off command's help, closing), and the
kit's antenna deck marks a net as protected once any
diffusion joins it, by whatever layer, even one made after the metal being judged. As a
probe beyond the sign-off, a copy of the kit's antenna deck was run in which a diffusion
counts at a layer only where the layers up to that one join it (more than 0.16 um2 of it
sets that layer's ratio to zero), and every net is judged against the limit for gates
without a diode (Ant.b, 200). It ran on the merged, filled GDS of both tops, the partitions
flat inside them (63 million polygons each), two threads at the lowest priority:

.. code-block:: text

   release 1.0 top (build/channelizer/final.gds)            0 markers in 31 rules, 17.6 min
   release 1.2.1 top (build/grade_130/channelizer/final.gds) 0 markers in 31 rules, 18.6 min

The same copy of the deck flags a 1,000 um Metal1 wire on one inverter input with no diode
(Ant.b on every layer from Metal1 up, the cumulative ratio), so it does see a bad net.
The copy is not committed, as it is the kit's file; the probe is not part of make signoff.
