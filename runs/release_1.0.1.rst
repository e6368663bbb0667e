Release 1.0.1
=============

Release 1.0.1 is commit 7e4db41. It closes items that release 1.0 (commit 0bb0aee) left
open, on the same layouts. No layout input changed. The bench did change (a new access sweep in reset_core),
so the runs that read it were made again.

Which figures come from where
-----------------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run
     - commit
   * - layouts of both levels (DEF, netlists, LEF, views)
     - clean rebuild of release 1.0, and again here on an empty build folder; final stamps
       canceller e6eb680c1376, channelizer 9d186b61a0d8 in both
     - 783a7d6 (1.0), 725b02f (here)
   * - timing, power, IR, LVS, main DRC of the top
     - release run of the top
     - 0bb0aee
   * - partition whole run with the kit's extra DRC rules
     - whole run, this rebuild
     - 443baec
   * - the kit's extra DRC rules on the top
     - ``signoff/channelizer_extra_rules.toml --only drc``, this rebuild
     - 143b645
   * - the top's bench, coverage and mutants with the access sweep
     - ``--only bench,coverage,mutants``
     - 6bc85ec
   * - the project's own checks, hand-off views and manifest
     - this rebuild
     - 143b645
   * - release runs of both levels on the final bench
     - ``signoff run --release`` at each level, the partition first
     - 444b93b (partition), 4b637ea (top); their design, bench and layout inputs are
       those of the release commit

Rebuild
-------

Both levels were built again from commit 9520611's layout inputs on a new machine with an
empty build folder. The final stamps of both levels equal those of the release 1.0
manifest, and ``make handoff`` wrote every view with the checksum of that manifest except
the two GDS files, whose headers held the build time in 1.0. Hand-off manifest of this
build (excerpt, SHA-256 shortened):

.. code-block:: text

   canceller/canceller.gds         27580482  946609d4837fc189  143b645  build:canceller/final@e6eb680c1376
   canceller/canceller.lef            75834  68a26011f82ed251  143b645  build:canceller/abstract@0b8c003293c8
   canceller/canceller.v            2309076  b0c6f44f25c30c99  143b645  build:canceller/final@e6eb680c1376
   channelizer/channelizer.gds     80207848  2862dc409c32547d  143b645  build:channelizer/final@9d186b61a0d8
   channelizer/channelizer.lef        97525  6a8f4bc2c09614c3  143b645  build:channelizer/final@9d186b61a0d8
   channelizer/channelizer.v        4051130  996e614ed703753d  143b645  build:channelizer/final@9d186b61a0d8

The partition's abstract stamp differs from 1.0's (a4bd3b04545c), which was not traced;
its LEF is the same file. The own checks gave the
same figures as in 1.0:

.. code-block:: text

   FIGURE flat_func_slow_setup_wns_ns 0.717
   FIGURE flat_func_fast_hold_wns_ns 0.070
   FIGURE flat_shift_fast_hold_wns_ns 0.070
   FIGURE flat_clock_insertion_ns 4.527 at spare_57_flop0/CLK (limit 5.1)
   FIGURE spare_distance_um 129.2 (canceller), 138.4 (channelizer)
   FIGURE decap_share_pct 39.78 (canceller), 38.98 (channelizer)
   FIGURE scan_shift_chains_intact 4 of 4 (canceller), 26 of 26 (channelizer)
   FIGURE x_control_unknown_samples 0 (both levels, RTL and netlists)

The partition's whole run
-------------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1621 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=8.1179 period_ns=8.695 setup_slack_ns=1.0722 hold_slack_ns=0.099001
   SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults

Its DRC ran the main deck and the kit's extra rules in groups of one core each. Every
group found no marker.

.. list-table::
   :header-rows: 1

   * - group
     - time (s)
     - markers
   * - front end
     - 220
     - 0
   * - back end
     - 266
     - 0
   * - wells
     - 186
     - 0
   * - extra 0 (front-end and device rules)
     - 982
     - 0
   * - extra 1 to 4 (latch-up)
     - 320, 470, 422, 623
     - 0
   * - extra 5 (metal, vias, fill)
     - 331
     - 0

The kit's extra DRC rules on the top
------------------------------------

