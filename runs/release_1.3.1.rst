Release 1.3.1
=============

Release 1.3.1 is release 1.3 with one fault of the testbench fixed: from some random start
states the bench took the demodulator port's power-up contents for an output. The RTL, the
layouts of every release, the constraints and the locked limits are unchanged. This record
gives the failure, its cause, the fix and the runs that show it, and the clean ``make
signoff`` of all four releases with the fixed bench.

The failure
-----------

The flow's power runs start the top's netlist from a random draw of the kit's flops, as the
sign-off's two-state run does. From the draw of seed 1 the workload failed on the 1.3 top
netlist (build/release_1_3/channelizer/final.v, registers and memories at 0, flops drawn by
seed 1, 7.692 ns), reproduced on commit 0e587dd:

.. code-block:: text

   case tests/cases/workload: 1280 samples, 10 frames written, 0 skipped, 0 setup writes
              24076 mismatch bin 65 frame 0: got 0b0efb2d expected 00000000
          323526520 mismatch bin 65 frame 2: got 00000000 expected fffb0001
          ...
          603515320 mismatch bin 65 frame 9: got 009a00b4 expected ffba01b6
   BENCH FAIL unexpected output for bin 65: all 10 of its samples have arrived

The first "output" is taken at 24.076 ns, which is core_clk's fourth rising edge (the clock
starts at 1 ns) with core_rst_n low since 1 ps. Every later sample of bin 65 is then
compared with the frame before it, and the tenth is one too many. The same runs of seeds 1
to 8 on the 1.0 top netlist and on the RTL showed that it was not a property of the 1.3
layout (table below): seed 1 fails on the 1.0 netlist the same way, and seed 3 on the RTL
at both periods (bin 101).

Cause
-----

The reading of the bench was right. One ``always @(posedge core_clk)`` block counted the
edges of the power-on reset and set ``power_on_done`` by a blocking write at the fourth
edge. The scoreboard, another block on the same edge, collected an output when
``power_on_done && dm_valid && dm_ready``. Whether it saw the flag set at that edge
depended on the order in which the simulator ran the two blocks. At the fourth edge
dm_valid still has its power-up value, since the core reset synchronizer resets the top's
logic at that edge, and from a random start it can be 1. In this simulator the flag's
block ran first, so the scoreboard took the value. The sign-off's runs, in another
simulator, passed.

Fix
---

Every piece of the bench's own state that another process reads at the same clock edge
now changes by a nonblocking write, so that each reader sees the state from before the
edge whatever the order (tb/channelizer_tb.sv, commit b6581d8). The bench looked for the
pattern in every clocked block and every task that resumes at a clock edge:

.. list-table::
   :header-rows: 1

   * - state
     - written
     - read at the same edge by
     - now
   * - power_on_done
     - fourth core_clk edge of the power-on reset
     - the scoreboard
     - nonblocking; outputs count from the fifth edge, the first after the core has reset
   * - core_settled
     - every core_clk edge
     - the demodulator port check's enable
     - nonblocking, set from the second edge after a release, so the check runs from the
       third edge after a release through the first edge of the next reset, the stronger
       window of the two old orders at each end
   * - rg_check_active
     - third rg_clk edge of the power-on reset
     - the register port check
     - nonblocking at the second edge, so the check runs from the third, with the reset
       sequence's timing unchanged
   * - ack_forbidden
     - second rg_clk edge of reset_core's first reset, and its second release
     - the rg_ack check
     - nonblocking at the first edge, so the check runs from the second; the clear is
       nonblocking too
   * - ready_hold
     - a dc_clk edge and a core_clk edge of core_reset_with_output_held
     - dm_ready's driver
     - nonblocking
   * - core_cycle
     - every core_clk edge, by the scoreboard
     - the register host at rg_clk's falling edge, which meets a core_clk rising edge
       every 8,000 core cycles at 115 MHz
     - the host reads core_cycle_seen, the count from before the edge

These reads stay as they were, and are safe:

* wait_outputs reads the scoreboard's count after a core_clk edge. It can end one edge
  later with one order than with the other, and then waits 1,000 edges before any check,
  so no verdict depends on it.
* The access sweep reads the last core_clk edge's time at an rg_clk edge and moves it to
  the first core_clk edge after the launch, 20 ns later, so both values give the same edge.
* dc_pending is cleared on dc_clk's rising edge and read only on its falling edge or
  between edges.
* With the held demodulator of backpressure, dm_ready's driver reads the sample count,
  which the sample process changes on dc_clk's falling edge. The two edges meet every
  8,695 dc_clk cycles at 115 MHz, and then dm_ready rises one edge earlier or later; every
  check holds for either edge.
