Release 1.3: power recovery of the 130 MHz grade
================================================

Release 1.3 is the 130 MHz grade of release 1.2.1 with the same RTL, function, outline and
pins, and less power at the workload at each level. The goal is at least 10% less than
1.2.1's: 7.96 mW for the partition and 57.2 mW for the top, with each partition counted at its
own run's figure (locked limits canceller_1_3 and channelizer_1_3). Everything else holds as
in the grade. It is built by ``make VARIANT=1.3`` in build/release_1_3 from the grade's
settings and its own (flow/release_1_3.mk), and signed off by signoff/canceller_1_3.toml and
signoff/channelizer_1_3.toml.

Every figure below comes from the sign-off's power check: the workload run of the locked
bench on the final netlist, at the typical corner, with extracted parasitics and no window,
as in the grade. The traffic window runs from the CONTROL write that enables the datapath
(217,923 ns) to the last output (667,890 ns), 450 us of the run's 797 us; the rest is the
reset, the 768 coefficient writes and the final register reads. Its figures come from the
same check with the window set (signoff/NAME_window.toml), and ``make power-window`` prints
the two times from a probe of the RTL run (tests/window_probe.sv).

Where the power is
------------------

``make GRADE=130 LEVEL-power-table`` sorts the sign-off's instance table (power/instances.tsv)
of the whole run and of the window run by group, by part of the clock network, by register
kind, by unit and by SRAM (checks/power_table.py). The clock network is traced on the final
layout from each clock port through buffers, clock gates and delay cells
(checks/clock_network.tcl), and the switching power of each clock net is split by the share
of its capacitance in wire, in sink clock pins and in the inputs of the next tree cells. A
logic cell counts to the unit of the nearest register or SRAM that its output reaches. The
groups add up to the sign-off's figure, and its clock group equals the traced network to the
microwatt at both levels (3.791 and 10.097 mW). Release 1.2.1, partition (whole run 8.847 mW,
window 11.944 mW):

.. code-block:: text

   group                                   internal  switching  leakage  whole run  share  window
   sequential                                 3.914      0.110    0.001      4.025  45.5%   5.427
   clock                                      2.350      1.441    0.000      3.791  42.9%   4.404
   combinational: logic and data buffers      0.213      0.443    0.002      0.658   7.4%   1.156
   macro: SRAMs                               0.363      0.002    0.001      0.366   4.1%   0.950
   combinational: decap, fill, ties, diodes   0.000      0.000    0.006      0.006   0.1%   0.006

   clock network part                                  cells  whole run  window
   tree buffers, ungated: internal and leakage           322      1.856   1.856
   switching into clock wires                                     0.575   0.689
   switching into tree cell inputs                                0.458   0.514
   switching into sink clock pins                                 0.408   0.536
   tree buffers, behind a gate: internal and leakage     342      0.394   0.694
   clock gates: internal and leakage                      34      0.090   0.105
   SRAM clock delay cells: internal and leakage            3      0.010   0.010

   registers                          count  whole run  per register uW  window
   behind a clock gate                 1208      1.820             1.51   3.200
   on an ungated clock                  347      1.847             5.32   1.868
   spare flops, on an ungated clock      64      0.359             5.60   0.359

   unit           cells  whole run  window      SRAM (instance)              whole run  window
   clock network    701      3.791   4.404      u_lms.u_weights (512x64)         0.258   0.689
   u_mac           7782      1.508   2.687      u_lms.u_references (512x32)      0.066   0.176
   u_lms           3422      0.846   1.778      u_notch.u_state (256x48)         0.043   0.086
   u_sequencer      470      0.806   0.823
   u_cr_slave       508      0.448   0.471
   u_notch         3307      0.435   0.779
   u_ch_out         373      0.415   0.408
   spare cells      256      0.359   0.359
   u_bin_in         350      0.220   0.215

Top, its own cells (whole run 28.252 mW of the top's 63.640, window 30.729 mW; the
partitions count at 8.847 mW each in the whole run and are left out here):