``signoff/channelizer_extra_rules.toml --only drc`` ran on this build once the partition's
whole run, extra rules included, had passed on the same partition GDS, and nothing else
used the top's configuration while it ran. The partition's SRAM types were already named
as macros at the top. This time the run took the partitions as signed-off blocks, as the
top's whole run does, so each level's extra rules judged that level's own layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6695 s
           note: black boxes, not checked inside: canceller (passed in build/signoff/canceller/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist,
                 RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL channelizer (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - group
     - rules
     - time (s)
     - markers
   * - front end
     - main deck, as in the whole run
     - 399
     - 0
   * - back end
     - main deck, as in the whole run
     - 514
     - 0
   * - wells
     - n-well and buried layer
     - 288
     - 0
   * - density
     - the kit's density deck
     - 1,704
     - 0
   * - extra 0
     - front-end and device rules
     - 6,156
     - 0
   * - extra 1 to 4
     - latch-up (LU)
     - 574, 827, 833, 3,192
     - 0
   * - extra 5
     - Metal1 to Metal5, vias, slots and the metal fill rules
     - 642
     - 2 (M2.d), inside the partitions' outlines, not counted

The run took 6,695 s, against 14,613 s for the 1.0 run that checked inside the
partitions. Its verdict counts no violation. The extra 5 group's report holds two M2.d
(Metal2 area) markers, at (1253.76, 409.08) and (2292.96, 409.08) um, each 0.21 x
0.29 um: the Metal2 enclosure of a top-level Via2 that lands on a partition pin at the
partitions' south edge, seen alone because the partition is a black box in the checked
layout. In the merged GDS each joins the partition's own Metal2 pin shape, and the
merged shapes are 1.56 and 1.73 um2, so the rule holds there (read with KLayout on
build/channelizer/final.gds). Both markers lie inside the outline of a partition, which
this run takes as a signed-off block, and its drc_violations figure is 0.

make signoff on a real verdict
------------------------------

``checks/signoff.sh`` now passes a level on a verdict line that opens with
``SIGNOFF PASS``. Its test of one line (``checks/signoff.sh --verdict LINE``):

.. code-block:: text

   0 : SIGNOFF PASS canceller: 30 passed; not applicable: lock
   0 : SIGNOFF PASS
   1 : SIGNOFF OPEN canceller: 27 passed, open: drc
   1 : SIGNOFF FAIL channelizer: 3 failed
   1 : SIGNOFF PASSED
   1 : xSIGNOFF PASS

Reproducible GDS
----------------

The flow writes the merged GDS with every date field at zero, and the hand-off copy takes
the commit's time instead. The partition's GDS written twice from the same DEF and fill
was the same file, and two hand-off copies of it were the same file. A truncated GDS
fails the copy (``no end of library within its 1000000 bytes``).

Mutants 101 and 107
-------------------

107 is caught. The access sweep, now at the end of ``reset_core``, expects at every
offset of a register access cut by a core reset the outcome that the interface
specification gives (Register port, Core reset against an access), and the sign-off's
mutant check of the top lists it as caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 385 s
   107,control,caught,"test=reset_core,verilator+rand+reset+2",rtl/common/reset_sync.sv:12: g_partition_reset[2].u_reset_sync.synced is never reset
   101,control,survived,,rtl/top/fft.sv:151: u_fft.u_frame_buffer.b_en stuck at 1
   mutants_percent 86.7, control_mutants_percent 95.0 (was 90.0)

101 is proved at the FFT's outputs (checks/mutants, t101 by induction in 3 s, where the
proof had stopped at 600 s) but not closed: port B's read registers differ between
butterflies, a scan capture could load one, and the collision with the dealer's reads
stays (runs/mutants.rst).

Working out the access rule found a weakness of the register bridge: with core_rst_n
low for less than two rg_clk cycles, an access that was already acknowledged can be taken
a second time (28 of the sweep's 938 cuts). It is listed in the README.

Release runs
------------

Both levels' release runs were made again on this build once the bench was final. Each
compares its figures with runs/signoff.csv, which holds 1.0's, and found them within the
record's bar. The partition's release leaves the kit's extra rules out, as a release of
over 10,000 cells does; its whole run above ran them.

.. code-block:: text

   canceller, --release (444b93b):
   PASS  bench        14 of 14 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults

   channelizer, --release (4b637ea):
   PASS  bench        16 of 16 items passed, 45 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  gatesim      22 of 22 items passed, 467 s
   PASS  power        5 of 5 items passed, 996 s
           note: each canceller counts with the 8.118 mW of its own run
   PASS  mutants      2 of 2 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1346 s
   PASS  lvs          13 of 13 items passed, 1588 s
           note: black boxes, not checked inside: canceller (passed in build/signoff/canceller/report.json)
   PASS  drc          3 of 3 items passed, 2840 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=57.533 period_ns=8.695 setup_slack_ns=0.68895 hold_slack_ns=0.11219
   SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults

The figures are those of release 1.0 to the last digit: setup +1.072 and +0.689 ns, hold
+0.099 and +0.112 ns, power 8.118 and 57.533 mW.

Still open
----------

* Top mutant 101 is proved at the FFT's outputs, not closed (runs/mutants.rst).
* The register bridge can take an acknowledged access a second time after a core reset
  shorter than two rg_clk cycles (interface specification, Register port).
* ``make signoff`` did not run end to end in a clean clone here. Its steps were run one by
  one on this build; it now also builds and signs off release 1.1 unless ``RELEASE=1.0``.
* The items of release 1.0 that this release did not take up stand as they were: the
  partition's rtl check on random cycles for 138 points, scan_en untimed, and the top's
  timing view without the -through and -to exceptions.
