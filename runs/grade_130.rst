Release 1.2: the 130 MHz grade
==============================

Release 1.2 is release 1.0 with core_clk at 130 MHz (7.692 ns, setup uncertainty 0.231 ns),
in release 1.0's outlines and pin orders (specification, Release 1.2: the 130 MHz grade).
This record follows the grade from the first pass to sign-off. Timing is at the slow corner
(1.08 V, 125 C, capacitance 1.12 times the extraction rules' nominal, as sign-off takes it)
with 5% OCV for setup, and at the fast corner (0.88 times) for hold, on the final layout's
extracted parasitics and propagated clocks, by ``make LEVEL-path-classes``
(checks/path_classes.tcl), which writes the worst path of each class. The tables are written
by checks/path_table.py from the CSV files in runs/grade_130/, which that check wrote.

The grade's inputs
------------------

* The constraints take the period as CORE_PERIOD and derive every figure that follows it
  (setup uncertainty 3%, the partition's ports at 65%, the top's core ports at 40%, the
  crossing bounds of one core period), to the picosecond. With 8.695 ns they give release
  1.0's figures: the 1.0 rebuild from them gave release 1.0's netlists, DEFs, Liberty and
  LEF views byte for byte (the GDS files match geometrically: the density fill writes its
  shapes in the order its threads finish), and the top's hand-off SDCs as written at
  commit 3af687e. The partition's hand-off SDCs differ from those in the two comment lines
  on its port budget, which now give the figure of both grades.
* ``make GRADE=130`` builds the grade in build/grade_130 with the settings of
  flow/grade_130.mk; designs/canceller_130.json and designs/channelizer_130.json are the
  design files at 7.692 ns; signoff/canceller_130.toml and signoff/channelizer_130.toml
  the sign-off configurations, which include the locked 130 MHz limits.
* The bench, unchanged, at 7.692 ns: lock, design and bench of the top's grade
  configuration pass, channel interval 51 cycles.

First pass, before any fix
--------------------------

Both levels were rebuilt from release 1.0's RTL and floorplans with release 1.0's flow
settings and the constraints at 7.692 ns (commit 661eceb without flow/grade_130.mk's
settings), the partition first and the top on its views: synthesis at 130 MHz, scan flops,
clock gates, OCV and uncertainty in, through the clock tree to the routed layout. Beside
them, release 1.0's rebuilt layouts were timed as they are at 7.692 ns
(``make LEVEL-path-classes PATH_PERIOD=7.692``). The columns: release 1.0 at 115 MHz, the
same layout at 130 MHz, the grade's first pass, and the grade as signed off (below). An SRAM
class names the instance; "SRAM read" starts at its clock pin, "SRAM input" ends at its
pins.

Canceller partition, setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0, 115 MHz
     - 1.0 layout, 130 MHz
     - grade, first pass
     - grade
   * - SRAM read u_lms.u_references.u_macro
     - +1.293
     - +0.320
     - +0.326
     - +0.487
   * - SRAM input u_lms.u_references.u_macro
     - +2.237
     - +1.264
     - +1.618
     - +1.337
   * - SRAM read u_lms.u_weights.u_macro
     - +1.037
     - +0.064
     - +0.206
     - +0.336
   * - SRAM input u_lms.u_weights.u_macro
     - +2.447
     - +1.474
     - +1.326
     - +1.423
   * - SRAM read u_notch.u_state.u_macro
     - +2.146
     - +1.173
     - +1.201
     - +1.232
   * - SRAM input u_notch.u_state.u_macro
     - +1.784
     - +0.811
     - +1.142
     - +1.561
   * - MAC lanes
     - +1.025
     - +0.052
     - +0.250
     - +0.303
   * - notch
     - +1.045
     - +0.072
     - +0.423
     - +0.407
   * - LMS
     - +1.037
     - +0.064
     - +0.206
     - +0.336
   * - sequencer
     - +1.532
     - +1.211
     - +0.635
     - +0.688
   * - input ports
     - +1.289
     - +0.968
     - +1.041
     - +0.798
   * - output ports
     - +1.261
     - +0.940
     - +0.859
     - +0.946
   * - all
     - +1.025
     - +0.052
     - +0.206
     - +0.303

Canceller partition, hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0, 115 MHz
     - 1.0 layout, 130 MHz
     - grade, first pass
     - grade
   * - SRAM read u_lms.u_references.u_macro
     - +2.194
     - +2.194
     - +2.192
     - +2.129
   * - SRAM input u_lms.u_references.u_macro
     - +0.092
     - +0.092
     - +0.181
     - +0.086
   * - SRAM read u_lms.u_weights.u_macro
     - +2.149
     - +2.149
     - +2.166
     - +2.061
   * - SRAM input u_lms.u_weights.u_macro
     - +0.181
     - +0.181
     - +0.167
     - +0.081
   * - SRAM read u_notch.u_state.u_macro
     - +1.780
     - +1.780
     - +1.749
     - +1.763
   * - SRAM input u_notch.u_state.u_macro
     - +0.154
     - +0.154
     - +0.151
     - +0.096
   * - MAC lanes
     - +0.092
     - +0.092
     - +0.080
     - +0.098
   * - notch
     - +0.070
     - +0.070
     - +0.073
     - +0.096
   * - LMS
     - +0.092
     - +0.092
     - +0.090
     - +0.081
   * - sequencer
     - +0.090
     - +0.090
     - +0.111
     - +0.096
   * - input ports
     - +0.090
     - +0.090
     - +0.089
     - +0.118
   * - output ports
     - +0.195
     - +0.195
     - +0.151
     - +0.179
   * - all
     - +0.070
     - +0.070
     - +0.073
     - +0.081

Channelizer top, setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0, 115 MHz
     - 1.0 layout, 130 MHz
     - grade, first pass
     - grade
   * - SRAM read u_fft.u_frame_buffer.u_macro
     - +0.776
     - -0.197
     - +0.017
     - +0.148
   * - SRAM input u_fft.u_frame_buffer.u_macro
     - +3.571
     - +2.598
     - +2.332
     - +3.373
   * - SRAM read u_pfb.g_history[0].u_history.u_macro
     - +0.977
     - +0.004
     - +0.320
     - +0.326
   * - SRAM input u_pfb.g_history[0].u_history.u_macro
     - +6.748
     - +5.775
     - +5.662
     - +5.068
   * - SRAM read u_pfb.g_history[1].u_history.u_macro
     - +1.064
     - +0.091
     - +0.101
     - +0.505
   * - SRAM input u_pfb.g_history[1].u_history.u_macro
     - +5.957
     - +4.984
     - +5.566
     - +5.144
   * - SRAM read u_pfb.g_history[2].u_history.u_macro
     - +1.097
     - +0.124
     - +0.334
     - +0.459
   * - SRAM input u_pfb.g_history[2].u_history.u_macro
     - +5.729
     - +4.756
     - +4.519
     - +5.076
   * - SRAM read u_pfb.u_coef_even.u_macro
     - +1.406
     - +0.433
     - +0.408
     - +0.279
   * - SRAM input u_pfb.u_coef_even.u_macro
     - +6.481
     - +5.508
     - +4.999
     - +5.797
   * - SRAM read u_pfb.u_coef_odd.u_macro
     - +1.423
     - +0.450
     - +0.491
     - +0.593
   * - SRAM input u_pfb.u_coef_odd.u_macro
     - +6.779
     - +5.806
     - +5.221
     - +5.770
   * - FFT into the frame buffer
     - +3.571
     - +2.598
     - +2.332
     - +3.373
   * - FFT flops
     - +0.776
     - -0.197
     - +0.017
     - +0.148
   * - PFB
     - +0.727
     - -0.246
     - +0.101
     - +0.258
   * - lanes into the partitions
     - +0.612
     - +0.040
     - -0.049
     - +0.412
   * - lanes out of the partitions
     - +1.367
     - +0.690
     - +0.389
     - +0.433
   * - merger
     - +0.614
     - -0.219
     - +0.054
     - +0.481
   * - dealer
     - +1.366
     - +0.393
     - +0.809
     - +0.941
   * - scan_in ports
     - +0.607
     - +0.035
     - -0.049
     - +0.412
   * - dm_ready
     - +0.754
     - -0.219
     - +0.054
     - +0.481
   * - other input ports
     - +1.911
     - +1.339
     - +0.505
     - +1.286
   * - output ports
     - +1.088
     - +0.516
     - +0.346
     - +0.542
   * - all
     - +0.607
     - -0.246
     - -0.079
     - +0.148

Channelizer top, hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0, 115 MHz
     - 1.0 layout, 130 MHz
     - grade, first pass
     - grade
   * - SRAM read u_fft.u_frame_buffer.u_macro
     - +2.080
     - +2.080
     - +2.214
     - +2.034
   * - SRAM input u_fft.u_frame_buffer.u_macro
     - +0.133
     - +0.133
     - +0.128
     - +0.117
   * - SRAM read u_pfb.g_history[0].u_history.u_macro
     - +2.068
     - +2.068
     - +2.209
     - +1.971
   * - SRAM input u_pfb.g_history[0].u_history.u_macro
     - +0.103
     - +0.103
     - +0.113
     - +0.138
   * - SRAM read u_pfb.g_history[1].u_history.u_macro
     - +2.190
     - +2.190
     - +2.100
     - +2.125
   * - SRAM input u_pfb.g_history[1].u_history.u_macro
     - +0.136
     - +0.136
     - +0.114
     - +0.141
   * - SRAM read u_pfb.g_history[2].u_history.u_macro
     - +2.119
     - +2.119
     - +2.204
     - +2.094
   * - SRAM input u_pfb.g_history[2].u_history.u_macro
     - +0.139
     - +0.139
     - +0.133
     - +0.152
   * - SRAM read u_pfb.u_coef_even.u_macro
     - +2.149
     - +2.149
     - +2.166
     - +1.985
   * - SRAM input u_pfb.u_coef_even.u_macro
     - +0.115
     - +0.115
     - +0.133
     - +0.109
   * - SRAM read u_pfb.u_coef_odd.u_macro
     - +2.156
     - +2.156
     - +2.161
     - +2.065
   * - SRAM input u_pfb.u_coef_odd.u_macro
     - +0.120
     - +0.120
     - +0.139
     - +0.108
   * - FFT into the frame buffer
     - +0.133
     - +0.133
     - +0.138
     - +0.117
   * - FFT flops
     - +0.128
     - +0.128
     - +0.128
     - +0.117
   * - PFB
     - +0.103
     - +0.103
     - +0.113
     - +0.108
   * - lanes into the partitions
     - +0.347
     - +0.347
     - +0.379
     - +0.345
   * - lanes out of the partitions
     - +0.227
     - +0.227
     - +0.207
     - +0.252
   * - merger
     - +0.161
     - +0.161
     - +0.143
     - +0.153
   * - dealer
     - +0.123
     - +0.123
     - +0.128
     - +0.141
   * - scan_in ports
     - +0.118
     - +0.118
     - +0.142
     - +0.204
   * - dm_ready
     - +0.257
     - +0.257
     - +0.215
     - +0.155
   * - other input ports
     - +0.165
     - +0.165
     - +0.109
     - +0.125
   * - output ports
     - +0.439
     - +0.439
     - +0.430
     - +0.459
   * - all
     - +0.103
     - +0.103
     - +0.109
     - +0.108

Release 1.0's layout at 130 MHz misses by 0.25 ns at the top (PFB pair to skips -0.246,
dm_ready to the merger's skid -0.219, the frame buffer's B_DOUT to b_rdata -0.197) and meets
by 0.05 ns in the partition (MAC lane 2 accumulator carry), as the plan foresaw. The scan_in
paths, at -0.36 ns in the plan, come out at +0.035 ns there, because the constraints now
derive the 40% port budget from the period (3.077 ns at 130 MHz, against 3.478 ns kept in
the plan's estimate). Synthesized and laid out at 130 MHz, the first pass closes most of
that: the partition meets by +0.206 ns (the weight SRAM's read), the top misses by 0.079 ns
on the register file's read path (reg_addr to rdata) and by 0.049 ns on scan_in[11] to
partition 2's scan_in[3], and its frame buffer read meets by +0.017 ns.

Closure, each class at its cause
--------------------------------

Each idea was built to the routed layout and judged on the final timing of both corners and
on the own clock checks (insertion at most 2.7 ns in the partition and 5.1 ns in all, skew
0.35 ns in the partition and 0.7 ns over the top with the partitions' latency). Figures in
this section are the flow's final timing (``make GRADE=130 LEVEL-final``), except where a
sign-off run is named.

SRAM reads (G4, G5). The tree gave each SRAM clock pin a branch of its own. In the partition's
first pass the weight SRAM's clock came at 2.46 ns and its read-data flops' at 2.16 ns,
parting at level 7 of 17; at the top the frame buffer's came 0.52 ns after its a_rdata
flops'. flow/clock_share.tcl moves each SRAM port's clock pin onto the leaf net of the nearest
clock gate of its read-data flops, behind a delay cell, so that macro and flops share the
tree to the leaf and the flops keep their arrival. In the partition:

.. list-table::
   :header-rows: 1

   * - variant
     - worst setup (ns)
     - insertion, skew (ns)
     - outcome
   * - first pass
     - +0.206
     - 2.54, 0.24
     -
   * - new buffers fed from the macro's root path, keeping the pair's middle
     - +0.564
     - 3.16, 0.60
     - insertion over 2.7: the buffers drove gates spread along the SRAM's 784 um edge
   * - the same, keeping the gates' arrival
     - +0.482
     - 3.01, 0.54
     - insertion over 2.7
   * - macro pin straight on the gate's leaf
     - +0.508
     - 2.57, 0.49
     - skew over 0.35: the macro came 0.35 ns ahead of its flops
   * - behind sg13g2_buf_2
     - +0.344
     - 2.57, 0.38
     - skew over 0.35
   * - behind sg13g2_dlygate4sd1_1 (kept)
     - +0.337
     - 2.56, 0.25
     - all checks pass

The macros' input paths, which pay for the advance, keep +1.08 ns or more at the slow corner
in the partition and +3.37 ns at the top (the SRAM input rows of the tables), so the enables
(G4) are not near their limit. A setup margin of 0.1 ns before the tree moved the placement so
that the tree came 0.3 ns later (2.57 against 2.26 ns from the tree builder), so the margins
apply from the tree on (0.15 ns at the tree, 0.12 at global route, 0.1 at the routed repair).

The partition's outline. Synthesized at 130 MHz, the partition has slightly more cell area,
and the utilization rule gave a die of 1,109,100 um2, which moved every pin (the sign-off's
rebuilt check failed on the pin order). The grade's floorplan takes release 1.0's core as
given, 3,067 sites by 192 rows, so its die is 1,481.76 x 740.88 um and its pins and pin order
are release 1.0's (the rebuilt check passes); utilization 52.1%.

The register read at the top. With the SRAM change in, the top's worst path was reg_addr in the
register bridge to rdata in the register file, -0.304 ns (sign-off's slack check on the same
layout: -0.218 ns, with rdata[12] at -0.085 and everything else at +0.083 or more). The flow's
repairs saw it at +0.228 ns: the path crosses the register file's read multiplexer, spread over
2.1 mm of the strip between its status sources, on weak repeaters, and the 12% more
capacitance of sign-off's slow corner costs it 0.5 ns (+0.204 ns on the nominal extraction).
Tried in turn, each from the same partition:

.. list-table::
   :header-rows: 1

   * - idea
     - worst setup (ns)
     - outcome
   * - the routed repair keeping 1.2% of the period for wire capacitance near the target
     - -0.281
     - the path unchanged
   * - a region of 800 x 392 um around the register file and bridge
     - -0.469
     - the FFT's multiplier paths, whose area the region took, missed
   * - rdata flops clocked later, behind sg13g2_dlygate4sd3_1
     - +0.004
     - insertion 5.19 ns, over 5.1
   * - the same behind sg13g2_dlygate4sd1_1
     - +0.032
     - skew 0.70 ns, over 0.7
   * - reg_addr flops clocked two tree levels earlier
     - +0.131
     - 10 of 16 flops moved, the rest had no room
   * - reg_addr flops clocked one tree level earlier (kept)
     - +0.148
     - 5 of 16 flops moved; skew 0.52, insertion 4.59 ns

reg_addr is loaded from the bridge's port side under a crossing bound that leaves clock
latency out, so an earlier clock costs the paths into it nothing; its own paths out gain.

What the grade keeps: the top's worst setup is now the frame buffer's port A read, +0.148 ns,
and the other classes have +0.26 ns or more; hold is +0.108 ns at the top and +0.081 ns in the
partition. The scan_in ports meet in func mode (+0.41 ns) with no exception, by the layout.

Own checks on the grade's layouts
---------------------------------

On the layouts that were signed off (``make GRADE=130 ...``, commit f325254's inputs):

.. code-block:: text

   canceller-final:  FIGURE clock_insertion_slow_ns 2.360 (limit 2.7)   FIGURE clock_skew_slow_ns 0.260 (limit 0.35)
                     FIGURE utilization_pct 52.1 (target 52, within 2)  FIGURE decap_share_pct 39.78 (at least 5)
                     FIGURE spare_distance_um 129.2 (at most 150)       FIGURE scan_chain_spread_pct 0.3 (388 to 389)
   channelizer-final: FIGURE clock_insertion_slow_ns 4.590 (limit 5.1)  FIGURE clock_skew_slow_ns 0.520 (limit 0.7)
                     FIGURE decap_share_pct 39.02 (at least 5)          FIGURE spare_distance_um 140.3 (at most 150)
                     FIGURE ir_drop_VDD_pct 1.117 (13.40 mV of 1.2 V, limit 1.0 %)   FAIL: the drop on VDD is over 1.0 %
                     FIGURE ir_drop_VSS_pct 0.942 (11.30 mV of 1.2 V, limit 1.0 %)
   flat-timing:      FIGURE flat_func_slow_setup_wns_ns 0.148          FIGURE flat_func_fast_hold_wns_ns 0.081
                     FIGURE flat_shift_slow_setup_wns_ns 21.066         FIGURE flat_shift_fast_hold_wns_ns 0.081
                     FIGURE flat_clock_insertion_ns 4.533 (limit 5.1)   FIGURE flat_partition_insertion_ns 2.333 (limit 2.7)
                     FIGURE flat_clock_skew_ns 0.511 (limit 0.7), from 3.806 ns at the frame buffer's B_CLK
                     port groups, setup slow / hold fast: bins +2.960 / +0.264, channels +0.433 / +0.252,
                     registers +1.188 / +0.280 ns
   scan shift:       FIGURE scan_shift_chains_intact 4 of 4 (canceller), 26 of 26 (channelizer), 0 bit errors
   X-start:          FIGURE x_control_unknown_samples 0 (both levels, RTL and netlists)
   pin orders:       build/grade_130/*/pin_order.csv equal doc/pins/*_pins.csv (the sign-off's rebuilt check
                     passes at both levels)

The top's own drop check misses. It feeds the grid only at the five taps per rail and takes
the timer's default activity for the top's cells (106 mW in all, with each partition at the
8.85 mW of its grade run), about 1.7 times the workload's power. At 130 MHz that gives 1.117%
on VDD, against 0.806% for release 1.0 at 88.6 mW, around x = 3,800 to 4,500 um in the strip,
between the taps at 50% and 70% of the width. The sign-off's drop at the workload's power, from
the same five taps, is 0.382% on VDD and 0.340% on VSS (limit 1.0%), and the partition's
0.042% (limit 0.6%), so the specification's target is met; the own check stays in, failing,
and is listed open. The grid is release 1.0's.

Sign-off
--------

Each level was first run with ``--record``, and its figures were committed to
runs/signoff.csv (partition in f325254, top in 9825e75). The partition's whole and release
runs on f325254 passed, and the top's whole and release runs on 9825e75 took that whole run as
the partition's sign-off. The partition's whole and release runs were made again on 9825e75,
from a clone of that commit, each with its own --out (build/signoff/canceller_130_whole_9825e75
and canceller_130_release_9825e75), on the same layout files, with the same verdicts and
figures; so both levels have whole and release runs passing on commit 9825e75. Between the two
commits only records changed (the top's rows of runs/signoff.csv, runs/grade_130 and the 1.1
record).

.. code-block:: text

   canceller_130, --record (f325254 inputs):
   SIGNOFF PASS canceller_130: 30 passed; not applicable: frozen, levels, faults, record
   canceller_130, whole and --release (f325254):
   PASS  rebuilt      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 753 s      (main deck and the kit's extra rules,
                                                      groups extra0 to extra5 with 0 markers)
   PASS  ir           2 of 2 items passed             (VDD 0.042%, at most 0.6)
   PASS  record       15 of 15 items passed
   figures: synth_cells=14719 die_area_um2=1.0978e+06 power_mw=8.8469 period_ns=7.692
            setup_slack_ns=0.36724 hold_slack_ns=0.1018 timed_endpoints=7139
   SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults

   channelizer_130, --record (9825e75 inputs):
   SIGNOFF PASS channelizer_130: 31 passed; not applicable: frozen, faults, record
   channelizer_130, whole and --release (9825e75):
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 207 s    (skew 0.235 ns, latency 4.214 ns)
   PASS  power        5 of 5 items passed, 452 s      (each canceller at the 8.847 mW of its run)
   PASS  ir           2 of 2 items passed, 584 s      (VDD 0.382%, VSS 0.340%, at most 1.0)
   PASS  lvs          13 of 13 items passed, 677 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=20618 die_area_um2=7.11e+06 power_mw=63.849 period_ns=7.692
            setup_slack_ns=0.1943 hold_slack_ns=0.11623 timed_endpoints=16584 max_delays_ns=7.692
   SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults

The kit's extra DRC rules on the top (``signoff run signoff/channelizer_130_extra_rules.toml
--only drc``, from a clone of f325254, started after the partition's whole run had passed on
the same GDS) passed in 2,898 s: front, back, wells, density and extra0 to extra5 with 0 counted
markers. extra5 holds one M2.d marker at (4122.6, 408.9), on partition 2's south edge, where a
top Via2's Metal2 enclosure meets a partition pin, as in release 1.0.1, which the run does not
count.

Before and after
----------------

Worst setup at the slow corner and hold at the fast corner, by sign-off where a run was made
and by the flow's final timing otherwise (the path-class tables above give every class):

.. list-table::
   :header-rows: 1

   * - level
     - 1.0 at 115 MHz (sign-off)
     - 1.0's layout at 130 MHz (final timing)
     - grade, first pass (final timing)
     - grade (sign-off)
   * - canceller setup
     - +1.072
     - +0.052 (MAC lane carry)
     - +0.206 (weight SRAM read)
     - +0.367
   * - canceller hold
     - +0.099
     - +0.070
     - +0.073
     - +0.102
   * - channelizer setup
     - +0.689
     - -0.246 (PFB pair to skips)
     - -0.079 (register read)
     - +0.194
   * - channelizer hold
     - +0.112
     - +0.103
     - +0.109
     - +0.116