* start_segment changes the scoreboard's frame counts only at power-on or long after a
  core reset, when no output can arrive.
* The port checks (tb/dm_handshake_check.sv, tb/rg_handshake_check.sv) keep their own
  state in their own blocks.

The scoreboard's one change in behaviour is that it no longer takes a transfer at the
fourth edge of the power-on reset. The check that dm_valid is 0 from the fifth edge of any
core reset, the held-output check of core_reset_with_output_held and the rest are
unchanged. The interface specification (Demodulator output) now states once that dm_valid,
dm_data and dm_tag are undefined from power-on up to the fourth core_clk edge with
core_rst_n low, and the integration notes (Clocks and resets) say what that asks of the
demodulators.

Release 1.1's bench patch (eco/bench.patch) applied with offsets only, and GNU patch then
leaves a backup file, which the 1.1 build refuses. It was written again by
eco/make_patches.sh from the patched copy of the fixed sources: only its line numbers and
blob names moved, and its added and removed lines are the same, so 1.1's bench is 1.0's
plus the same change. The RTL and model patches came out unchanged.

Runs from random starts
-----------------------

``make bench-seeds`` runs the workload on the RTL with the top drawn in two states from
seeds 1 to 8, and ``make bench-seeds-netlist`` on the top's final netlist of the grade or
release in hand, with registers and memories at 0 and the kit's flops drawn from the seed.
Before is commit 0e587dd's bench, after is b6581d8's, both on the layouts of the build that
made the 1.3 records:

.. list-table::
   :header-rows: 1

   * - design
     - before
     - after
   * - RTL, 8.695 ns
     - 7 of 8 (seed 3: unexpected output for bin 101)
     - 8 of 8
   * - RTL, 7.692 ns
     - 7 of 8 (seed 3: unexpected output for bin 101)
     - 8 of 8
   * - release 1.0 top netlist, 8.695 ns
     - 7 of 8 (seed 1: unexpected output for bin 65)
     - 8 of 8
   * - release 1.3 top netlist, 7.692 ns
     - 7 of 8 (seed 1: unexpected output for bin 65)
     - 8 of 8

Each run is the whole workload (1,280 samples, 2,560 outputs compared with the model), 4 s
in this simulator, so no shorter run was needed. The eleven runs of ``make sim`` and the
sign-off's lock, design and bench checks of the top (16 of 16) pass with the fixed bench.

``make bench-force-valid`` runs the workload with tests/force_dm_valid.sv as a second top,
which forces the bench's dm_valid high from just after the fourth core_clk edge of the
power-on reset through the fifth. The fixed bench fails, on the RTL and on the 1.3 top
netlist:

.. code-block:: text

                  27085 dm_valid forced high after core_clk edge 4 of the power-on reset
   BENCH FAIL dm_valid is 1 while the core is in reset