.. code-block:: text

   group                                   internal  switching  leakage  whole run  share  window
   sequential                                15.964      0.186    0.003     16.153  57.2%  16.684
   clock                                      5.268      4.828    0.000     10.097  35.7%  10.144
   combinational: logic and data buffers      0.412      0.925    0.003      1.339   4.7%   2.068
   macro: SRAMs                               0.646      0.003    0.001      0.651   2.3%   1.820
   combinational: decap, fill, ties, diodes   0.000      0.000    0.011      0.011   0.0%   0.011

   clock network part                                  cells  whole run  window
   tree buffers, ungated: internal and leakage           916      5.001   5.001
   switching into clock wires                                     2.047   2.054
   switching into sink clock pins                                 1.850   1.856
   switching into tree cell inputs                                0.931   0.934
   root delay cells: internal and leakage                 31      0.135   0.135
   clock gates: internal and leakage                      36      0.092   0.109
   SRAM clock delay cells: internal and leakage            7      0.022   0.022
   tree buffers, behind a gate: internal and leakage      80      0.019   0.033

   registers                          count  whole run  per register uW  window
   behind a clock gate                  192      0.140             0.73   0.247
   on an ungated clock                 3476     15.320             4.41  15.743
   spare flops, on an ungated clock     124      0.694             5.59   0.694

   unit             cells  whole run  window      SRAM (instance)              whole run  window
   clock network     1070     10.097  10.144      u_fft.u_frame_buffer (2P)        0.546   1.567
   g_partition[*]    5177      5.408   5.506      u_pfb.g_history[0..2]            0.067   0.154
   u_pfb             8443      4.841   5.417      u_pfb.u_coef_even, _odd          0.038   0.098
   u_fft             5299      3.464   5.128
   u_dc_fifo         3373      1.324   1.298
   u_bin_dealer      1111      1.142   1.197
   spare cells        496      0.694   0.694
   u_merger           597      0.435   0.437
   u_reg_file         591      0.384   0.405
   u_reg_bridge       730      0.362   0.399

What the table shows:

- The clock is 43% of the partition and 36% of the top's own cells, and registers on an
  ungated clock are another 21% and 54%. A register costs 4.4 to 5.6 uW on the ungated clock
  whatever its data does (the internal power of its clock pin), and 0.7 to 1.5 uW behind a
  gate. The datapath's switching and the SRAMs are small: combinational logic 7% and 5%,
  the SRAMs 4% and 2%.
- The tree's own buffers are the largest single part of the clock: 1.86 of 3.79 mW in the
  partition and 5.00 of 10.10 at the top, internal power of the cells themselves. The
  partition's ungated tree had 139 sg13g2_buf_8 and sg13g2_buf_16 of its 322 buffers, and the
  top's ungated core_clk tree 568 leaf buffers for 2,986 sinks (5.3 sinks per leaf against a
  limit of 8) at a cluster diameter of 60 um.
- The 64 and 124 spare flops, which no function uses, sat on the ungated clock: 0.36 and
  0.69 mW, plus their share of the leaves.
- Decap leaks 6 and 11 uW (P3), and the SRAM clock delay cells draw 10 and 22 uW.
- The window figures differ from the whole run in the datapath and the SRAMs, which move only
  in traffic, and hardly at all in the clock and the ungated registers, which toggle in every
  cycle of the run.

The flow's own power report
---------------------------

``make GRADE=130 LEVEL-power STAGE=<stage>`` (flow/power.mk, flow/power.tcl) runs the workload
case on the stage's netlist in the simulator, dumping the level's cells with their pins, and
reads the dump into OpenROAD at the typical corner, with the final layout's extraction or, before
routing, the flow's wire estimates, for the whole run and the traffic window. On 1.2.1's final
layouts it agrees with the sign-off within 1%, every pin annotated:

.. code-block:: text

   level                      flow mW   sign-off mW   difference
   partition, whole run         8.931         8.847       +0.95%
   partition, window           12.054        11.944       +0.92%
   top's own cells, whole      28.423        28.252       +0.60%
   top's own cells, window     30.920        30.729       +0.62%

The rest of the gap is switching power, which OpenROAD takes from the maximum of the Liberty
pin-capacitance ranges where the sign-off takes the nominal value. The layout tool's own timer
counts a flop's clock pin from the table of the pin's state alone and gave the partition 7.16
mW, so the report runs in OpenROAD (tools/README.rst, Power simulation). The report came after
the ideas below had been judged; on release 1.3's partition it gives 7.309 / 10.345 mW right
after the clock tree (estimated wires) and 7.149 / 10.143 mW on the final layout, against the
sign-off's 7.084 / 10.055.

Ideas and their figures
-----------------------

Each idea was judged on a finished layout with the sign-off's own power check (``signoff run
... -D build=... --only power``, whole run and window), which reads the same activity and
analysis as the goal, and with the flow's final timing at the slow corner (setup below, worst
endpoint). The partition's layout takes four minutes from the clock tree on, so judging each
idea at the end cost little; the partition's ideas start from the grade's placement, which
release 1.3 keeps. A change that moved the paths was kept only once it held on the routed,
extracted layout, and the kept ones were then signed off whole (below). Power in mW; whole
run / traffic window.

