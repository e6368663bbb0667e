Release 1.1
===========

Release 1.1 is a metal-only revision of release 1.0. The partition gains PCTRL bit 17
(notch_hold), and the top's ID reads 0x43484E02. Both changes are made with the spare
clusters that the 1.0 flow placed, on the released routed databases, so that every cell of
1.0 keeps its master and its place and only Metal1 to Metal5 and their vias change.

The changed cone
----------------

The patched RTL was synthesized with the project's synthesis script, as the Makefile runs
it, into a build folder of its own. flow/eco_cones.py then compared that netlist with the
released final netlist of each level, register by register: next state and reset of
every register, every output port and every macro input, on 4,096 random patterns, and
with an SMT solver on every point that reads a register the released netlist lacks.
Registers are matched by name, and synthesis keeps those names.

.. code-block:: text

   python3 flow/eco_cones.py --top canceller --reference <patched>/canceller/1_synth.v \
       --netlist <1.0>/canceller/final.v --unused 'spare_*' ...

   only in the reference: register u_cr_slave.notch_hold$_DFFE_PP0P_
   only in the reference: register u_sequencer.notch_hold$_DFFE_PP0P_
   solver: register u_cr_slave.cr_rdata[17]$_DFFE_PP_ differs
   solver: register u_notch.a_im[0]$_DFFE_PP_ differs
   ...
   FIGURE points_differing 37

In the partition the two new registers, the read-back register cr_rdata[17] and the 36 bits
of a_re and a_im differ. The other 3,800 points agree. At the top, random patterns found no
difference, because the ID is read only at address 0. The solver, asked for every register
of u_reg_file, found rdata[0] and rdata[1], which are the two bits that 0x43484E01 and
0x43484E02 do not share (bit 0 falls, bit 1 rises).

Partition mapping
-----------------

Synthesis puts u_cr_slave.notch_hold behind the clock gate that freeze, mu_shift and
notch_shift share (clockgate$_2, enabled by a write to address 0). A spare flop sits on a
leaf of the free core clock, and moving it onto the gated branch would change the clock
tree, so its load enable is the AND of the gate's enable (_01869_) and the mux select that
freeze uses (_01992_). That costs a nand2 and an inverter beyond the first count of two
flops, three mux2, a nor2 and an inverter.

Two nets of the released layout already drive eight loads, the kit's fanout limit, so the
change taps copies of them: net1357 (the same value as _01992_, behind two inverters) and
_01995_ (the inverse of _02046_, so the read-back mux has its inputs swapped).

Wire lengths are half-perimeters of the pins' cells in the released placement, before
routing.

.. list-table::
   :header-rows: 1

   * - function
     - cluster
     - cell
     - connections
     - wire (um)
   * - u_cr_slave.notch_hold
     - 2 (489, 146)
     - spare_2_flop0
     - D from the bit load, reset from the synchronized reset, stitched into the nearest chain
     - Q 454, D 270
   * - bit load, AND of the enables
     - 3 (673, 99)
     - spare_3_nand2_1, spare_3_inv_1
     - _01869_ and net1357
     - 163, 114
   * - bit load
     - 3
     - spare_3_mux2_1
     - S the AND, A0 notch_hold, A1 wdata_pin[17]
     - A1 568
   * - u_sequencer.notch_hold
     - 2
     - spare_2_flop1
     - D from the channel copy's load, reset and scan as above
     - Q 325, D 21
   * - channel copy's load
     - 2
     - spare_2_mux2_1
     - S net2049 (the select of u_sequencer.freeze), A0 its own Q, A1 u_cr_slave.notch_hold
     - S 333
   * - read-back of bit 17
     - 4 (857, 99)
     - spare_4_mux2_1
     - S _01995_, A0 u_cr_slave.notch_hold, A1 _02186_, X to _15246_ A1 in place of _02186_
     - 58, 150, X 443
   * - keep_a
     - 11 (675, 282)
     - spare_11_inv_1, spare_11_nor2_1
     - inverter on _03452_ (not freeze and not bypass), nor2 with u_sequencer.notch_hold, out to
       _16512_ C and _16579_ C in place of _03452_
     - 125, 12, 131

Spare coverage
--------------

A cluster keeps covering its neighbourhood only while both its flops are tied, so the two
flops come from one cluster, and from one whose loss leaves every flop within 150 um of
another whole cluster. The grid's tiles are 184 x 181 um, and with all 32 clusters whole
the farthest flop lies 129.2 um from one. Taking a cluster in row 0 next to cr_slave
leaves flops near the die's south edge too far away:

