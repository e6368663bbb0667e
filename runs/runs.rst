Runs
====

One row per run of the flow that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, ideal clocks before the tree.
Area is the standard-cell area without fill, decap or taps. A dash means the stage
did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synthesis trial, two lanes
     - canceller
     - 5d68baa
     - detailed placement
     - +0.843
     - 0
     - -0.527
     - -
     - -
     - 14,061
     - 196,692
   * - three lanes
     - canceller
     - 871094b
     - detailed placement
     - +1.047
     - 0
     - -0.503
     - -
     - -
     - 16,340
     - 235,070
   * - first top, four chains
     - channelizer
     - 5d68baa
     - detailed placement
     - -0.027
     - -0.027
     - -0.608
     - -
     - -
     - 25,874
     - 449,082
   * - ten top chains
     - channelizer
     - 65f303d
     - detailed placement
     - +0.149
     - 0
     - -0.606
     - -
     - -
     - 25,549
     - 443,541

   * - routed, first sign-off
     - canceller
     - 940d567
     - sign-off, 5 checks failing
     - +0.724
     - 0
     - +0.038
     - 0
     - 0
     - -
     - 252,320
   * - routed, sign-off OPEN
     - canceller
     - 69a032e
     - sign-off OPEN (TopMetal2 density)
     - +0.792
     - 0
     - +0.031
     - 0
     - 0
     - 17,817
     - 258,410
   * - routed top, slack run
     - channelizer
     - c120f8e
     - final, sign-off slack -0.183 (2 endpoints)
     - -0.183
     - -0.314
     - +0.110
     - 1 edge
     - 0
     - 28,447
     - 471,405
   * - routed top, whole sign-off
     - channelizer
     - 69a032e
     - sign-off (runs/channelizer_signoff.rst)
     - +0.357 flat
     - 0
     - +0.006 flat
     - 0
     - 0
     - 29,183
     - 478,976
   * - 2:1 die, tree-aware repair, whole sign-off
     - canceller
     - ca62e51
     - sign-off PASS (runs/canceller_signoff.rst)
     - +1.072
     - 0
     - +0.099
     - 0
     - 0
     - 17,769
     - 257,022
   * - spread placement, density 0.42 (not kept)
     - canceller
     - ca62e51
     - global route (runs/partition_spread.rst)
     - +1.088
     - 0
     - +0.103
     - 0
     - -
     - 17,769
     - 256,095
   * - new outline, whole sign-off
     - channelizer
     - ca62e51
     - sign-off FAIL: drc out of memory, lvs and levels on changed partition inputs
     - +0.689
     - 0
     - +0.112
     - 0
     - 0
     - 28,660
     - 470,035
   * - release 1.0, clean rebuild
     - canceller
     - 0bb0aee
     - sign-off PASS, release (runs/release_1.0.rst)
     - +1.072
     - 0
     - +0.099
     - 0
     - 0
     - 17,769
     - 257,022
   * - release 1.0, clean rebuild
     - channelizer
     - 0bb0aee
     - sign-off PASS, release (runs/release_1.0.rst)
     - +0.689
     - 0
     - +0.112
     - 0
     - 0
     - 28,660
     - 470,035
   * - release 1.0.1, rebuild on a new machine
     - canceller
     - 444b93b
     - sign-off PASS, release; whole run with the extra rules PASS (runs/release_1.0.1.rst)
     - +1.072
     - 0
     - +0.099
     - 0
     - 0
     - 17,769
     - 257,022
   * - release 1.0.1, rebuild on a new machine
     - channelizer
     - 4b637ea
     - sign-off PASS, release; extra DRC rules PASS (runs/release_1.0.1.rst)
     - +0.689
     - 0
     - +0.112
     - 0
     - 0
     - 28,660
     - 470,035
   * - release 1.1, metal-only change
     - canceller
     - d824b74
     - sign-off PASS, whole (runs/release_1.1.rst)
     - +1.074
     - 0
     - +0.100
     - 0
     - 0
     - 17,769
     - 257,022
   * - release 1.1, metal-only change
     - channelizer
     - 4b637ea
     - sign-off FAIL: lvs inside/canceller, the partition's run recorded no GDS (runs/release_1.1.rst)
     - -
     - 0
     - -
     - 0
     - 0
     - 28,660
     - 470,035
   * - release 1.1, metal-only change
     - channelizer
     - d824b74
     - sign-off PASS, whole (runs/release_1.1.rst)
     - +0.689
     - 0
     - +0.112
     - 0
     - 0
     - 28,660
     - 470,035
   * - release 1.3, power recovery of the 130 MHz grade
     - canceller
     - 7c77721
     - sign-off PASS, whole, 7.084 mW (runs/release_1.3.rst)
     - +0.256
     - 0
     - +0.108
     - 0
     - 0
     - 17,745
     - 253,611
   * - release 1.3, power recovery of the 130 MHz grade
     - channelizer
     - 7c77721
     - sign-off PASS, whole, 54.346 mW (runs/release_1.3.rst)
     - +0.221
     - 0
     - +0.124
     - 0
     - 0
     - 29,132
     - 476,142
   * - bench from random starts 1 to 8, RTL at both periods and the 1.0 and 1.3 top
       netlists, after the power-on fix (before: 28 of 32)
     - channelizer
     - b6581d8
     - workload, BENCH PASS 32 of 32 (runs/release_1.3.1.rst)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - make signoff of all four releases in a fresh clone, fixed bench
     - all eight levels
     - d28a7c7
     - 39 of 39 steps, SIGNOFF PASS at every level, figures unchanged (runs/release_1.3.1.rst)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - release 1.3.2, release 1.0's top laid out again with the repaired RTL
     - channelizer
     - 3bb16af
     - sign-off PASS, whole, 57.27 mW (runs/release_1.3.2.rst)
     - +0.631
     - 0
     - +0.100
     - 0
     - 0
     - 29,004
     - 473,105
   * - release 1.3.2, release 1.1's change mapped again onto that top
     - channelizer
     - 3bb16af
     - sign-off PASS, whole, 57.28 mW
     - +0.631
     - 0
     - +0.100
     - 0
     - 0
     - 29,004
     - 473,105
   * - release 1.3.2, release 1.3's top, repairs aiming 0.45 ns high
     - channelizer
     - 3bb16af
     - sign-off PASS, whole, 56.08 mW
     - +0.166
     - 0
     - +0.106
     - 0
     - 0
     - 29,631
     - 478,439
   * - release 1.3.2, the grade's top with 30% slew margin at global route
     - channelizer
     - 3bb16af
     - sign-off FAIL on one slew, 2.538 ns against 2.507 ns at u_bin_dealer.pending[1] (scan data input)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
   * - release 1.3.2, the grade's top with its scan wire split on the routed layout
     - channelizer
     - 0f26db0
     - sign-off PASS, whole, 63.72 mW
     - +0.213
     - 0
     - +0.130
     - 0
     - 0
     - 29,056
     - 473,007
   * - make signoff with the release bars of all four releases in a fresh clone, DROPS at six
       phases in the bench
     - all eight levels
     - bbcee44
     - 39 of 39 steps, SIGNOFF PASS at every level, figures as recorded (runs/release_1.3.2.rst)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -

Hold is shown before any hold repair where the stage is placement, since the tree is
not built there. DRC is the router's count; the kit's DRC deck is in each level's
sign-off record.

Records
-------

* `MAC lanes <mac_lanes.rst>`_: the sizing parameter set from the first synthesis.
* `Scan chains <scan_chains.rst>`_: chain counts that balance the top's ports.
* `Canceller sign-off <canceller_signoff.rst>`_: the partition's whole runs.
* `Top back end <top_backend.rst>`_: supply bridges, trees balanced to the partitions,
  scan ports against other domains.
* `Channelizer sign-off <channelizer_signoff.rst>`_: the top's whole runs.
* `Hold margin and late insertions <hold_closure.rst>`_: why flat hold rested on 6 ps, the
  estimate against the extraction, and slack before and after spares, decap and the
  routed repair.
* `Partition cell spread <partition_spread.rst>`_: the dense placement against a spread one.
* `Top-level cells by unit <top_cells.rst>`_: where the top's cells lie against the estimate.
* `Surviving mutants <mutants.rst>`_: each survivor of both levels, killed by a run or proved.
* `Release 1.0 <release_1.0.rst>`_: the clean rebuild, both levels' release runs and the
  project's own checks.
* `Release 1.0.1 <release_1.0.1.rst>`_: the rebuild on a new machine, the kit's extra DRC
  rules at each level, the access sweep that catches top mutant 107, and the release runs
  on the final bench.
* `Release 1.1 <release_1.1.rst>`_: the metal-only change, its mapping to spare clusters,
  the change scripts, and its checks and sign-off runs.
* `Release 1.2, the 130 MHz grade <grade_130.rst>`_: the first pass at 7.692 ns, the
  closure by path class with every idea tried, the own checks and the sign-off runs of
  both levels.
* `Release 1.3 <release_1.3.rst>`_: where the grade's power goes by group, clock part, unit
  and SRAM over the whole run and the traffic window, every idea tried with its figures, the
  flow's own power report against the sign-off's, and both levels signed off.
* `Release 1.3.1 <release_1.3.1.rst>`_: the bench's power-on race, its fix and the runs from
  random starts, and the clean ``make signoff`` of all four releases.
* `Release 1.2.1 <release_1.2.rst>`_: where the grade top's drop built and its fix in the
  strip's grid, the grade signed off again, the clean ``make signoff`` of all three releases,
  and a probe of the antenna rules across the partitions' edges.
* `Release 1.3.2 <release_1.3.2.rst>`_: the top's reset and crossing repair, the tests that fail
  before it, every release's top laid out again with the closure of the 130 MHz tops, release
  1.1's change mapped again, the sign-off runs, and the clean ``make signoff`` of all four
  releases with the release bars.