Partition (1.2.1: 8.847 / 11.944, setup +0.303 in the flow, insertion 2.36 ns, skew 0.26 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 22 14

   * - idea
     - power
     - setup ns
     - tree (ns)
     - verdict
   * - P1: tree of sg13g2_buf_2 and sg13g2_buf_4 only
     - 7.682 / 10.645
     - +0.282
     - insertion 2.55, skew 0.27
     - kept
   * - P2: clock nets without the double-width rule
     - 8.832 / 11.922
     - +0.314
     - 2.36, 0.25
     - dropped: 0.2%
   * - P3: tree of sg13g2_buf_4, sg13g2_buf_8 at the root, no rule
     - 8.512 / 11.595
     - +0.228
     - insertion 2.86 over 2.7
     - dropped
   * - P4: P1 with sink clusters up to 100 um
     - 7.553 / 10.505
     - +0.257
     - 2.53, skew 0.350 at the share
     - dropped: no skew left
   * - P5: P1 with sink clusters up to 80 um
     - 7.721 / 10.682
     - +0.209
     - insertion 2.89
     - dropped
   * - P6: P1 with sg13g2_buf_2 for every leaf
     - 7.605 / 10.558
     - +0.252
     - insertion 2.98
     - dropped
   * - P7: P1 with each spare cluster's flops behind a gate held shut
     - 7.167 / 10.144
     - +0.301
     - insertion 2.94
     - needs P8
   * - P8: P1 with the tree builder's skew bound at 0.2 ns (0.15)
     - 7.654 / 10.617
     - +0.213
     - insertion 2.97, skew 0.41
     - alone dropped
   * - P1, P7 and P8 (release 1.3)
     - 7.084 / 10.055
     - +0.228
     - 2.61, 0.30
     - kept

The tree builder's outcome swings by 0.4 ns of insertion between settings that differ little
(P4 to P8), so each was finished and measured rather than foretold. The spare gates (P7) take
0.36 mW of spare flops off the clock and 64 sinks off the tree, which is most of the step from
P1 to the release; P8 is what lets that tree keep within the partition's 2.7 ns.

Top (1.2.1: own cells 28.252 / 30.729, setup +0.221 in the flow). The top's figures are its
own cells' power (the level's figure less the partitions at their run's figure), whole run /
window, since the partitions under the ideas differ. T1 to T11 start from the grade's placement
with the partition's views of 1.2.1 (T1 to T4) or of P1 (T5 on), and were taken to global route
or to the end; the release's own top then comes from its synthesis on the partition's 1.3 views
(TA on), which moves every path. Where an idea stopped at global route its power was not
measured, and the flow's vectorless clock power (set by the clock alone, gated clocks at a
default enable) stood in to compare trees:

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 26

   * - idea
     - own cells, mW
     - setup ns
     - verdict
   * - T1: tree of sg13g2_buf_2 and sg13g2_buf_4
     - not measured; clock 9.25 against the grade's 11.0, vectorless
     - +0.123 at global route
     - dropped: the tree's middle came at 4.95 ns against the common 4.0, so no root delay
       could balance it and the insertion would pass 5.1
   * - T2: tree of sg13g2_buf_2, _4 and _8
     - not measured; clock 9.38, vectorless
     - -0.067 at global route
     - frame buffer read; see T7
   * - T3: tree of sg13g2_buf_4 and _8
     - not measured; clock 11.8, vectorless
     - +0.124 at global route
     - dropped: more clock power than the grade's
   * - T4: T2 with buffers up to 1,000 um apart
     - not measured; clock 10.3, vectorless
     - +0.260 at global route
     - dropped: 10% more clock power than T2
   * - T7: T2 with sink clusters up to 100 um (partition P1)
     - 26.388 / 28.803
     - +0.082
     - kept: fewer, fuller leaves
   * - T8: T2 with sink clusters up to 150 um
     - not measured
     - -0.081 at global route
     - dropped
   * - T9: T7 with sg13g2_buf_2 for every leaf
     - 26.045 / 28.472
     - -0.135
     - dropped: the register read path
   * - T10: T9 with the register address flops two tree levels early
     - 26.033 / 28.468
     - +0.105
     - dropped: the top's repairs of TE make it unneeded, for 0.02 mW
   * - T11: placement that lines registers up for their clock
     - 27.350 / 29.808
     - +0.030
     - dropped: more power, since the data wires grew
   * - TA: the release's top from its synthesis, T7 and spare gates, partition at 7.084
     - 25.975 / not measured
     - -0.218
     - the scan input wires, dm_ready and the frame buffer read short
   * - TC: TA without the SRAM clock delay cells
     - 26.025 / 28.453
     - +0.131
     - dropped: skew 0.74 ns over 0.7, since the macros' clock pins are the earliest sinks
   * - TD: TA with the repairs' area priced lower (tools/repair_price.tcl)
     - 25.991 / 28.441
     - -0.118
     - not alone
   * - TF: TA with the repairs' setup margins at 0.3, 0.3 and 0.25 ns
     - 25.949 / 28.382
     - +0.001
     - not alone
   * - TE: TA with both
     - 26.012 / not measured
     - +0.073
     - kept; the frame buffer's port A read is the worst path
   * - TG: TE with sg13g2_buf_1 at every SRAM clock pin, from the tree on
     - 25.963 / 28.437
     - -0.153
     - dropped: the scan input wires again
   * - TH: TE with each SRAM pin on the gate leaf of best read slack, from the tree on
     - 26.032 / 28.435
     - -0.178
     - dropped: the register read path
   * - TI: TE with sg13g2_buf_1 swapped in on the routed layout where a port's read slack
       is under 0.2 ns (frame buffer port A, history buffer 0; flow/clock_share_swap.tcl)
     - 26.009 / 28.439
     - +0.189
     - kept (release 1.3), skew 0.62 ns