.. list-table::
   :header-rows: 1

   * - donor cluster
     - farthest flop from a whole cluster (um)
     - flops beyond 150 um
   * - none (1.0)
     - 129.2
     - 0
   * - 3 (673, 99)
     - 211.1
     - 66
   * - 4 (857, 99)
     - 199.7
     - 69
   * - 5 (1042, 99)
     - 196.9
     - 37
   * - 2 (489, 146)
     - 143.7
     - 0

Cluster 2 is the nearest cluster to cr_slave whose loss keeps every flop covered. Clusters
3, 4 and 11 give only gates and stay whole. With cluster 2's flops in use the farthest flop
is u_notch.u_state.rdata[42], 143.7 um from a whole cluster, and the two new flops lie
about 132 um from cluster 10.

Top mapping
-----------

The top's ID is a constant folded into the read mux of u_reg_file. In the released netlist
the address-0 select of the local registers is _16099_ (nor2b _32844_). It feeds bit 0 at
the a21oi _32845_ (pin B1), and no gate of bit 1. The change needs no flop:

.. list-table::
   :header-rows: 1

   * - function
     - cluster
     - cell
     - connections
     - wire (um)
   * - bit 0 reads 0 at address 0
     - 21 (4286, 104)
     - spare_21_tie_low
     - _32845_ B1 from _16099_ to the cluster's tie-low net
     - about 100
   * - bit 1 reads 1 at address 0
     - 21
     - spare_21_mux2_1
     - S _16099_, A0 _16114_, A1 the tie-low net, X to _32872_ A2 in place of _16114_
     - about 90

The top's clusters all stay whole, so its spare coverage stays at 1.0's figure.

The change as flow stages
-------------------------

flow/eco.tcl runs on the released routed database of a level. Inside one incremental session
of the global router it sources the level's reconnections (flow/eco_canceller.tcl,
flow/eco_channelizer.tcl), stitches each spare flop that took a function into the chain
link nearest to it and gives it the synchronized reset of a named 1.0 flop, destroys the
wires of every touched net and routes them again. Antennas may be cured only with jumpers,
and the script stops if routing added, removed or moved a cell. flow/eco.mk then writes the
GDS with the density fill drawn again, the parasitics of each corner, the timing of both
modes at both corners, the partition's LEF and timing views, and the comparison with the
patched synthesis. ``make canceller-1.1`` and ``make channelizer-1.1`` build them under
``build/release_1.1``, the top on the partition's 1.1 views and GDS, and ``make signoff``
goes on to 1.1 after 1.0 unless ``RELEASE=1.0`` is given.

The run below read the released build of 1.0 in place (``ECO_BASE`` set to it), with the
patch applied to a copy of the sources in the build folder.

The stitching chose these links, both in chain 0 of the partition:

.. code-block:: text

   eco: spare_2_flop0 stitched between u_notch.a_re\[10\]$_DFFE_PP_ and u_notch.u_state.rdata\[34\]$_DFFE_PP_, 23.0 um more scan wire
   eco: spare_2_flop0/RESET_B spare_2_tie_high_net -> net1893
   eco: spare_2_flop1 stitched between u_notch.power_own\[0\]$_DFFE_PP_ and u_notch.power_own\[4\]$_DFFE_PP_, 33.3 um more scan wire
   eco: spare_2_flop1/RESET_B spare_2_tie_high_net -> net1893
   router violations: 0, antenna violations: 0

The partition's change touched 26 nets and routed in under 2 s; the top's touched 4. Routed
lengths of the partition's new and changed nets, from the 1.1 DEF:

