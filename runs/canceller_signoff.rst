Canceller: first whole sign-off
===============================

The routed partition went through the whole sign-off twice, first at commit 940d567 and
then at 619f283. The first run failed five checks, and the second, after two fixes in
the flow and one in the configuration, leaves only the partition's TopMetal2 density
open.

First run
---------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail undriven: 64 undriven nets and pins ...: spare_0_flop0.CLK, spare_0_flop1.CLK, ...
           fail drivers: 4 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  constrained  16 of 19 items passed
           fail registers: 64 registers are clocked in no mode: spare_0_flop0/CLK, ...
   FAIL  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

* The spare-cell script skipped every input whose type was not SIGNAL, so the spare
  flops' clock pins, of type CLOCK, were never joined to the core clock. They now join it
  before the clock tree is built, and the tree reaches them.
* The stitcher took the scan output ports from their tie cells but left the buffers that
  synthesis and repair had put after the ties, so the netlist kept a wire of the port's
  name with a second driver. It now removes the whole unloaded path.
* The crossing entry for shift mode named rst_n, which the shift constraints hold at 1 by
  case analysis, so it matched nothing and was removed.
* TopMetal2 is the top's layer. The partition has none, and the kit's global TopMetal2
  density rule fails on the partition alone. It stands in signoff/pending and is judged
  on the merged top GDS.

Second run
----------

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN canceller (not signed off): 27 passed; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack (ns)
     - +0.724
     - +0.640
   * - hold slack (ns)
     - +0.038
     - +0.031
   * - clock latency, slow (ns)
     -
     - 2.165
   * - clock skew (ns)
     -
     - 0.091
   * - utilization (%)
     - 51.6
     - 52.2
   * - IR drop (%)
     -
     - 0.024 (limit 0.6)
   * - power (mW)
     - 6.57
     - 8.30

The second run's figures are in runs/signoff.csv. Its power is higher because the
bench's workload changed between the runs (more frames and louder cases), not the
layout. The rtl check rests 139 of 5,396 compare points, all in the MAC lanes' split
multipliers, on 20,000 random cycles rather than a proof. The mutant draw leaves four
survivors. Three of them change no output and are proved so, and one (111) lets a PCTRL
write act in the middle of a channel and is now caught by a new run. The record
"Surviving mutants" and the Mutants section of "Channelizer testbench" give each one.
