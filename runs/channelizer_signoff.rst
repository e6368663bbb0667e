Channelizer: whole sign-off
===========================

The routed top of commit 69a032e went through the whole sign-off with the routed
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