.. list-table::
   :header-rows: 1

   * - net
     - 1.0 (um)
     - 1.1 (um)
   * - u_cr_slave.notch_hold (Q of spare_2_flop0)
     - 
     - 485.2
   * - notch_hold_next (bit load to D)
     - 
     - 280.7
   * - u_sequencer.notch_hold (Q of spare_2_flop1)
     - 
     - 324.6
   * - u_cr_slave.wdata_pin[17]
     - 225.6
     - 622.8
   * - net2049 (select of the channel copy)
     - 42.8
     - 342.8
   * - _02186_ (bit 17's read value, now into the mux)
     - 597.1
     - 147.6
   * - cr_rdata_17_value (mux to _15246_)
     - 
     - 440.7
   * - keep_a_n (nor2 to the two nand3)
     - 
     - 130.3
   * - net1893 (reset of both flops)
     - 467.9
     - 567.4

Results
-------

Every figure below comes from the run of ``make canceller-1.1 channelizer-1.1
canceller-1.1-checks channelizer-1.1-checks`` on the released 1.0 build, and from
``signoff run`` with ``--only`` and an output folder of its own.

Frozen check of the sign-off (``--only frozen,goals``) against the released DEF:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - ports, placement, base layers, pins, pin order, outline, clock tree, TopMetal1,
       TopVia1, TopMetal2, TopVia2
   * - canceller
     - 0
     - 0
     - 0
     - 0
     - 28
     - 0 changes
   * - channelizer
     - 0
     - 0
     - 0
     - 0
     - 10
     - 0 changes

Worst slack before and after. The flow's figures are flow/timing.tcl on each level's DEF
and extracted parasitics; the sign-off's come from ``--only slack`` of the 1.0 and 1.1
configurations on the partition; the flat ones from checks/flat_timing.tcl over both
levels.

.. list-table::
   :header-rows: 1

   * - level, source
     - setup func slow (ns)
     - hold func fast (ns)
     - setup shift slow (ns)
     - hold shift fast (ns)
   * - canceller, flow
     - 1.025 / 1.025
     - 0.070 / 0.072
     - 14.479 / 14.488
     - 0.070 / 0.071
   * - canceller, sign-off
     - 1.072 / 1.074
     - 0.099 / 0.100
     - 14.489 / 14.490
     - 0.099 / 0.100
   * - channelizer, sign-off
     - 0.689 (1.0 record) / 0.689
     - 0.112 (1.0 record) / 0.112
     - 
     - 
   * - channelizer, flow
     - 0.607 / 0.607
     - 0.103 / 0.103
     - 20.898 / 20.898
     - 0.103 / 0.103
   * - channelizer, flat
     - 0.717 (1.0 record) / 0.717
     - 0.070 (1.0 record) / 0.072
     - 20.90 (1.0 record) / 20.898
     - 0.070 (1.0 record) / 0.071

Slack of every new path, through each output pin that the change wired (flow/eco_paths.tcl,
``make LEVEL-1.1-paths``). Setup is at the slow corner and hold at the fast one, in function;
in scan shift the same hold figures hold and setup exceeds 41 ns.

.. list-table::
   :header-rows: 1

   * - pin
     - setup (ns), endpoint
     - hold (ns), endpoint
   * - spare_2_flop0/Q (u_cr_slave.notch_hold)
     - 6.190, cr_rdata[17]
     - 0.246, u_notch.u_state.rdata[34] SCD
   * - spare_3_nand2_1/Y, spare_3_inv_1/Y
     - 3.920, spare_2_flop0 D
     - 0.544, spare_2_flop0 D
   * - spare_3_mux2_1/X
     - 3.920, spare_2_flop0 D
     - 0.403, spare_2_flop0 D
   * - spare_2_flop1/Q (u_sequencer.notch_hold)
     - 3.732, u_notch.a_re[5]
     - 0.083, u_notch.power_own[4] SCD
   * - spare_2_mux2_1/X
     - 6.064, spare_2_flop1 D
     - 0.318, spare_2_flop1 D
   * - spare_4_mux2_1/X
     - 2.112, cr_rdata[17]
     - 0.433, cr_rdata[17]
   * - spare_11_inv_1/Y, spare_11_nor2_1/Y
     - 2.573, u_notch.a_re[5]
     - 0.611 and 0.462, u_notch.a_re[4]
   * - top: spare_21_mux2_1/X
     - 1.440, u_reg_file.rdata[1]
     - 0.505, u_reg_file.rdata[1]
   * - top: _32845_/Y
     - 1.918, u_reg_file.rdata[0]
     - 0.675, u_reg_file.rdata[0]

The partition's 1.1 configuration passed every group that was run (``signoff run
signoff/canceller_1_1.toml --only
frozen,goals,equiv,structure,placement,antenna,parasitics,corners,slack,clocks,electrical
-D released=<1.0 build> --out build/signoff-only/canceller_1_1``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 15 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  frozen       11 of 11 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  slack        36 of 36 items passed, 69 s
   PASS  corners      12 of 12 items passed, 69 s
   PASS  clocks       10 of 10 items passed, 105 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL canceller_1_1 (not signed off): 11 passed

The top's 1.1 configuration passed the groups run on it (``--only
equiv,structure,slack,electrical``, 146 s): structure 7 of 7, equiv 6 of 6, electrical 19 of
19 and slack 42 of 42, with the partitions timed by their 1.1 views.

The comparison with the patched synthesis passed at both levels: no point differs, 131
points of the partition and 72 of the top proved by the solver.