TA's and TE's folders were built over by the next idea before their window runs, so those are
not measured. The repairs' changes (TD to TI) move the top's own power by 0.1 mW at most, and
the spare gates and the partitions' own power carry the step from T7 to TA.

The top's timing turned on three families of long or clock-bound paths (the scan inputs into
the partitions and to their first flops, dm_ready into the merger, and the SRAM reads), and
any change before routing moved which of them came last (TG, TH). What closed them was on the
repair side: the repairs read 12% less capacitance than the sign-off's slow corner and, with
area priced at its default, stopped short of their margins with three times the cells' area
free (RSZ-9933), so both were raised for the top (TE); and the last 0.12 ns of the frame
buffer's read came from a cell swap after routing, which moves nothing else (TI).

Not levers (P3 of the design review): the decap, whose leakage is 6 and 11 uW, and the
repair margins of the grade, which stay as a floor (the top's are raised). No RTL change was
made, so eco/ and release 1.1 are untouched; the coverage and mutants checks were run on both
1.3 configurations anyway and pass (partition 2 of 2, top 2 of 2 items; survivors as in the
grade).

Release 1.3 against 1.2.1
-------------------------

The same tables on release 1.3's layouts (``make VARIANT=1.3 LEVEL-power-table``, from the
whole runs of commit 7c77721 and their window runs), mW, whole run / window:

.. code-block:: text

   partition                                  1.2.1              1.3
   clock network                      3.791 /  4.404     2.363 /  2.844
     tree buffers, ungated, internal  1.856 /  1.856     0.789 /  0.789   322 cells, 268
     switching into clock wires       0.575 /  0.689     0.526 /  0.637
     switching into sink clock pins   0.408 /  0.536     0.371 /  0.499
     switching into tree cell inputs  0.458 /  0.514     0.264 /  0.300
     tree buffers behind a gate       0.394 /  0.694     0.253 /  0.443
     clock gates, spare clock gates   0.090 /  0.105     0.151 /  0.167   34, 34 + 32
   registers                          4.025 /  5.427     3.687 /  5.093
     spare flops                      0.359 /  0.359     0.000 /  0.000   64
   logic, decap and ties              0.664 /  1.162     0.667 /  1.167
   SRAMs                              0.366 /  0.950     0.366 /  0.950
   total                              8.847 / 11.944     7.084 / 10.055   -19.9% / -15.8%

   top, own cells                             1.2.1              1.3
   clock network                     10.097 / 10.144     8.500 /  8.541
     tree buffers, ungated, internal  5.001 /  5.001     3.730 /  3.730   916 cells, 747
     switching into clock wires       2.047 /  2.054     1.921 /  1.926
     switching into sink clock pins   1.850 /  1.856     1.780 /  1.786
     switching into tree cell inputs  0.931 /  0.934     0.732 /  0.733
     root and SRAM delay cells        0.157 /  0.157     0.113 /  0.113
     clock gates, spare clock gates   0.092 /  0.109     0.212 /  0.229   36, 36 + 62
   registers                         16.153 / 16.684    15.437 / 15.947
     spare flops                      0.694 /  0.694     0.000 /  0.000   124
   logic, decap and ties              1.350 /  2.079     1.421 /  2.130
   SRAMs                              0.651 /  1.820     0.651 /  1.821
   total, own cells                  28.252 / 30.729    26.009 / 28.439   -7.9% / -7.5%
   total, the top's figure           63.640 / 78.506    54.346 / 68.658   -14.6% / -12.5%

