Release 1.3.2
=============

Release 1.3.2 repairs four faults in the top's reset and crossing logic, in the register
bridge and the input FIFO, and carries the repair into the top of every release: 1.0, its
metal-only revision 1.1, the 130 MHz grade (1.2.1) and its power recovery 1.3. The
partition's RTL, netlists and layouts are unchanged. The locked limits are unchanged. Each
top was synthesized and laid out again from the repaired RTL with its release's own
settings, release 1.1's metal change was mapped again onto the new 1.0 top, and every level
was signed off again. This record gives each fault with its cause and fix, the tests that
fail before the repair and pass after it, the layout and sign-off runs, and what is left.

The faults and their repair
---------------------------

Bridge after a short core reset (review row C1). The top's reset cleared the core side's
busy and done flags while the port side still held a request whose done flag it had already
sampled. After the release the core took that request again. The port side finished the
first run and launched the host's next request while the core was busy with the second, so
the next request got the second run's acknowledge and read data; a partition write was lost
this way, and a read of SCRATCH returned the value after the reset, since the second run also
reloaded the register file's read data. The core side now has no reset of its own. It reads
core_quiet, a flop of the core reset synchronizer that is high from the edge before the top's
logic resets until that logic is out of reset, as data: at the edge where the top resets, an
access without reg_ack is abandoned, and a done access keeps its done flag, and so its read
data, until the port side lowers the request. The request synchronizer has no reset either.
The rule in the interface specification now delivers an access when its done flag rises at
edge k + 4 or earlier, and the bridge takes a held request again at edge r + 4, which is edge
2 of the new access.

DROPS at a dc reset (C2). The dc reset cleared the drop toggle on the write side and its
synchronizer and copy on the core side, so a drop in the two core_clk cycles before the reset
never crossed. The toggle now takes only the core reset's copy on the write side, and its
core-side flops only the core reset.

FIFO assertion (C3). At the end of the history clear the FIFO still holds the 16 samples kept
during the clear, so a sample at that moment is dropped two or three core_clk edges after
running rises, which the assertion took for an overflow. It now flags drops from the 16th
core_clk cycle after running rises: the first pop reaches the write side within three dc_clk
cycles, under eight core_clk cycles in either grade, and a real overflow takes 16 samples,
256 dc_clk cycles at the line rate.

dc reset into the core (C4). The read side took the dc reset through a reset synchronizer
that asserts at once, so it cleared smp_valid, the read pointer and the drop flops at any
phase of core_clk, and they feed PFB state that only the core reset clears. The read side
now takes the dc reset through a two-flop synchronizer and clears synchronously, at a
core_clk edge. The write pointer crosses through three flops, one more than that
synchronizer, so that the read side is cleared no later than the edge at which it could first
act on the pointer's clear, and the FIFO words are written only while the write side is out
of reset.

Tests before and after
----------------------

The bench's access sweep now uses the repaired rule and no longer waits two rg_clk cycles
after a cut access, and the reset_core run adds input A (a partition 3 PCTRL read cut after
edge 10 and held 8 edges, with rg_ack 0.6 core_clk cycles after edge r + 4, then a write of
SCRATCH raised at once and read back) and input B (a read of SCRATCH cut after edges 1 to 5
and held 5 and 6 edges). The overflow run adds 24 samples during the history clear followed
by a dc reset 0.3, 0.5, 0.7, 1.3, 1.5 and 1.7 dc_clk cycles after the last, each after a core
reset (DROPS must read 8 every time), and one sample at the
end of the clear (dropped and counted, no assertion). ``make bench-force-stall`` holds the
PFB's pop low for 20 samples of the workload and passes only when the assertion fires.

