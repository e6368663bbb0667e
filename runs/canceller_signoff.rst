Canceller: whole sign-off
=========================

The routed partition went through the whole sign-off twice on its first outline, first
at commit 940d567 and then at 619f283, and since then on the 2:1 outline (below). The first run failed five checks, and the second, after two fixes in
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

The 2:1 outline
---------------

The locked limits were revised: density is judged only on the top's merged GDS, and the
partition's die has a goal of at most 1,120,000 um2. The die is now the 2:1 rectangle,
1,481.76 x 740.88 um (1,097,806 um2), and the stages behind the clock tree time the tree
as built (runs/hold_closure.rst). The build of commit ca62e51 passed its whole run, and
so did the clean rebuild of commit 783a7d6 (the same layout, DEF for DEF), once with
``--record`` and once more as the release run of commit 0bb0aee:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1657 s      (whole run, the kit's extra rules included)
   PASS  rtl          7 of 7 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS canceller: 30 passed; not applicable: frozen, levels, faults, record
   ...
   PASS  record       15 of 15 items passed            (release run)
   SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 69a032e
     - 783a7d6 (release 0bb0aee)
   * - die (um)
     - 1,471.2 x 748.4 (1.966:1)
     - 1,481.76 x 740.88 (2:1)
   * - setup slack, slow (ns)
     - +0.792
     - +1.072
   * - hold slack, fast (ns)
     - +0.031
     - +0.099
   * - clock latency, slow (ns)
     - 2.165
     - 2.107
   * - clock skew (ns)
     - 0.091
     - 0.140
   * - utilization (%)
     - 52.2
     - 52.2
   * - IR drop (%)
     - 0.024
     - 0.034 (limit 0.6)
   * - power (mW)
     - 8.30
     - 8.12

The rtl check rests 138 of 5,396 compare points on 20,000 random cycles, as before.