The clock network here takes in the spare gates (0.062 and 0.120 mW), which the sign-off's own
grouping counts with the logic, since their outputs never move; its clock figures are 2.302 and
8.381 mW. The top's leaves on the ungated core_clk tree fell from 568 to 394 for 2,862 sinks
(7.3 a leaf), and the partition's from 142 to 93. The window figures fall about as much as
the whole run's, so the saving is not one made only while the datapath waits. What stays is
the ungated registers: 347 in the partition (1.85 mW) and 3,476 at the top (15.3 mW), which
only clock gates in the RTL would reach.

Sign-off
--------

Runs on the layouts that ``make VARIANT=1.3`` built from the release's settings, the
partition's first. The --record runs, on the same layouts, wrote the figures into
runs/signoff.csv; the whole and release runs then ran on commit 7c77721:

.. code-block:: text

   SIGNOFF PASS canceller_1_3: 30 passed; not applicable: frozen, levels, faults, record   (--record)
   SIGNOFF PASS channelizer_1_3: 31 passed; not applicable: frozen, faults, record         (--record)
   SIGNOFF PASS canceller_1_3: 31 passed; not applicable: frozen, levels, faults           (whole)
   SIGNOFF PASS channelizer_1_3: 32 passed; not applicable: frozen, faults                 (whole)
   SIGNOFF PASS canceller_1_3: 31 passed; not applicable: frozen, levels, faults           (--release)
   SIGNOFF PASS channelizer_1_3: 32 passed; not applicable: frozen, faults                 (--release)

.. code-block:: text

   figure                         canceller_1_3   channelizer_1_3
   power_mw                              7.0842           54.346
   setup_slack_ns (slow corner)          0.2560            0.221
   hold_slack_ns (fast corner)           0.1083            0.124
   ir_drop_pct                            0.027            0.216
   synth_cells                           14,719           20,556
   cell_area_um2                        253,610          476,142

The kit's extra DRC rules ran on the top's new GDS with drc alone
(signoff/channelizer_1_3_extra_rules.toml), once the partition's whole run had passed and with
nothing heavy beside it: 862 KLayout rules and density, 0 markers, 2,292 s. The partition's
whole runs hold them (862 rules, 0 markers; density is judged at the top).

Own checks on the 1.3 layouts:

.. code-block:: text

   check                               canceller            channelizer
   clock insertion, slow (limit)       2.61 ns (2.7)        4.54 ns (5.1)
   clock skew, slow (limit)            0.30 ns (0.35)       0.62 ns (0.7)
   flat setup, slow / hold, fast                            +0.114 / +0.095 ns
   flat insertion, in a partition                           4.660, 2.598 ns
   flat skew                                                0.615 ns
   utilization                         51.9%
   decap share                         39.70%               38.68%
   spare distance                      129.4 um             139.3 um
   own drop, default activity                               0.583% / 0.588%
   scan chains, shift                  388-389, 4 of 4      366-389, 26 of 26
   X-start                             pass                 pass
   footprint and pin order             equal to 1.0's       equal to 1.0's

Flat timing leaves out the 380 spare flops, whose clock their gates hold shut, from insertion
and skew (checks/flat_timing.tcl); with no such filter it failed on the first of them, and it
still fails on any other sink that the clock misses. The hand-off views are written and checked
by ``make VARIANT=1.3 handoff``.

Releases 1.0 and 1.2.1 rebuilt
------------------------------

Release 1.3 changes shared scripts behind settings that only it sets (tree cells, spare gates,
the repair hook, the routed swap, the clock share by slack). Both levels of releases 1.0 and
1.2.1 were rebuilt from synthesis with the scripts of commit 99f93bc into folders of their own
(``make BUILD=build/exp/rb100 ...`` and ``make GRADE=130 BUILD=build/exp/rb130 ...``, then
compared with the builds that made their records): the synthesized and final netlists of both
levels are equal byte for byte, the final DEFs equal apart from their header lines, and the
partition's LEF and Liberty views at all three corners equal byte for byte. Release 1.1 is made
from 1.0's databases by its unchanged ECO scripts and was not rebuilt here; the clean
``make signoff`` of the final commit, which rebuilds all four releases, is still to be run.