The new bench was run on the RTL of commit 57389e0 (before the repair). Since the sweep
fails there at its first retake, and the DROPS check comes before the late sample, inputs A
and B and the late sample were also run on their own by plusargs added to a scratch copy. The
six phases of the dc reset were run one at a time with the bench of commit bbcee44 on that RTL,
the list of phases cut to one in a scratch copy:

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 57389e0, 8.695 ns
     - RTL of 57389e0, 7.692 ns
     - repaired RTL, both periods
   * - access sweep
     - fails: partition 0 PCTRL write cut at offset 3, rg_ack 40 ns after the rule
     - not run separately
     - passes, 938 cut accesses
   * - input A
     - fails: SCRATCH reads 00000000, expected a58befcb
     - passes (the issue gives A at 115 MHz)
     - passes
   * - input B, offsets 1 to 5, held 5 and 6
     - fails at offset 1 held 5: 00000000
     - fails at offset 1 held 5 and 6, offset 2 held 5
     - passes
   * - DROPS after the dc reset, 0.3, 0.5 and 0.7 cycles after the last sample, each alone
     - fails at each: 00000007, expected 00000008
     - fails at each: 00000007
     - passes at all six
   * - DROPS after the dc reset, 1.3, 1.5 and 1.7 cycles, each alone
     - 8, counted; the run stops at the late sample's assertion
     - the same
     -
   * - late sample at the end of the clear
     - "ERROR: input FIFO overflowed while the PFB was running", exit 1
     - the same
     - passes
   * - make bench-force-stall
     -
     -
     - the assertion fires; with the assertion's delay set beyond the run, the target
       fails ("the FIFO's assertion missed the stalled pop")

All eleven runs pass on the repaired RTL at 8.695 and 7.692 ns in the simulator, and in the
release 1.1 copy. The sign-off's bench (Verilator), coverage and mutant checks pass on the
top (mutants: 2 of 2 items).

The crossing check is the test of C4 and of the read data's crossing. Its entries now state
what is built: the dc reset into the read side as a synchroniser, the write pointer with three
stages gated by that synchroniser, the core reset alone as a reset crossing, and the read
data held while done is up through a core reset. Run on the top netlist of commit 57389e0
(release 1.0, rebuilt here) with these entries, it fails:

.. code-block:: text

   FAIL  crossings    8 of 11 items passed, 32 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_dc_reset_sync.synced (dc_clk)
             to u_dc_fifo.u_dc_reset_core.synced (core_clk). ...
               scheme = "reset"; from = ["u_dc_reset_sync.synced"]
           fail synchroniser/u_dc_fifo.write_gray: ... stage 2 of 3 (u_dc_fifo.g_write_gray_sync[0].u_sync.q)
             must feed one flip-flop of its own clock and nothing else ...

and on the repaired netlists it passes (11 of 11 items in each whole run). The check judges
structure only, so it cannot show the read-data window of C1 on the old netlist, whose
structure is the same; inputs A and B show that fault in simulation.

Layout
------

The first layout of the repair read the top's reset (the test_mode mux of the core reset
synchronizer) as data in the bridge. Synthesis then merged that mux into the bridge's logic
with a consensus term, and the timer saw a path from the core_rst_n port through it to the
FIFO's write-side reset synchronizer that test_mode = 0 no longer blocked: -1.243 ns at
130 MHz and -1.158 ns in release 1.3 after the clock tree (recovery against dc_clk, one core
period of max delay). The bridge reads core_quiet instead, which no port reaches, and the
path is gone.

The second layout failed the X-start check of the top's netlist: rg_ack stayed unknown after
every reset (218 of 350 samples) and the read returned xxxxxxxx, because the bridge's busy and
done flops had no reset and the gates hold an unknown state where the RTL's if-else resolves
it. With no request held, the core reset now clears them as data; the check then reads 0
unknown samples, on the synthesized netlist and on every final one.

The third layout closed at 115 MHz, but the grade's top ended at -0.186 ns at the final slow
corner (u_pfb.pair to u_pfb.run_slot, a deep logic path) and release 1.3's at -0.099 ns (the
scan_in[13] wire into partition 3, two segments of 0.57 and 0.58 pF with one buffer between),
while the routed repair, whose extraction reads 12% less capacitance, saw +0.24 and +0.05 ns
and undid its one round for too little gain, also with its option to keep any gain
(tools/repair_all_gains.tcl). The repairs at the clock tree and global route then aimed higher:
0.3 ns on the grade's top, as release 1.3's did, and 0.45 ns on release 1.3's, with the routed
repair at 0.45 ns on both. Both tops closed. A routed hold margin of 0.1 ns on the grade's top,
for the flat hold below, failed to place its buffers (DPL-0002) and was undone, so that layout
is the same. That layout's whole run then failed on one pin's slew: the scan wire into
u_bin_dealer.pending[1] reached 2.53 ns at the slow corner against 2.507 ns, behind a buffer
that the repair at global route had placed with 20% of slew margin at 12% less capacitance.
The grade's top keeps 30% there, and was laid out again from the global route (commit 3bb16af).

