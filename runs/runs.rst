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

Hold is shown before any hold repair: the tree is not built at placement.

Records
-------

* `MAC lanes <mac_lanes.rst>`_: the sizing parameter set from the first synthesis.
* `Scan chains <scan_chains.rst>`_: chain counts that balance the top's ports.
