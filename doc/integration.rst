Integration notes
=================

The channelizer is handed over as one hard block built from a top level and four copies
of the canceller partition. These notes are for the chip team that places it. The
ports and registers are in the interface specification, and the budgets behind the
numbers here are derived in the channelizer specification.

Views
-----

``make signoff`` rebuilds both levels from a clean checkout and runs the sign-off.
``make handoff`` then collects the views of each level under ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - LEVEL.gds (filled; the top's merged with the four partitions)
     - flow/gds_merge.py, flow/metal_fill.drc
   * - abstract
     - LEVEL.lef
     - flow/abstract.tcl
   * - timing
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib, one corner per session
     - flow/abstract.tcl
   * - netlist
     - LEVEL.v, the final layout's
     - flow/final.tcl
   * - parasitics
     - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - flow/parasitics.tcl
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints/
   * - pin order
     - LEVEL_pins.csv: port, edge, layer, x and y in um
     - checks/pin_order.tcl

Clocks and resets
-----------------

The three clocks are asynchronous to each other. The chip's clock tree should bring
core_clk to the block's core_clk pin with the latency the top's Liberty view gives, so
that the block's own port budgets hold. core_rst_n is synchronized inside, assertion
included, so core_clk must run for at least five cycles while core_rst_n is low. dc_rst_n
and rg_rst_n assert asynchronously and release through synchronizers.

Partition budgets
-----------------

A canceller gives the top's route 65% of the core period on either side of each port:
its input and output delays are 0.65 x 8.695 = 5.652 ns from the mean clock arrival at
its port registers. Every port is driven by or captured in a flop at its pin. The
partition's clock insertion is about 2.2 ns at the slow corner and 0.9 ns at the fast
one, and the top's tree balances its own sinks to that.

Power
-----

The partition's supply pins are its vertical TopMetal1 straps (VDD, VSS). The top
joins them from its horizontal TopMetal2 straps, which cover the whole die and are the
block's supply pins. The static drop budget of 2% at 1.25 times full load is shared as
1.0% for the top and 0.6% for a partition, measured at the workload's own power.

Sign-off levels
---------------

Each level is signed off on its own layout, the partition first, and the top takes the
partition's signed-off GDS and views as they are.

.. list-table::
   :header-rows: 1

   * - deck or check
     - canceller
     - channelizer
   * - DRC, the kit's main rules
     - its own filled GDS, Metal1 to TopMetal1
     - the merged, filled GDS with the four partitions in it
   * - DRC, the kit's extra rules
     - in its whole run
     - in a run of DRC alone, since they take hours on the top's die
   * - density rules
     - not judged
     - on the merged, filled GDS, every layer, TopMetal2 included
   * - LVS
     - its own GDS against its netlist
     - the top's GDS against its netlist, each partition compared at its pins
   * - antennas
     - its own nets, with a diode beside every gate that an input pin drives
     - the top's nets, with diodes at the partitions' pins
   * - timing
     - its own constraints and extracted parasitics
     - the partitions as their timing views; flat timing over both levels is the
       project's own script

Density is a rule of the filled chip, not of a block. The partition carries no TopMetal2,
which is the top's supply layer running over it, and its own fill stops at TopMetal1, so
its density is judged only as part of the top's merged GDS.

Test
----

In shift mode scan_en and test_mode are 1, the resets are held high and all three clock
ports are driven at 20 MHz in phase. test_mode bypasses every reset synchronizer, so
shifting never resets a domain. Chains 0 to 15 at the top's scan ports are the
partitions' (chain 4p + i is chain i of u_canceller_p), and chains 16 to 25 are the
top's own, with lockup latches where a chain crosses clock domains.
