Surviving mutants
=================

The mutant check of the last whole sign-off of each level, on the build of commit 69a032e,
passed its bars but left survivors: partition mutants 5, 104, 105 and 111, drawn in
``dut.u_canceller_0``, and top mutants 1, 6, 21, 23, 101 and 107. The rows the check
itself marked equivalent need nothing. Each survivor was rebuilt with the bench from a
scratch copy of the RTL holding its change, and every one passed all ten runs, top 101
once the frame buffer's own assertion was left out as the check leaves it out.

Three survivors change behaviour that no run looked at. Partition 111 lets a PCTRL write
take effect in the middle of a channel, and no run wrote partition 0's PCTRL in traffic.
Top 101 makes port B of the frame buffer read in every idle cycle, where it meets the
dealer's reads on one word; only the frame buffer's assertion sees that, and the check
reads the RTL without assertions. Top 107 lets partition 2 work one cycle after
core_rst_n falls, which leaves no trace at the chip's pins unless a register access to
the partition ends in that cycle. The other seven change no output, but the check's own
proof could not show it, because it leaves the SRAM macros and the partition around a
block out of the comparison, or did not finish on the whole top.

The new run ``+test=notch_shift`` writes partition 0's PCTRL while channel 21 runs and
compares bin 21 and its notch words with the model, which applies the change from the
next frame; the sign-off's test list has it as its eleventh entry. ``checks/mutants``
holds the proofs of the other seven, each with a control that must fail. Checks at the
pins of the kit's SRAM models, bound into the models from the bench, caught 101 in all
eleven runs and 107 in reset_core and overflow, but the sign-off's design check refused
them (``fail bench/inside: 3 places where the bench reaches inside the design``), so they
were taken out again. 101 has since been proved to change no output of the FFT (see Top
101 below), with the open points listed there, and 107 is caught by ``reset_access``
since that run expects the outcome of the interface's edges (last section). The
testbench notes, section Mutants, describe each survivor.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - action
     - after
   * - partition 5
     - survived
     - proof sram_read_done p5_zero, p5_any (control p5_control)
     - proved: PASS, PASS (control FAIL)
   * - partition 104
     - survived
     - proof mac_lanes p104 (controls p104_every_cycle, p104_control)
     - proved: PASS (controls FAIL)
   * - partition 105
     - survived
     - proof sram_read_done p105_zero, p105_any (control p105_control)
     - proved: PASS, PASS (control FAIL)
   * - partition 111
     - survived
     - run notch_shift
     - caught by test=notch_shift in the sign-off's check
   * - top 1
     - survived
     - proof lms_saturation t1 (control t1_control)
     - proved: PASS (control FAIL)
   * - top 6
     - survived
     - proof register_slice t6 (controls t6_pulse, t6_control)
     - proved: PASS (controls FAIL)
   * - top 21
     - survived
     - proof sram_read_done t21_zero, t21_any (control t21_control)
     - proved: PASS, PASS (control FAIL)
   * - top 23
     - survived
     - proof mac_lanes t23 (control t23_control)
     - proved: PASS (control FAIL)
   * - top 101
     - survived
     - bound collision check (refused); proof frame_buffer t101 (controls t101_restart,
       t101_control; cover t101_cover)
     - proved at the FFT's outputs: PASS (controls FAIL, cover PASS); the collision
       with the dealer's reads remains
   * - top 107
     - survived
     - bound partition clear check (refused); run reset_access, then the interface's
       edges of a cut access and reset_access held to them
     - caught by test=reset_access in the sign-off's check (below)

The scratch copy of partition 111 on the new run, and lines of the first run of the
proofs (``checks/mutants/run.sh``, 25 minutes, exit 1 because of t101):

