MAC lanes
=========

MAC_LANES sizes the canceller. The plan allows 2 or 3 lanes and asks for the value that
brings the partition nearest 18,000 cells. We synthesized both and took each through
detailed placement with the same floorplan rules (52% final utilization, 2:1 core).

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - synthesized cells
     - registers
     - placed cells
     - placed WNS (ns)
     - backlogged interval (cycles)
     - worst port-to-weight latency (cycles)
   * - 2
     - 12,442
     - 1,347
     - 14,061
     - +0.843
     - 55
     - 54
   * - 3
     - 14,655
     - 1,555
     - 16,340
     - +1.047
     - 51
     - 50

Placement adds port buffers, tie cells and repair buffers. The clock tree, hold repair,
decap and spare cells still come on top, and on this kit they added 15 to 20% elsewhere,
so three lanes should finish near 18,000 placed cells and two lanes near 16,000. We set
MAC_LANES to 3 (commit 871094b). The third lane takes the notch, power and adaptation
products, so the filter starts earlier and both the latency and the interval shrink.

The synthesized counts come from the synthesis log (FLOW-040). The intervals and
latencies were measured in the partition's own development runs against the model, and
the top-level bench's workload gives ``FIGURE channel_interval_cycles 51`` with three
lanes (52 with two). The cell count after the tree and repair is not measured yet.