That changed nothing on the wire, and its whole run failed on the same pin, with every other
check passing:

.. code-block:: text

   slew/func/slow_1p08V_125C: u_bin_dealer.pending[1]$_DFFE_PP0P_/SCD 2.538 ns (at most 2.507)

The net runs 2,933 um of thin metal from the scan_in port's buffer (sg13g2_buf_4 at
x = 1,239 um) to the flop at x = 4,171 um: 3.56 kohm and 0.62 pF. The final timing and the
sign-off read 2.54 ns at its end, and the routed repair's own timing 1.31 ns on the same
extraction, so no repair margin reaches it. flow/split_wire.tcl, run by the routed repair
stage of the grade's top (commit 0f26db0), puts an sg13g2_buf_4 halfway along the wire, at
(2,706.8, 235.9) um, legalizes it (no other cell moved) and routes the two halves again. The
router ends with 0 violations and the antenna check with 0, the final timing reads 0 slew,
capacitance and fanout violations, and the whole run passes. The routed repair's round with
the 0.1 ns hold margin was undone again on this layout, this time for too little gain.

.. list-table::
   :header-rows: 1

   * - top
     - sign-off setup, hold
     - before (57389e0)
     - flat setup, hold
     - before
   * - 1.0
     - +0.631, +0.100 ns
     - +0.689, +0.112 ns
     - +0.643, +0.070 ns
     - +0.717, +0.070 ns
   * - 1.1
     - +0.631, +0.100 ns
     - +0.689, +0.112 ns
     - +0.643, +0.072 ns
     - +0.717, +0.072 ns
   * - 1.2.1 grade
     - +0.213, +0.130 ns
     - +0.294, +0.124 ns
     - +0.161, +0.023 ns
     - +0.223, +0.081 ns
   * - 1.3
     - +0.166, +0.106 ns
     - +0.221, +0.124 ns
     - +0.124, +0.094 ns
     - +0.114, +0.095 ns

On the layout before the slew margin the grade's flat hold was +16 ps, under the +20 ps that the
specification keeps, on the scan_in[18] port's path into the first flop of chain 18 in func
mode. With 30% of slew margin it was +24 ps, and on the final layout, with the wire split, the
worst flat hold is +23 ps in func mode (u_pfb.u_multiply_2_real.low_q[17], scan data input)
and +22 ps in shift mode. The first layout's whole run passed 29 checks and failed on the slew
and on the scan output crossing entry.

Release 1.1
~~~~~~~~~~~

Release 1.1's top change rewires gates by name, and the repaired 1.0 top has other names, so
the change script failed on it ("_32845_ has no pin B1"). It was mapped again on spare
cluster 21: in the new netlist _16050_ is low at address 0 alone; bit 0 loses the ID term when
the NAND of its inverted terms (_32860_) takes the cluster's tie-high in its place, and bit 1
gains it when the cluster's mux forces the inverted value into its last gate (_32873_ A1) low
at address 0. The edit was found by evaluating the cones of rdata[0] and rdata[1] against the
register file's RTL on 200,000 random values of their 48 inputs, with no mismatch for the 1.0
ID and none for the 1.1 ID after the edit. The flow's comparison of the 1.1 netlist with the
patched synthesis gives 0 differing and 0 unmatched points, and the new paths keep +2.455 ns
of setup and +1.085 ns of hold or more. The mapping onto the layout of commit 57389e0 is kept
in eco/retired, outside the build and CI.

Sign-off
--------

