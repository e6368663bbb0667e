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