.. code-block:: text

   notch_shift: BENCH FAIL partition 0 word at offset 4a8 at the end (register 84a8)
                read eaf3fff2, expected c6bbfffb
                mismatch bin 21 frame 7: got ef8bfca0 expected ef83fc9f

   sram_read_done p5_zero: PASS, as it must be (1 s)
   sram_read_done p5_control: FAIL, as it must be (1 s)
   lms_saturation t1: PASS, as it must be (1 s)
   register_slice t6: PASS, as it must be (49 s)
   register_slice t6_pulse: FAIL, as it must be (3 s)
   mac_lanes p104: PASS, as it must be (6 s)
   mac_lanes p104_every_cycle: FAIL, as it must be (6 s)
   mac_lanes t23: PASS, as it must be (38 s)
   mac_lanes p104_control: FAIL, as it must be (709 s)
   frame_buffer t101_control: FAIL, as it must be (10 s)
   frame_buffer t101: TIMEOUT, expected PASS (600 s)

The sign-off's mutant check was run again on the final bench at each level (``--only
mutants``, out folders ``build/signoff/canceller-mutants-check`` and
``build/signoff/channelizer-mutants-check``). The draw came back the same, and only 111
changed its verdict; the check does not know the proofs, so the proved mutants still
read survived there.

.. code-block:: text

   canceller:   PASS  mutants  2 of 2 items passed; 47 caught, 5 equivalent, 3 survived (5, 104, 105)
   channelizer: PASS  mutants  2 of 2 items passed; 44 caught, 3 equivalent, 6 survived (1, 6, 21, 23, 101, 107)

Top 101
-------

The first proof of 101 ran property-directed reachability on the whole FFT against its
mutant and stopped at its limit. The engine has to find the FFT's schedule for itself
there. A butterfly's write lands in a write beat only because write_beat turns over in
every cycle but the dealer's, and the transform ends with an empty pipe only because
the pipe holds exactly as many reads as the read counter is ahead of the write counter.
In a scratch run of the same engine on the original FFT alone, with the FFT's
write-slot assertion as the only goal, the schedule was still undecided after 600 s.

The proof now writes these invariants down and asserts them on the original, so that
k-induction closes over four cycles. For every bit k of valid_pipe that is set, the
FFT is busy, the read came outside the dealer slot, and write_beat equals the parity
of the cycles since then that were not the dealer's. The pipe is empty while the FFT
is idle, and the reads issued (128 once reads_done is set, read_count before) equal
write_count plus the reads in the pipe. The multipliers' products are cut free and
tied in pairs where their operands match, instead of being left free in each copy, so
port B's write data and every register of the FFT are compared as well.

The cone is the FFT, which holds the frame buffer and every register that port B's
read data reaches: the butterfly's input registers and, through them, the
multipliers, the write data and the frame buffer itself. The rest of the chip meets
the FFT only at its ports, and these are left free with one exception. start is held
low while busy is high, because the PFB starts a run only while the FFT's busy is low
and raises start once, at the end of that run. start_half, the PFB's write port and
the dealer's read port are free in every cycle, as are the words the macro returns.
rst_n is low in the first cycle and free afterwards, so a core reset in traffic is
covered. Free inputs cover every sequence the chip can give, so a match at the FFT's
outputs holds for every register outside the FFT and at the pins. The macro is
modelled as in the other SRAM proofs. The kit's model keeps its two ports apart, and a
read on one port changes neither the array nor the other port's output.

The whole set of proofs ran again on commit ec0c0da (``checks/mutants/run.sh``, exit 0
after 1,250 s, of which p104_control took 1,004 s, with every task giving the verdict it
must):

.. list-table::
   :header-rows: 1

   * - task
     - checks
     - before
     - after
   * - t101
     - outputs, frame buffer writes and registers match
     - TIMEOUT (600 s)
     - PASS (3 s)
   * - t101_restart
     - a transform started while one runs
     - not run
     - FAIL, as it must be (26 s)
   * - t101_control
     - port B drops its enable for the butterfly writes
     - FAIL (10 s)
     - FAIL, as it must be (14 s)
   * - t101_cover
     - the copies' b_rdata differ at a write-back, and port B reads the dealer's word
     - not run
     - PASS (7 s)