Every level was signed off again on one build in /var/cache (the flow's stamps redo a stage
only when its inputs' content changes): the four partitions, whose layouts are unchanged, after
the last RTL change, since their bench runs the whole chip and the top's level check refuses a
partition report older than the top's sources, and the four tops with --record, whose rows in
runs/signoff.csv replace those of the earlier layouts. The grade's top was run on commit
0f26db0, the others on 3bb16af:

.. code-block:: text

   SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS canceller_1_3: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS canceller_1_1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS channelizer: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS channelizer_1_1: 31 passed; not applicable: lock, faults, record
   SIGNOFF PASS channelizer_130: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS channelizer_1_3: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - top
     - setup, hold (ns)
     - power (mW)
     - drop
     - synthesized cells
   * - 1.0
     - +0.631, +0.100
     - 57.27 (57.53)
     - 0.338%
     - 20,469
   * - 1.1
     - +0.631, +0.100
     - 57.28 (57.54)
     - 0.338%
     - 20,569
   * - 1.2.1 grade
     - +0.213, +0.130
     - 63.72 (63.64)
     - 0.265%
     - 20,731
   * - 1.3
     - +0.166, +0.106
     - 56.08 (54.35), goal 57.2
     - 0.220%
     - 20,595

Release 1.3's power rose by 1.7 mW with the higher repair margins and stays within its goal.
The crossing check needed two entries to follow the new layouts: the grade's scan output entry
names u_reg_bridge.port_addr, which the new stitch put at the end of chain 16, and the dc
reset's synchronizer entry names its first stage as the end, so that u_dc_reset_sync.synced,
at the end of chain 25 in the 1.0 layout, falls to the scan output entry.

The own checks passed on the same layouts: the own drop check, insertion and skew, decap and
spare distance of each top, the scan shift through all 26 chains and the X-start check of each
release, the flat timing (the grade's on its final layout), the workload from random starts 1
to 8 on the RTL and on each top's final netlist, the forced dm_valid and FIFO stall cases,
release 1.1's checks of both levels, and the hand-off views of 1.0 with 1.1 and of the grade.

All four releases from a clean clone
------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit bbcee44, which
holds the layouts above and the bench with the DROPS test's six phases, with build/ a link to
an empty folder. It rebuilt release 1.0, applied the 1.1 change on it, built the grade and
release 1.3, and ran each level's sign-off with the release bars, whose record check compares
the figures with runs/signoff.csv, and the own checks of each release. It passed all 39 steps
in 230.7 min (13,842 s), beside a CI run at its start:

.. code-block:: text

   PASS canceller-signoff (517 s)             SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults
   PASS channelizer-signoff (1406 s)          SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults
   PASS canceller-1.1-signoff (589 s)         SIGNOFF PASS canceller_1_1: 31 passed; not applicable: lock, levels, faults
   PASS channelizer-1.1-signoff (1874 s)      SIGNOFF PASS channelizer_1_1: 32 passed; not applicable: lock, faults
   PASS grade-canceller-signoff (411 s)       SIGNOFF PASS canceller_130: 31 passed; not applicable: frozen, levels, faults
   PASS grade-channelizer-signoff (1512 s)    SIGNOFF PASS channelizer_130: 32 passed; not applicable: frozen, faults
   PASS r13-canceller-signoff (416 s)         SIGNOFF PASS canceller_1_3: 31 passed; not applicable: frozen, levels, faults
   PASS r13-channelizer-signoff (1454 s)      SIGNOFF PASS channelizer_1_3: 32 passed; not applicable: frozen, faults
   signoff: 39 passed, 0 failed

The tops' setup and hold, power and drop equal those of the recorded runs above to the
digits given (the grade's top +0.213 and +0.130 ns, 63.72 mW, 0.265%), and so do the flat
figures (1.0 +0.643 and +0.070 ns, the grade +0.161 and +0.023 ns). The grade's routed repair
split the same wire at the same place.

The kit's extra DRC rules (``--only drc`` of the extra-rules configurations) were run on the
GDS of the 1.0 top and of the grade's top from the build of the records above: 862 rules with
density, 3 of 3 items passed on each, in 2,947 and 2,923 s. They were not run on the 1.1 and
1.3 tops.

What is left
------------

* The crossing check judges structure, so the read-data window of C1 is tested only by inputs
  A and B in simulation.
* When dc_rst_n asserts, the write pointer clears and the word write is cut at the same
  instant. If the clear reaches the word decoder before the write enable falls, near a
  dc_clk edge, a word still unread could be overwritten before the read side clears. This
  rests on the order of two gate delays, which no check here measures.
* The DROPS test finds the fault of C2 on the RTL before the repair at 0.3 to 0.7 dc_clk
  cycles after the last sample, but not at 1.3 to 1.7 cycles, where that RTL counted every
  drop at the phases of core_clk against dc_clk that the bench reaches. Input A fails before
  the repair at 115 MHz only.
* The grade's crossing entry for the scan outputs names the chain ends of this layout
  (u_reg_bridge.port_addr reaches scan_out[16] after the new stitch), as the earlier entry
  named those of the earlier layout.
