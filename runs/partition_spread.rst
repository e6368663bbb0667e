Partition cell spread
=====================

In the routed partition the standard cells sit in one dense block under the SRAMs, and
the east fifth of the die holds little more than spare cells and decap. We compared that
placement with one that spreads the cells over all free rows, to see whether the block's
local density costs anything in timing, routing or supply drop. This was one judged run,
not a sweep.

The two runs differ only in the placer's target density, 0.62 as the flow has it and 0.42
for the spread one. The free row area outside the SRAMs and their halos is about
740,000 um2 and the placed cells take 234,000 um2 of it, so 0.42 leaves the placer no
reason to pack. Both were taken through global routing from the build of commit ca62e51
(the spread one with ``make BUILD=... canceller_global_place='PLACE_DENSITY=0.42
PLACE_PAD=0' canceller-spread``) and judged by ``make canceller-spread``
(checks/placement_spread.tcl): cell density in 40 um bins over the rows outside macros,
the global router's congestion table, setup and hold on the global routes, and the static
drop at the timer's default activity, fed over the partition's TopMetal1 supply pins.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62 (kept)
     - density 0.42
   * - densest bin
     - 0.857
     - 0.656
   * - 95th percentile bin
     - 0.756
     - 0.558
   * - empty bins
     - 29.3%
     - 13.6%
   * - cell area in the east fifth
     - 2.1%
     - 18.8%
   * - global route demand (tracks)
     - 132,782
     - 157,916 (+19%)
   * - gcell edges over the adjusted capacity
     - 2 (Metal4, with free tracks)
     - 0
   * - setup, slow, global routes (ns)
     - +1.045
     - +1.088
   * - hold, slow, global routes (ns)
     - +0.325
     - +0.289
   * - worst static drop, VDD / VSS (mV)
     - 1.07 / 1.07
     - 2.49 / 1.89

The dense block does not hurt. Its densest bins route with free tracks (the detailed
route of the kept placement ends with no violation), its drop is the lower of the two,
and both drops are far under the partition's 0.6% (6.5 mV) budget. Spreading gains 43 ps
of setup where 1 ns is left anyway, and pays for it with 19% more wire, which is more
switched capacitance and more coupling. We kept the target density of 0.62.