The project's own checks on the 1.1 layouts all passed:

.. list-table::
   :header-rows: 1

   * - check
     - canceller
     - channelizer
   * - clock insertion and skew, slow corner
     - 2.34 ns, 0.23 ns
     - 4.58 ns, 0.39 ns; flat 4.527 ns (2.262 ns inside a partition), 0.394 ns
   * - utilization
     - 52.2%
     - 
   * - decap
     - 39.78%
     - 38.98%
   * - spare distance to a whole cluster
     - 143.7 um (cluster 2 used)
     - 138.4 um
   * - scan chains, spread
     - 390, 389, 389, 389; 0.3%
     - 26 chains of 366 to 390
   * - scan shift simulation
     - 4 of 4 chains intact
     - 26 of 26 chains intact, 0 bit errors
   * - X-start, netlist
     - clean
     - clean
   * - static drop at the taps
     - 
     - VDD 0.810%, VSS 0.722% (1.0: 0.806%, 0.719%)
   * - GDS layers other than Metal1 to Metal5 and Via1 to Via4
     - equal to 1.0's
     - equal to 1.0's, TopVia2 and TopMetal2 with its fill included

In the partition's GDS, Metal1 is equal to 1.0's, and Metal2 to Metal5, Via1 to Via4 and
their fill differ; TopVia1, TopMetal1 and its fill and every front-end layer are equal.

Checks seen to fail
-------------------

Each changed check failed once on a bad input, written by a rule of flow/eco.mk from the
1.1 layout:

.. list-table::
   :header-rows: 1

   * - check
     - bad input and command
     - result
   * - spare cells
     - the 1.1 DEF with ``( spare_3_flop0 D )`` cut from its tie net, as if cluster 3 had
       given up a flop (``make build/release_1.1/canceller/reports/spare_selftest.log``)
     - ``FAIL: 77 flops lie further than 150 um from a whole cluster``, farthest 228.5 um
   * - scan chains
     - the 1.1 netlist with spare_5_flop0's D on _01869_ and no chain
       (``make build/release_1.1/canceller/reports/scan_selftest.log``)
     - ``FAIL: 1 scan flops are on no chain``
   * - GDS layers
     - the partition's 1.1 GDS against 1.0's with Metal2 held
       (``make build/release_1.1/canceller/reports/gds_selftest.log``)
     - ``FAIL: layers that may not change differ: 10/0 10/22``
   * - comparison with the patched synthesis
     - the released 1.0 netlist of the partition
       (``make build/release_1.1/canceller/reports/cones_selftest.log``)
     - ``FAIL: 41 points differ or are unmatched``: 37 differ, and the two new registers with
       their resets have no match
   * - 1.0 scan check on the 1.1 netlist
     - the check as it stood in 1.0, which drops flops by their spare names
     - ``FAIL: -2 scan flops are on no chain``, the finding that the change mends

Open
----

* The whole sign-off runs of both 1.1 configurations have not been made, so neither level
  is signed off yet. Only the groups named above were run at each level; the top's goals on
  die area and the bench's channel interval need the whole run.
  The top's run reads the partition's passed 1.1 run from
  ``build/signoff/canceller_1_1/report.json``.
* The 1.1 design descriptions are written into the build from designs/canceller.json and
  design.json with every ``rtl/`` path turned to the patched copy; the bench files stay
  those of 1.0 until the bench's patch is applied the same way.
* spare_2_tie_high_net drives nothing once both of cluster 2's flops took the reset; its
  tie cell stays in place, and the structure check passed with it.
* The comparison of the patched synthesis with the changed netlists proves only the points
  named above; every other point rests on random patterns, and the sign-off's equivalence
  check, which passed at both levels, is the proof of the whole netlist.
* The top's bit 0 takes its constant from cluster 21's tie-low, which also ties the
  cluster's unused inputs.

Sign-off runs on the main build
-------------------------------

The change was built again in the build of the 1.0.1 rebuild (``make canceller-1.1
channelizer-1.1``, then ``make canceller-1.1-checks channelizer-1.1-checks`` and ``make
release-1.1-handoff``), with the same figures as above. Every own check passed, and every
1.1 hand-off view was written and checked. The 1.1 configurations run from the patched
copy's root (build/eco/src).

The partition's first whole run failed only on its record, which had no row for
canceller_1_1. A run of the recorded checks with ``--record`` wrote the row (commit
4b637ea), and the second whole run passed:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=8.1186 period_ns=8.695 setup_slack_ns=1.0738 hold_slack_ns=0.10011 timed_endpoints=7149
   SIGNOFF PASS canceller_1_1: 32 passed; not applicable: levels, faults

