Integration notes
=================

The channelizer is handed over as one hard block built from a top level and four copies
of the canceller partition. These notes give the chip team what it needs to place and
connect the block. The ports and registers are in the interface specification, and the
budgets behind the numbers here are derived in the channelizer specification. Figures
come from the build of the commit that the README names as the release.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - ports
     - supply pins
   * - channelizer
     - 6146.88 x 1156.68
     - south edge on Metal4: core_clk and core_rst_n at the middle, the register port
       east of the frame buffer, the test ports west of the PFB SRAMs; west edge on
       Metal3: the down-converter port; east edge on Metal3: the demodulator port
     - VDD and VSS, horizontal TopMetal2 straps 6 um wide at a 60 um pitch over the
       whole die
   * - canceller
     - 1481.76 x 740.88 (2:1)
     - every port on the south edge on Metal4: core_clk and rst_n at the middle, the
       bin port west of them, the channel, register and test ports east
     - VDD and VSS, vertical TopMetal1 straps 4 um wide at a 60 um pitch

The pin order of each level, with edge, layer and position, is in doc/pins/ (written by
checks/pin_order.tcl from the final DEF; ``make handoff`` fails if a port is off its
planned edge or the file differs from the layout). The partition's LEF obstructs its
whole outline on Metal1 to Metal5 and TopMetal1, so its supply pins are reached only by
vias from above. It uses no TopMetal2. The parent keeps TopMetal2 over it for its own
supply straps and fill, and reaches down only with the vias to the supply pins. The top places the four partitions in one row along its north edge, 30 um
apart, with a strip of its own logic and SRAMs below them.

Views
-----

``make handoff`` writes every view of each level under ``build/handoff/LEVEL/`` from the
signed-off layouts, checks each one and prints a manifest (name, size, SHA-256, commit
and build) to ``build/handoff/manifest.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - LEVEL.gds, filled; the top's with the four partitions in it
   * - abstract
     - LEVEL.lef
   * - timing
     - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib, one corner a session, from
       constraints without a driving cell on the ports
   * - netlist
     - LEVEL.v, and LEVEL_supply.v with supply ports
   * - parasitics
     - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
   * - constraints
     - LEVEL_MODE_CORNER.sdc for func and shift at each corner, self-contained: the port
       delays, which the sign-off's constraints compute from the mean clock arrival at
       the port registers, are written out as numbers with a comment naming the register
       and its arrival. Each is held to the original, port by port and register pin by
       register pin, within 1 ps.
   * - pin order
     - LEVEL_pins.csv

Clocks and resets
-----------------

The three clocks are asynchronous to each other. core_clk enters at the middle of the
south edge, dc_clk on the west edge and rg_clk on the south edge east of the frame
buffer. Inside, the top's tree gives each root a delay that brings the middle of its
sinks, the partitions' flops included, to 4.0 ns at the slow corner. Flat timing over
both levels measures at most 4.53 ns of insertion (limit 5.1 ns), 2.26 ns of it inside a
partition (limit 2.7 ns), and 0.39 ns of skew over all levels (limit 0.7 ns). A parent
that clocks other logic from the same root must balance it to the block's clock pin plus
the latency of the top's Liberty view at each corner; the port budgets then hold as
derived.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
   * - core_rst_n
     - synchronized: core_clk must run for five cycles with the port low; the coefficient
       SRAMs are quieted on the third edge and the core resets on the fourth
     - three core_clk edges, then each partition clears its SRAMs in 512 cycles and the
       PFB clears its history, with bin_ready low meanwhile
   * - dc_rst_n
     - asynchronous
     - samples are taken from the third dc_clk edge after release
   * - rg_rst_n
     - asynchronous
     - a new request waits until the release has seen two rg_clk edges

The resets need no order between them. At power-up all three may be asserted together
with every clock running.

Partition budgets
-----------------