With the force changed to a 0, the same target fails ("the bench missed the forced
dm_valid"), which shows that its check can fail. CI runs the eight RTL seeds and the forced
case, and ``make signoff`` runs the seeds on the RTL and on each release's rebuilt top
netlist.

All four releases from a clean clone
------------------------------------

``make signoff`` with no RELEASE rebuilds release 1.0, applies the 1.1 change on its
layouts, builds the 130 MHz grade (release 1.2.1) and release 1.3, with a sign-off run of
each level and the own checks of each release, one step after another. It ran once in a
fresh clone of commit d28a7c7, which holds the fixed bench, with build/ a link to an empty
folder and the repository's sibling folder holding the locked limits, nothing else heavy
running beside it. The commits after d28a7c7 change only the CI script, the documents and
the records. It passed all 39 steps in 180.9 min (10,853 s):

.. code-block:: text

   PASS canceller-layout (175 s)              PASS channelizer-layout (383 s)
   PASS canceller-signoff (520 s)             SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults
   PASS channelizer-signoff (1123 s)          SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults
   PASS canceller-checks (19 s)               PASS channelizer-checks (32 s)
   PASS scan-shift (4 s)                      PASS x-start (0 s)
   PASS flat-timing (47 s)                    PASS random-starts (67 s)
   PASS canceller-1.1-layout (194 s)          PASS canceller-1.1-signoff (539 s)
                                              SIGNOFF PASS canceller_1_1: 31 passed; not applicable: lock, levels, faults
   PASS channelizer-1.1-layout (329 s)        PASS channelizer-1.1-signoff (1030 s)
                                              SIGNOFF PASS channelizer_1_1: 32 passed; not applicable: lock, faults
   PASS canceller-1.1-checks (134 s)          PASS channelizer-1.1-checks (292 s)
   PASS handoff (405 s)
   PASS grade-canceller-layout (159 s)        PASS grade-channelizer-layout (355 s)
   PASS grade-canceller-signoff (492 s)       SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
   PASS grade-channelizer-signoff (1179 s)    SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults
   PASS grade-checks (68 s)                   PASS grade-scan-shift (4 s)
   PASS grade-x-start (1 s)                   PASS grade-flat-timing (60 s)
   PASS grade-random-starts (74 s)            PASS grade-handoff (252 s)
   PASS r13-canceller-layout (180 s)          PASS r13-channelizer-layout (421 s)
   PASS r13-canceller-signoff (556 s)         SIGNOFF PASS canceller_1_3: 31 passed; not applicable: frozen, levels, faults
   PASS r13-channelizer-signoff (1235 s)      SIGNOFF PASS channelizer_1_3: 32 passed; not applicable: frozen, faults
   PASS r13-checks (77 s)                     PASS r13-scan-shift (5 s)
   PASS r13-x-start (1 s)                     PASS r13-flat-timing (62 s)
   PASS r13-random-starts (42 s)              PASS r13-handoff (336 s)
   PASS grade-footprint (0 s)                 PASS r13-footprint (1 s)
   signoff: 39 passed, 0 failed

The random-starts steps ran the workload from seeds 1 to 8 on the RTL and on the rebuilt
top netlist of release 1.0, the grade and release 1.3 (8 of 8 each), and the forced
dm_valid case failed the bench as it must. The 1.1 runs list lock as not applicable since
they run from the patched copy's root, as before. No sign-off figure moved, so no level was
recorded again and runs/signoff.csv is unchanged. Every figure equals the README's:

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
   * - 1.1 own: spares, chains of the partition and the top
     - 143.7 um; 389-390 / 366-390
     - 143.7 um; 389-390 / 366-390
   * - canceller 1.2.1: setup, hold, power, drop
     - +0.3672, +0.1018 ns, 8.8469 mW, 0.0422%
     - +0.367, +0.102 ns, 8.85 mW, 0.042%
   * - channelizer 1.2.1: setup, hold, power, drop
     - +0.2939, +0.1243 ns, 63.64 mW, 0.2448%
     - +0.294, +0.124 ns, 63.6 mW, 0.245%
   * - 1.2.1 flat: setup, hold, insertion, in a partition, skew
     - +0.223, +0.081, 4.557, 2.319, 0.499 ns
     - +0.223, +0.081, 4.56, 2.32, 0.50 ns
   * - 1.2.1 own: utilization, decap, spares, own drop VDD / VSS
     - 52.1%; 39.78% / 38.91%; 129.2 / 139.2 um; 0.713% / 0.714%
     - 52.1%; 39.8% / 38.9%; 129.2 / 139.2 um; 0.713% / 0.714%
   * - canceller 1.3: setup, hold, power, drop
     - +0.2560, +0.1083 ns, 7.0842 mW, 0.0268%
     - +0.256, +0.108 ns, 7.084 mW, 0.027%
   * - channelizer 1.3: setup, hold, power, drop
     - +0.2210, +0.1244 ns, 54.346 mW, 0.2158%
     - +0.221, +0.124 ns, 54.346 mW, 0.216%
   * - 1.3 flat: setup, hold, insertion, in a partition, skew
     - +0.114, +0.095, 4.660, 2.598, 0.615 ns
     - +0.114, +0.095, 4.66, 2.60, 0.62 ns
   * - 1.3 own: insertion and skew of the partition, decap, spares, own drop VDD / VSS
     - 2.61 / 0.30 ns; 39.70% / 38.68%; 129.4 / 139.3 um; 0.583% / 0.588%
     - 2.61 / 0.30 ns; 39.7% / 38.7%; 129.4 / 139.3 um; 0.583% / 0.588%
   * - footprints and pin orders of 1.2.1 and 1.3 against 1.0
     - equal
     - equal

The final netlists and DEFs of both levels of every release (1.0, 1.1, 1.2.1 and 1.3) are
equal byte for byte to those of the build that made the earlier records, so the bench fix
left the 1.1 build, and every other, as it was. In the hand-off folders of 1.0, the grade
and 1.3, the netlists, LEF, Liberty, SDC and pin files are equal to that build's, the SPEF
files differ only in their date line, and the GDS copies and manifests differ, as before
(the hand-off GDS is dated by the commit).

One figure of the partition's rtl check moves from run to run: 125 of 5,396 compare points
in 1.0's partition run and 126 in the others rest on 20,000 random cycles (138 and 139 in
earlier records), all in the MAC lanes' split multipliers, and 214 of 12,420 at the top, in
the FFT's multipliers. The check passes in each run; the count is not a figure that
runs/signoff.csv holds. The mutant survivors of every level are the ones listed in
runs/mutants.rst.