t101_restart fails at step 11 on port B's read word where a butterfly takes it, so
the proof does rest on the PFB's rule for start. t101_control fails at step 10 on
port B's write enable. The covers are reached at steps 10 and 8.

Not closed or not checked:

* Top 101 is proved at the FFT's outputs, not in every register. Port B's read path
  (the macro's B_DOUT, b_read_done and b_rdata) holds other words between butterflies,
  and the proof compares it only where a butterfly reads it.
* The collision of 101 with the dealer's reads remains. The specification forbids it
  because the macro has no collision handling, the kit's model gives both ports the
  word, and only the frame buffer's own assertion sees it, which the sign-off's check
  leaves out. What the macro itself does on two reads of one word was not checked.
* The proof of 101 covers the func mode. Shift mode was not proved. In shift every flop
  loads its scan input and port B's write enable is the same function in both copies,
  so a shift changes nothing. A capture cycle from a shifted-in state with b_read_done
  set, though, loads b_rdata from a B_DOUT that the mutant may have read in an idle
  cycle, so a scan pattern could tell the two apart.
* Top 107 was open until reset_access expected the outcome of the interface's edges
  (the last two sections).
* The notch_shift run catches 111 only while the write lands in the first 22 cycles
  of channel 21. A write that lands before the channel fails the run through the model;
  one that lands late fails the acknowledge bound, which was seen to fail with the
  write delayed by 40 cycles instead of 20 (``PCTRL write acknowledged 15 cycles after
  the output of bin 21``).
* The proofs of 5, 105 and 21 hold from any start once the SRAM has been read; before
  that the mutant's output register may hold another stale word. Every reader in the
  design reads it only after its own read.
* The proof of top 6 builds partition 3's register path by hand after
  ``channelizer.sv`` and models the rest of the partition and the register bridge by
  their side of the protocol.
* The gate-level simulations and the rest of the sign-off were not run again; the new
  run adds 1.4 s to the bench's 15.4 s.

Top 107 against core resets cut into accesses
---------------------------------------------

Mutant 107 removes the asynchronous reset of the second flop of partition 2's reset
synchronizer in the top, so the partition enters reset at the first core_clk edge after
core_rst_n falls instead of at once. The top's own logic resets at the fourth edge in
both, so with the mutant partition 2 has one edge less between its last action and the
reset of the register path behind it.

The sweep described below was first the run ``+test=reset_access``. After commit b5158c0
it runs at the end of ``+test=reset_core`` instead, unchanged, because the sign-off takes
twelve runs at most and release 1.1 adds its notch_hold run. The commands and figures
below are those of the separate run; the sign-off's mutant check of the merged form is
in runs/release_1.0.1.rst.

The run ``+test=reset_access`` (testbench notes, section Core resets across an access)
was written to time partition accesses against the reset at every core_clk edge. It
drops core_rst_n after each edge of a PCTRL write, a PCTRL read and an SRAM word write in
every partition, 272 cut accesses in all, and checks the outcome that the interface
specification gives for each. The RTL and the scratch copy holding the mutant (partition
2's synchronizer built from a copy of ``reset_sync`` whose second flop has no reset)
differ in exactly two places:

.. list-table::
   :header-rows: 1

   * - sweep
     - RTL
     - mutant 107
   * - partition 2, PCTRL write, offsets 0 to 19
     - AAAAAAARRRRRRRRRRRBB
     - AAAAAARRRRRRRRRRRRRB
   * - partition 2, PCTRL read, offsets 0 to 19
     - AAAAAAARRRRRRRRRRRRB
     - AAAAAARRRRRRRRRRRRRB
   * - all cuts (B, R, A)
     - 13, 151, 108
     - 12, 154, 106
   * - verdict
     - BENCH PASS
     - BENCH PASS

At offset 6 the mutant's partition 2 answers the access at the edge after core_rst_n
fell. Its acknowledge then reaches the register port while the reset is low, so the
write is undone by the reset (PCTRL reads 0x00001005) and the read returns the value
from before it. The RTL loses that acknowledge in the partition's reset and carries the
access out again after the release. Both outcomes match the reset rows of the interface
specification, which do not say how many core_clk edges an access takes to reach a
partition, so the bench cannot decide which of the two offset 6 must give. The bench
therefore passes on the mutant, and the sign-off's check counts 107 a survivor again.
The run does show that the mutant changes the pins, so no proof that it changes nothing
can hold, and none was attempted. Mutant 107 stays open. It would be caught by a stated
bound on the latency from rg_req to a partition, or by a rule that partitions with the
same register path answer a cut access alike, since partition 1, whose register slices
are those of partition 2, gives A at offset 6 in both sweeps. The specification has
neither, so the bench checks neither.

The run is seen to fail on bad inputs. With the bench reading every acknowledge during
the reset as an access to be carried out again, the RTL fails at the first R. With the
expected values of the write sweeps swapped, it fails at offset 0. A scratch copy in
which the register bridge's core_done has no reset fails the run, and passes
reset_core, overflow, reset_rg and registers:

.. code-block:: text

   strict reading:  BENCH FAIL partition 0 PCTRL write with core_rst_n falling at offset 10 (R)
                    (register 8000) read 00001005, expected 00010c07
   swapped values:  BENCH FAIL partition 0 PCTRL write with core_rst_n falling at offset 0 (A)
                    (register 8000) read 00010c07, expected 00001005
   core_done reset: BENCH FAIL  read of register 8000 not acknowledged in 1000 rg_clk cycles

The bench's runs and the sign-off's check were run with the commands below, the
channelizer's bench on commit 46a7674 and the rest on f39ef9b, whose bench differs from it
only in a variable's name::

   signoff run signoff/channelizer.toml --only bench --out build/so_bench
   signoff run signoff/canceller.toml --only bench --out build/so_bench_canceller
   signoff run signoff/channelizer.toml --only mutants --out build/so_mutants
   make sim-reset_access

.. code-block:: text

   channelizer: PASS  bench    17 of 17 items passed, 33 s; rtl_simulation_s=15.149
                pass run/test=reset_access,verilator+rand+reset+2: BENCH PASS (1.76 s of Verilator)
   canceller:   PASS  bench    15 of 15 items passed, 36 s; rtl_simulation_s=16.348
                pass run/test=reset_access,verilator+rand+reset+2: BENCH PASS (1.72 s of Verilator)
   channelizer: PASS  mutants  2 of 2 items passed, 632 s; 44 caught, 3 equivalent,
                6 survived (1, 6, 21, 23, 101, 107); mutants_percent=86.667 control_mutants_percent=90
                note: survivor 107 (control): rtl/common/reset_sync.sv:12:
                g_partition_reset[2].u_reset_sync.synced is never reset
   four-state simulator: reset_access: BENCH PASS (exit 0), the same lines as in Verilator

The sign-off's own run of mutant 107 printed the same two partition 2 lines as the
scratch copy. Not checked: the run's other four phases of rg_clk against core_clk, a
reset held for only the specified 5 cycles, partitions with traffic, and the gate-level
simulations.

Top 107 against the interface's edges
-------------------------------------

The first form of ``reset_access`` let 107 pass because the interface specification gave
no edges for an access against a core reset. The specification now gives them (Register
port, Core reset against an access): the cr_ack and done-flag edges of each partition,
the partition's reset at once, the top's at the fourth core_clk edge, and when the port
sees the flag. An acknowledge is delivered when it has left the partition and the port
has seen the done flag before the top's reset, and otherwise the access is carried out
again after the release. These are read from the 1.0 RTL, which did not change.

``reset_access`` now holds those numbers as parameters and expects, at every offset, the
outcome and the rg_ack time that they give for the actual clock edges. It also cuts an
SRAM word read, takes the PCTRL accesses through the specified minimum reset of 5 cycles,
and sweeps the PCTRL write at the other four phases of rg_clk against core_clk. With the
mutant, partition 2 still works at edge 6 when core_rst_n falls after it, so its cr_ack
leaves the partition and the done flag of edge 9 is seen 0.2 cycle later, before the
top's reset at edge 10. The rule gives an abandoned access there. Partition 1, with the
same register slices, gives A at offset 6.

.. list-table::
   :header-rows: 1

   * - item
     - before (commit 6a0b58c)
     - after (commit 9f388ea)
   * - expected at an offset
     - any of B, R and A, with its read-back
     - the outcome and rg_ack time of the interface's edges, with its read-back
   * - sweeps, cut accesses
     - 12 in one phase band, reset held 24 cycles; 272
     - 40: 16 in band 0, 8 with a 5-cycle reset, 16 in bands 1 to 4; 938
   * - RTL
     - BENCH PASS
     - BENCH PASS
   * - scratch copy holding 107
     - BENCH PASS, partition 2 PCTRL write AAAAAARRRRRRRRRRRRRB
     - BENCH FAIL at partition 2's PCTRL write, offset 6
   * - reset_access in the sign-off's bench run
     - 1.69 s of Verilator CPU; all runs 15.149 s
     - 3.81 s of Verilator CPU; all runs 18.389 s
   * - top 107 in the sign-off's mutant check
     - survived
     - caught by test=reset_access; 45 caught, 3 equivalent, 5 survived (1, 6, 21, 23,
       101); control bar 19 of 20 (95%)

The scratch copy's failure, and the sign-off's runs on commit 9f388ea::

   signoff run signoff/channelizer.toml --only bench --out build/so_bench2
   signoff run signoff/channelizer.toml --only mutants --out build/so_mutants2
   make sim-reset_access

.. code-block:: text

   mutant 107:  BENCH FAIL partition 2 PCTRL write with core_rst_n falling at offset 6, held 24
                cycles: rg_ack rose at 1265412.900 ns, while the reset was low, where the rule
                gives an access carried out again after the release (A) with rg_ack at
                1265732.900 ns
   channelizer: PASS  bench    17 of 17 items passed, 34 s; rtl_simulation_s=18.389
                pass run/test=reset_access,verilator+rand+reset+2: BENCH PASS
   channelizer: PASS  mutants  2 of 2 items passed, 381 s; 45 caught, 3 equivalent,
                5 survived (1, 6, 21, 23, 101); mutants_percent=86.667 control_mutants_percent=95
                107,control,caught,"test=reset_access,verilator+rand+reset+2"
                (its run printed the same BENCH FAIL line as the scratch copy)
   four-state simulator: reset_access: BENCH PASS (exit 0), the same sweep lines as in Verilator

Writing the rule found a weakness of the register bridge. With core_rst_n low for less
than two rg_clk cycles, a delivered acknowledge can rise after the bridge has left reset,
and the bridge then takes the access a second time and carries it out without an
acknowledge, which leaves a write in place. The short-reset sweeps show this 28 times.
When the host's next request comes as early as the handshake allows, that request can be
answered by the second run: with the bench's two-cycle wait after a cut access taken out,
the read-back of partition 0's PCTRL after a write cut at offset 12 with a 5-cycle reset
read 00001005 instead of 00010c07. The interface specification now states both, and the
RTL is unchanged.

Not checked: partitions with traffic during the sweep, SRAM word accesses with the short
reset or outside band 0, accesses to the top's registers and COEF, resets that fall
before edge 0, the gate-level simulations, and the partition's mutant check, which
holds the same run. The partition's bench run passes with it (``--only bench`` of
``signoff/canceller.toml``, out folder ``build/so_bench_canceller2``: 15 of 15 items
passed, 30 s, rtl_simulation_s=19.481 against 16.348 before).