Every partition port is driven by or captured in a flop at its pin, and the top meets
each port group with register slices at both ends of its route. A canceller gives the
top's route 65% of the core period on either side of each port: its input and output
delays are 0.65 x 8.695 = 5.652 ns from the mean clock arrival at its port registers, and
the partition keeps the other 3.043 ns. The flat slacks below are the worst paths through
each group of the four partitions' pins (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - port group
     - top's slices per partition (0 to 3)
     - partition's share
     - top's share
     - flat setup, slow (ns)
     - flat hold, fast (ns)
   * - bins (bin_*)
     - g_lane: 2, 1, 1, 2
     - 3.043 ns
     - 5.652 ns
     - +4.623
     - +0.228
   * - channels (ch_*)
     - g_channel: 4, 3, 2, 1
     - 3.043 ns
     - 5.652 ns
     - +1.665
     - +0.255
   * - registers (cr_*)
     - g_register: 2, 1, 1, 2 request and response pairs
     - 3.043 ns
     - 5.652 ns
     - +2.090
     - +0.302

Power
-----

The top's supply pins are its TopMetal2 straps. The sign-off feeds each rail at five
taps on the straps nearest the die's horizontal centre line, at 10, 30, 50, 70 and 90% of
the die width (VDD at y = 597.56 um, VSS at y = 567.56 um), and the chip's bumps or rings
should land on the same straps at no wider spacing. The partition's supply pins are its
vertical TopMetal1 straps, which the top joins from its TopMetal2 straps. The static
drop budget of 2% at 1.25 times the workload's power is split as 1.0% for the top and
0.6% for a partition, each measured at the workload's own power, since
1.25 x (1.0 + 0.6) = 2.0.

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
shifting never resets a domain; in function both are held at 0. There are 26 chains.
Chains 0 to 15 at the top's scan ports are the partitions' (chain 4p + i is chain i of
u_canceller_p), 388 or 389 flops each, and chains 16 to 25 are the top's own, 366 or 367
flops each, with a lockup latch where a chain passes from one clock domain to another.
Every chain starts in the core_clk domain, and no chain ends on a synchronizer's first
stage. The order of each chain is the one traced by checks/scan_trace.py from the final
netlist.

Release 1.1 changes the lengths. The partition's 1,555 flops were cut into chains of 388,
389, 389 and 389, and the two spare flops that now hold notch_hold join chain 0, each at
the link nearest to it, so a partition's chains hold 390, 389, 389 and 389 flops (1,557
in all). At the top, chains 0, 4, 8 and 12 therefore hold 390 flops, the other partition
chains 389, and the top's own chains keep 366 or 367, since the top's change uses no flop.
The longest and shortest chain differ by 24 flops, 6.2% of the longest, within the 10%
target. These are the lengths that the scan trace of the 1.1 netlists found (Release 1.1
run record, section Results).

Spare cells
-----------

Both levels carry spare-cell clusters on a grid of 200 um, moved to the nearest free
rows where a grid point falls on a macro. A cluster (spare_N_*) holds two scan flops
(sg13g2_sdfrbp_1) on the functional clock, a nand2, a nor2, an inverter and a mux2. Their
inputs are tied low through the cluster's own tie cell, the flops' resets high through
another. Every functional flop lies within 150 um of a cluster
(129 um at most in the partition, 138 um at the top). A metal-only change reaches them
by cutting the tie connections and wiring the spares' pins on Metal2 to Metal5, with the
front-end layers unchanged; the partition's spares serve a change inside it, the top's a
change in the strip.

A spare flop is told from a used one by its connections, not its name: its data, scan
data and scan enable are all on tie cells. A used spare flop is stitched into the nearest
chain and takes the synchronized reset, like any other flop. A cluster counts toward the
150 um only while both its flops are tied, so a change takes its flops from a cluster
whose loss leaves every flop covered by another. Release 1.1 takes both flops of cluster
2 in the partition and gates of clusters 3, 4 and 11, which stay whole; the farthest
partition flop then lies 143.7 um from a whole cluster. At the top it takes the mux2 of
cluster 21 and that cluster's tie-low, and the coverage stays at 138 um. Both figures are
from the spare check of the 1.1 build (Release 1.1 run record, sections Spare coverage and
Results).

Known open items
----------------

None at the release, other than those listed in the README.