The top's whole run (with ``--record``) on it passed every check up to LVS, frozen and
gatesim included, and failed there:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 413 s
   PASS  slack        42 of 42 items passed, 246 s
   PASS  power        5 of 5 items passed, 586 s
           note: the power of canceller is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ERROR lvs          13 of 14 items passed, 1536 s
           error inside/canceller: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's run had read its DEF and GDS through an absolute build path
(``-D build=/work/main/build``), outside the copy's root, and its report lists no layout
file among its inputs, so the top had nothing to compare its partition GDS with, and took
the partition's power from its Liberty alone. Commit d824b74 gives the copy a build link
back to the build folder and names the build inside the root in both 1.1 configurations,
and make signoff no longer passes an absolute build path. Both whole runs were then made
again on that commit, the partition first, and both passed. The partition's report now
lists build/release_1.1/canceller/final.gds and final.def among its inputs, and the top
took the partition as signed off and counted it with the power of its run:

.. code-block:: text

   canceller_1_1 (d824b74):
   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=8.1186 setup_slack_ns=1.0738 hold_slack_ns=0.10011
   SIGNOFF PASS canceller_1_1: 32 passed; not applicable: levels, faults

   channelizer_1_1 (d824b74, with --record):
   PASS  slack        42 of 42 items passed, 218 s
   PASS  frozen       11 of 11 items passed, 362 s
   PASS  power        5 of 5 items passed, 407 s
           note: each canceller counts with the 8.119 mW of its own run
   PASS  gatesim      24 of 24 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  lvs          13 of 13 items passed, 1408 s
           note: black boxes, not checked inside: canceller (passed in build/signoff/canceller_1_1/report.json)
   PASS  drc          3 of 3 items passed, 2479 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=57.536 period_ns=8.695 setup_slack_ns=0.68912 hold_slack_ns=0.11219
   SIGNOFF PASS channelizer_1_1: 32 passed; not applicable: faults, record

The top's recorded figures are committed in runs/signoff.csv beside the partition's. The
top's run is the one that wrote them, so its record check did not apply; a later release
run of 1.1 compares with them.

.. list-table::
   :header-rows: 1

   * - level
     - setup slow, 1.0 / 1.1 (ns)
     - hold fast, 1.0 / 1.1 (ns)
     - power, 1.0 / 1.1 (mW)
   * - canceller, sign-off
     - +1.072 / +1.074
     - +0.099 / +0.100
     - 8.118 / 8.119
   * - channelizer, sign-off
     - +0.689 / +0.689
     - +0.112 / +0.112
     - 57.533 / 57.536
   * - channelizer, flat
     - +0.717 / +0.717
     - +0.070 / +0.072
     -

Not done: ``make signoff``, which now rebuilds 1.0, applies the change and signs off 1.1
with the own checks, was not run end to end in a clean clone; each of its steps was run
on this build. No release run (``--release``) of 1.1 was made.

Release runs
------------

Both 1.1 configurations were run with ``--release``, each with its own --out, from the patched
copy's root (``cd build/eco/src && signoff run signoff/canceller_1_1.toml --release --out
build/signoff/canceller_1_1``, then the same for channelizer_1_1), on a rebuild of release 1.0
and of the 1.1 change from sources equal to commit 46a8237's, the partition first:

.. code-block:: text

   canceller_1_1:
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       15 of 15 items passed
   figures: ... power_mw=8.1186 period_ns=8.695 setup_slack_ns=1.0738 hold_slack_ns=0.10011
   SIGNOFF PASS canceller_1_1: 31 passed; not applicable: lock, levels, faults

   channelizer_1_1:
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        42 of 42 items passed, 126 s
   PASS  frozen       11 of 11 items passed, 204 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  lvs          13 of 13 items passed, 717 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=57.536 period_ns=8.695 setup_slack_ns=0.68912 hold_slack_ns=0.11219
   SIGNOFF PASS channelizer_1_1: 32 passed; not applicable: lock, faults

The figures are the whole runs' to the last digit. The lock check does not apply in the copy:
it compares the locked files beside the project's root, and the copy's root (build/eco/src)
has none beside it. The 1.1 configurations include the project's own signoff/canceller.limits.toml
and channelizer.limits.toml, copied into the copy unchanged, and the lock check of the project's
root, which CI and make signoff run on the 1.0 configurations, passes on those files; so the 1.1
limits are still the locked ones.
