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
dc-domain FIFO words as a crossing (-0.85 ns); functional operation never shifts, so
the sign-off reads scan_en as 0 in func, while the flow leaves it free so that its
repair meets the scan paths. The flow's own final timing report therefore still shows
those scan_en paths (-0.85 ns), which the sign-off does not time.
