Top level back end
==================

The top was taken from detailed placement to a filled GDS merged with the four routed
partitions. Three findings decided the flow.

Supply grid between the strip and the partition row
---------------------------------------------------

As first built, the strip's straps met the partition row only in the channels between
partitions: five straps for VDD and two for VSS. The flow's static analysis, fed at the
five TopMetal2 taps per rail, estimated 1.6% of drop on VDD and 4.9% on VSS, against
1.0%. flow/channelizer_pdn.tcl now adds 196 short TopMetal2 bridges from every
partition supply pin to the strip strap beside it.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop (%)
     - VSS drop (%)
   * - channels only
     - 1.6
     - 4.9
   * - with the bridges (commit d802103)
     - 0.74
     - 0.88
   * - with the bridges (commit 69a032e)
     - 0.45
     - 0.81

These are the flow's own estimates at the typical corner with default activity and each
partition at its own sign-off power, not the sign-off's workload figure.

Clock trees balanced to the partitions
--------------------------------------

A partition's sinks sit about 2.2 ns behind its clock pin at the slow corner. The top's
tree builder balances to the pins, so flow/clock_tree.tcl adds a root delay that brings
the middle of every clock's sinks, the partitions' own latency included, to about
4.0 ns. dc_clk and rg_clk are aimed alike: in shift mode the three ports are one test
clock, and without the aim shift hold failed by up to -3.1 ns. Final figures at the
slow corner (commit 69a032e, flow's check): insertion 4.62 ns (limit 5.1), skew 0.40 ns
over all levels (limit 0.7).

Scan ports against another domain's flops
-----------------------------------------

The sign-off's slack run failed on two functional setup paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18265 ns (at least 0), scan_in[16] to
        u_rg_reset_sync.stage$_DFF_PN0_/SCD; 2 of 8008 endpoints miss

A scan input is timed against core_clk from the mean clock arrival, so its delay
already carries about 4.4 ns of launching latency, while the crossing bound between
core_clk and rg_clk ignores latency. Chains now start in the largest domain, and the
func constraints bound the scan inputs into the dc_clk and rg_clk domains by one core
period with both latencies. Earlier the flat timing had found scan_en timed into the
dc-domain FIFO words as a crossing (-0.85 ns). Functional operation never shifts, so
every functional constraint, the flow's included, now holds scan_en at 0, and the flow
carries shift mode as a second scenario behind the tree, where the scan paths are timed
and repaired. The flow's final reports (``make channelizer-timing``) cover func and shift
at both corners and show the same worst paths as the sign-off; on the build of commit
ca62e51 the flow reads func setup +0.607 ns at the slow corner and hold +0.103 ns at the
fast one. scan_en itself is a constant in both modes, so neither the flow nor the
sign-off times the net from the scan_en port to the scan flops; the tester holds scan_en
for several shift cycles on either side of a capture, and the net's slew and load are
still checked.

The band at the die's middle
----------------------------

Both pictures of the top show a wide pink band at the die's horizontal middle, from the
south edge up through the partition row. It is not in the layout. The viewer draws it on
the TopMetal2 layer at the origin of the two supply ports, VDD and VSS, whose DEF ports
hold every TopMetal2 strap relative to one point at the die's horizontal middle. In the
merged GDS of commit ca62e51 a window 70 um wide and 600 um high at the middle holds
8,400 um2 of TopMetal2, which is the 20 horizontal straps that cross it and nothing else,
and the top's database has no placement or routing blockage at all. What does lie there is
the 30 um channel between u_canceller_1 and u_canceller_2, with no strap in it on this
build (on the 69a032e build one TopMetal1 VDD strap of the strip's grid ran up it), and
below it the 120 um clock stretch between the coefficient SRAMs and the frame buffer,
where the root delay cells and the first clock buffers stand.

The floorplan pictures in doc/images have since been drawn without the TopMetal layers
and no longer show the band. The stage pictures (``make channelizer-pictures``) draw every
layer and still do.
