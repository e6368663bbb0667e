Channelizer: whole sign-off
===========================

The routed top went through the whole sign-off three times: on commit 69a032e, on the
build of commit ca62e51 with the new partition outline, and at the release (runs/release_1.0.rst).
The first run of commit 69a032e went through the whole sign-off with the routed
partition's views and GDS, at the same time as the partition's own run of that commit
(runs/canceller_signoff.rst, OPEN on the partition's TopMetal2 density alone).

An earlier whole run, on commit d802103, was stopped after it had shown two structural
faults: the core reset synchronizer's first stage fed two flops, and a lockup latch hung
on a Gray-pointer synchronizer's first stage. Both were mended in 69a032e (the RTL
change after the freeze, and the stitcher).

Results of the run on 69a032e
-----------------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  crossings    7 of 9 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
                u_rg_reset_sync.synced (rg_clk) to scan_out[16] (core_clk)
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   ERROR lvs          13 of 14 items passed
           error inside/canceller: nothing shows that this macro is clean: give its SPICE
                as netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed

* crossings: the entry for the scan outputs named the chain ends of the old stitch. It
  now names u_rg_reset_sync.synced, and a run of crossings alone on the same build
  passes (9 of 9 items).
* lvs inside the partition: the partition's own run passes lvs, but its drc is open on
  the TopMetal2 density that only the top supplies, so the top cannot take the
  partition's GDS as signed off. The configuration now points at the partition's
  report, and the item stands in signoff/pending, as does the levels check that
  follows from it.
* drc: the kit's deck with its extra rules on the 7 mm2 merged die had not finished
  when the session's time ran out, so the top's DRC is unchecked by this run; the
  density deck alone passed every rule on the merged GDS of the build of commit d802103
  (TopMetal2 34.9%, Activ 35.5%, Metal1 35.1%).

The project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat setup, func, slow
     - +0.357 ns
   * - flat hold, func, fast
     - +0.006 ns
   * - flat setup and hold, shift
     - +17.93 ns and +0.006 ns
   * - insertion, all levels, slow
     - 4.607 ns (limit 5.1), 2.306 ns inside a partition (limit 2.7)
   * - skew, all levels, slow
     - 0.362 ns (limit 0.7)
   * - scan shift simulation
     - 26 of 26 chains intact, 0 bit errors
   * - X-start simulation
     - no control output unknown after reset, RTL and netlist
   * - static drop, flow's estimate at the five taps
     - VDD 0.45%, VSS 0.81% (limit 1.0%)

The fast-corner hold margin of 6 ps inside the partitions is thin: the flow repairs hold
with a 0.1 ns margin on its own estimates, which read about 0.09 ns more optimistic than
the extraction.

Run on the build of commit ca62e51
----------------------------------

The partition's whole run on the same build passed (SIGNOFF PASS, 29 checks), and the top
ran against it with the kit's extra DRC rules left out (signoff/channelizer.toml).

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 85 s
   PASS  slack        42 of 42 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 256 s
   PASS  ir           2 of 2 items passed, 950 s
   ERROR lvs          13 of 14 items passed, 1202 s
           error inside/canceller: nothing shows that this macro is clean: give its SPICE
                as netlist, or give its gds and sign that off first
   ERROR drc          2 of 3 items passed, 4013 s
           error run: klayout exited with -9: ... Executing rule GFil.d
   FAIL  levels       0 of 1 items passed, 0 s
           fail canceller: no run of its own has judged this GDS
   SIGNOFF FAIL channelizer (not signed off): 27 passed; failed: drc, lvs, levels

* crossings, with the scan output entry corrected after the 69a032e run, now passes in a
  whole run of the same build.
* levels and lvs inside the partition: the partition's run had passed on the same GDS,
  but the partition's bench list (designs/canceller.json) was edited during the top's run
  for a new bench case, so its RTL inputs no longer matched those of that run. Both
  checks follow from a partition run on the same inputs, as at the release. For the same
  reason the partitions counted with no power in this run's power and drop figures
  (VDD 0.28%, VSS 0.24%, 25.1 mW), which are therefore not the top's.
* drc: the kernel's out-of-memory killer stopped the front-end deck (9.9 GB) at rule
  GFil.d, while the run of the extra rules held another 20 GB. With the partition not
  taken as signed off, the deck also checked inside all four partitions, which made it
  far slower than at the release (481 s there). The whole run and the extra rules must
  not run at the same time on a 48 GB machine.

The run of the kit's extra rules alone (signoff/channelizer_extra_rules.toml with
``--only drc``) started on the same build and is recorded in runs/release_1.0.rst.

Release run
-----------

The clean rebuild of commit 783a7d6 gave the same top DEF, and the release run of commit
0bb0aee passed every check (runs/release_1.0.rst):

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 147 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  lvs          13 of 13 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 3382 s
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 69a032e
     - release 0bb0aee
   * - die (um)
     - 6,104.6 x 1,168.0
     - 6,146.88 x 1,156.68 (7,109,973 um2, goal 7,250,000)
   * - setup slack, slow (ns)
     - flat +0.357
     - +0.689, flat +0.717
   * - hold slack, fast (ns)
     - flat +0.006
     - +0.112, flat +0.070
   * - static drop, five taps per rail
     - passed (figure not recorded)
     - VDD 0.35%, VSS 0.31% (limit 1.0%)
   * - power at the workload (mW)
     - not recorded
     - 57.5, each partition at 8.12

The flow's own final reports (``make channelizer-timing``) read func setup +0.607 ns at
the slow corner and hold +0.103 ns at the fast one on the same layout. They are 82 ps
and 9 ps below the sign-off's, which extracts the layout again with its own settings.
Neither carries a violation, and
the flow's reports now hold scan_en at 0 in function as the sign-off does.
