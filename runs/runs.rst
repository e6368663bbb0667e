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

Hold is shown before any hold repair where the stage is placement, since the tree is
not built there. DRC is the router's count; the kit's DRC deck is in each level's
sign-off record.

Records
-------

* `MAC lanes <mac_lanes.rst>`_: the sizing parameter set from the first synthesis.
* `Scan chains <scan_chains.rst>`_: chain counts that balance the top's ports.
* `Canceller sign-off <canceller_signoff.rst>`_: the partition's two whole runs.
* `Top back end <top_backend.rst>`_: supply bridges, trees balanced to the partitions,
  scan ports against other domains.
* `Channelizer sign-off <channelizer_signoff.rst>`_: the top's whole run.
