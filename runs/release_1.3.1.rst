Release 1.3.1
=============

Release 1.3.1 is release 1.3 with one fault of the testbench fixed: from some random start
states the bench took the demodulator port's power-up contents for an output. The RTL, the
layouts of every release, the constraints and the locked limits are unchanged. This record
gives the failure, its cause, the fix and the runs that show it, and the clean ``make
signoff`` of all four releases with the fixed bench.

The failure
-----------

The flow's power runs start the top's netlist from a random draw of the kit's flops, as the
sign-off's two-state run does. From the draw of seed 1 the workload failed on the 1.3 top
netlist (build/release_1_3/channelizer/final.v, registers and memories at 0, flops drawn by
seed 1, 7.692 ns), reproduced on commit 0e587dd:

.. code-block:: text

   case tests/cases/workload: 1280 samples, 10 frames written, 0 skipped, 0 setup writes
              24076 mismatch bin 65 frame 0: got 0b0efb2d expected 00000000
          323526520 mismatch bin 65 frame 2: got 00000000 expected fffb0001
          ...
          603515320 mismatch bin 65 frame 9: got 009a00b4 expected ffba01b6
   BENCH FAIL unexpected output for bin 65: all 10 of its samples have arrived

The first "output" is taken at 24.076 ns, which is core_clk's fourth rising edge (the clock
starts at 1 ns) with core_rst_n low since 1 ps. Every later sample of bin 65 is then
compared with the frame before it, and the tenth is one too many. The same runs of seeds 1
to 8 on the 1.0 top netlist and on the RTL showed that it was not a property of the 1.3
layout (table below): seed 1 fails on the 1.0 netlist the same way, and seed 3 on the RTL
at both periods (bin 101).

Cause
-----

The reading of the bench was right. One ``always @(posedge core_clk)`` block counted the
edges of the power-on reset and set ``power_on_done`` by a blocking write at the fourth
edge. The scoreboard, another block on the same edge, collected an output when
``power_on_done && dm_valid && dm_ready``. Whether it saw the flag set at that edge
depended on the order in which the simulator ran the two blocks. At the fourth edge
dm_valid still has its power-up value, since the core reset synchronizer resets the top's
logic at that edge, and from a random start it can be 1. In this simulator the flag's
block ran first, so the scoreboard took the value. The sign-off's runs, in another
simulator, passed.

Fix
---

Every piece of the bench's own state that another process reads at the same clock edge
now changes by a nonblocking write, so that each reader sees the state from before the
edge whatever the order (tb/channelizer_tb.sv, commit b6581d8). The bench looked for the
pattern in every clocked block and every task that resumes at a clock edge:

.. list-table::
   :header-rows: 1

   * - state
     - written
     - read at the same edge by
     - now
   * - power_on_done
     - fourth core_clk edge of the power-on reset
     - the scoreboard
     - nonblocking; outputs count from the fifth edge, the first after the core has reset
   * - core_settled
     - every core_clk edge
     - the demodulator port check's enable
     - nonblocking, set from the second edge after a release, so the check runs from the
       third edge after a release through the first edge of the next reset, the stronger
       window of the two old orders at each end
   * - rg_check_active
     - third rg_clk edge of the power-on reset
     - the register port check
     - nonblocking at the second edge, so the check runs from the third, with the reset
       sequence's timing unchanged
   * - ack_forbidden
     - second rg_clk edge of reset_core's first reset, and its second release
     - the rg_ack check
     - nonblocking at the first edge, so the check runs from the second; the clear is
       nonblocking too
   * - ready_hold
     - a dc_clk edge and a core_clk edge of core_reset_with_output_held
     - dm_ready's driver
     - nonblocking
   * - core_cycle
     - every core_clk edge, by the scoreboard
     - the register host at rg_clk's falling edge, which meets a core_clk rising edge
       every 8,000 core cycles at 115 MHz
     - the host reads core_cycle_seen, the count from before the edge

These reads stay as they were, and are safe:

* wait_outputs reads the scoreboard's count after a core_clk edge. It can end one edge
  later with one order than with the other, and then waits 1,000 edges before any check,
  so no verdict depends on it.
* The access sweep reads the last core_clk edge's time at an rg_clk edge and moves it to
  the first core_clk edge after the launch, 20 ns later, so both values give the same edge.
* dc_pending is cleared on dc_clk's rising edge and read only on its falling edge or
  between edges.
* With the held demodulator of backpressure, dm_ready's driver reads the sample count,
  which the sample process changes on dc_clk's falling edge. The two edges meet every
  8,695 dc_clk cycles at 115 MHz, and then dm_ready rises one edge earlier or later; every
  check holds for either edge.
* start_segment changes the scoreboard's frame counts only at power-on or long after a
  core reset, when no output can arrive.
* The port checks (tb/dm_handshake_check.sv, tb/rg_handshake_check.sv) keep their own
  state in their own blocks.

The scoreboard's one change in behaviour is that it no longer takes a transfer at the
fourth edge of the power-on reset. The check that dm_valid is 0 from the fifth edge of any
core reset, the held-output check of core_reset_with_output_held and the rest are
unchanged. The interface specification (Demodulator output) now states once that dm_valid,
dm_data and dm_tag are undefined from power-on up to the fourth core_clk edge with
core_rst_n low, and the integration notes (Clocks and resets) say what that asks of the
demodulators.

Release 1.1's bench patch (eco/bench.patch) applied with offsets only, and GNU patch then
leaves a backup file, which the 1.1 build refuses. It was written again by
eco/make_patches.sh from the patched copy of the fixed sources: only its line numbers and
blob names moved, and its added and removed lines are the same, so 1.1's bench is 1.0's
plus the same change. The RTL and model patches came out unchanged.

Runs from random starts
-----------------------

``make bench-seeds`` runs the workload on the RTL with the top drawn in two states from
seeds 1 to 8, and ``make bench-seeds-netlist`` on the top's final netlist of the grade or
release in hand, with registers and memories at 0 and the kit's flops drawn from the seed.
Before is commit 0e587dd's bench, after is b6581d8's, both on the layouts of the build that
made the 1.3 records:

.. list-table::
   :header-rows: 1

   * - design
     - before
     - after
   * - RTL, 8.695 ns
     - 7 of 8 (seed 3: unexpected output for bin 101)
     - 8 of 8
   * - RTL, 7.692 ns
     - 7 of 8 (seed 3: unexpected output for bin 101)
     - 8 of 8
   * - release 1.0 top netlist, 8.695 ns
     - 7 of 8 (seed 1: unexpected output for bin 65)
     - 8 of 8
   * - release 1.3 top netlist, 7.692 ns
     - 7 of 8 (seed 1: unexpected output for bin 65)
     - 8 of 8

Each run is the whole workload (1,280 samples, 2,560 outputs compared with the model), 4 s
in this simulator, so no shorter run was needed. The eleven runs of ``make sim`` and the
sign-off's lock, design and bench checks of the top (16 of 16) pass with the fixed bench.

``make bench-force-valid`` runs the workload with tests/force_dm_valid.sv as a second top,
which forces the bench's dm_valid high from just after the fourth core_clk edge of the
power-on reset through the fifth. The fixed bench fails, on the RTL and on the 1.3 top
netlist:

.. code-block:: text

                  27085 dm_valid forced high after core_clk edge 4 of the power-on reset
   BENCH FAIL dm_valid is 1 while the core is in reset

With the force changed to a 0, the same target fails ("the bench missed the forced
dm_valid"), which shows that its check can fail. CI runs the eight RTL seeds and the forced
case, and ``make signoff`` runs the seeds on the RTL and on each release's rebuilt top
netlist.
