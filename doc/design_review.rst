Design review
=============

The plan was reviewed before any design work by working concrete cases through it. A
second round found six more cases (S1 to S6) by reading the plan and the requirements,
the plan of the release 1.1 metal revision brought three findings of its own (E1 to
E3), the plan of release 1.2, the 130 MHz grade, six more (G1 to G6), and the plan of release
1.3, the grade's power recovery, six more (P1 to P6). A failure of the bench from one random
start added B1, and four faults of the top's reset and crossing logic added C1 to C4.
Each row gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Branches walked 0 to 255 free the oldest history slots only near cycle 765,
       while a sample arrives every 36 cycles, so samples 17 to 21 of a frame overflow
       the 16-entry FIFO.
     - serious
     - The PFB walks branches 255 down to 0, oldest tap first, and each new sample goes
       into the slot just read.
     - assertions in pfb (no write to an unread slot) and dc_fifo (no overflow) in every
       bench run; workload run at line rate
   * - R2
     - A butterfly every two cycles uses both frame-buffer ports for 2,048 cycles, so
       the dealer starves and a partition issues about 42 channels a frame.
     - serious
     - The dealer owns port A in every eighth cycle; the FFT budget is 2,048 x 8/7 plus
       drains.
     - workload run, channel_interval_cycles at most 64; assertion in the frame-buffer
       wrapper that the ports never address one word
   * - R3
     - A bin accepted one channel early waits 63 cycles, so port-to-weight-write latency
       reaches 103 cycles against 60.
     - serious
     - bin_ready stays low from a window-completing bin until that channel's last
       weight write.
     - assertion in sequencer in every run; workload's channel_interval_cycles
   * - R4
     - The PFB reads 1,408 history words that were never written, and the first half
       dealt is unwritten.
     - serious
     - The top clears the history after reset, deals only halves the FFT finished since
       reset, and starts the PFB only when enabled after the coefficients are loaded.
     - every run starts from random memory contents and matches the model; the
       four-state reset simulation
   * - R5
     - Holding dm_ready low for 2,500 cycles lets the PFB of frame n+2 overwrite a half
       still being dealt.
     - serious
     - A ready flag per half; a frame whose half is not free is skipped and counted.
     - backpressure run (two frames skipped, SKIPS and outputs against the model)
   * - R6
     - dc_fifo pointers cleared by different resets read stale or duplicate samples.
     - serious
     - Either reset clears both pointers; samples are dropped while either side is in
       reset; the register bridge follows the same rule.
     - reset_dc and reset_core runs with a sample and an access in the first cycle after
       each reset
   * - R7
     - A 0 shifted through a reset synchronizer's last stage resets the core in the
       middle of a shift.
     - serious
     - In test_mode every reset synchronizer passes its raw port through.
     - scan shift simulation through every chain
   * - R8
     - The top's SRAM supply pins are vertical Metal4 stripes that the TopMetal grid
       never reaches.
     - serious
     - Metal5 straps over every SRAM at both levels, joined to TopMetal1.
     - the sign-off's macros and grid checks at each level; top IR drop within 1.0%
   * - R9
     - With the notch SRAM in a south corner, its read-data flops sit 175 to 300 um from
       the nearest spare-cell cluster.
     - minor
     - Clusters also along the macros' pin edges; a placement-time check of 150 um.
     - spare-cell distance script on the placed and final databases
   * - R10
     - A frame buffer at the centre of the south edge covers the core_clk pin.
     - minor
     - Frame buffer east of centre, core_clk on a free stretch of the south edge.
     - floorplan check in CI; insertion script at the top
   * - S1
     - A tone 8 kHz above bin c's centre sits at -4.5 kHz in bin c+1. At 25 ksps that is
       a factor (-1)^m between the bins, so the weights' correlation changes sign every
       frame and the leakage stays.
     - serious
     - References are stored multiplied by (-1)^m, with the frame parity sent with each
       bin (bin_frame), since a partition cannot see skipped frames.
     - tones run, where the model shows the leakage falling; model self-test
   * - S2
     - A 25 kHz carrier across bins c and c+1 is partly removed from both, because each
       bin is the other's reference.
     - serious
     - Two register bits per channel exclude the lower or upper neighbour from filter,
       update and power; both neighbours are used after reset.
     - tones run with a carrier across bins 70 and 71 and their exclude bits set
   * - S3
     - An asynchronous core reset cuts an enabled coefficient SRAM access, and the
       coefficients that must survive the reset are damaged.
     - serious
     - Core reset assertion is synchronized: the coefficient enables are turned off by a
       flop without reset one edge before the core logic resets.
     - reset_core run, where segment B runs on the coefficients loaded before the reset
   * - S4
     - A request abandoned at a core reset leaves host and bridge waiting on each other,
       and after an rg reset a late acknowledge completes the host's next request.
     - serious
     - A still-high request is carried out after a core reset; after an rg reset the
       request in the core finishes, its acknowledge is discarded, and the next waits.
     - reset_core and reset_rg runs with an access in the first cycle after the reset
   * - S5
     - After a skipped frame the PFB fills the half that an alternating dealer expects
       next, and two frames reach the demodulators in swapped order.
     - serious
     - The target half changes only after a written frame.
     - skip_one run (exactly one frame skipped) and backpressure run, whose outputs are
       compared in order per bin
   * - S6
     - A host write to a weight lands between its read and its write-back, and the
       update overwrites it.
     - serious
     - A register access to a partition SRAM is made only while no channel is in
       progress.
     - registers run, where a weight written during traffic to a frozen partition reads
       back unchanged
   * - E1
     - With two spare flops stitched into the scan chains under their spare names, the
       own scan check drops them as spares and stops on "-2 scan flops are on no chain",
       and the chain-length check, which expects 388 or 389, reads a chain of 390 as a
       miss, at the partition and in all four partitions at the top.
     - medium
     - The own scan, chain-length and spare checks tell a used spare from a tied one by
       its connections, not by its name, so no cell is renamed (a rename reads as a
       removed and an added cell in the frozen check). The chain lengths of 1.1 are
       derived and stated in the integration notes.
     - the own scan and chain-length checks (checks/scan_chains.py) on the 1.1 build of
       both levels; scan shift simulation through all 26 chains, the used spares
       included
   * - E2
     - A cluster that gives up a flop is no longer a two-flop spare cluster. On the
       partition's grid of 184 x 181 um tiles, a donor in row 0 next to cr_slave leaves
       a port flop at about (1017, 20) 203 um from the nearest whole cluster, and the
       spare check, which groups cells by name and ignores their use, still passes.
     - medium
     - A cluster counts only while both its flops are tied. Donors are chosen where
       another whole cluster still covers every flop within 150 um (the clusters on the
       macros' pin edges lie about 60 um from the next grid row). A flop left farther
       away is a listed miss with its distance.
     - the own spare check (checks/spare_cells.tcl) on the 1.1 build of both levels, and
       its run on a layout whose donor leaves a flop uncovered, which must fail
   * - E3
     - cr_slave alone needs two mux2 and its nearest cluster holds one.
     - low
     - The mapping of each function to a named cluster and cell, with wire lengths and
       the coverage left after the donors, is written into the release 1.1 run record
       before the change script.
     - release 1.1 run record, section on the mapping; the own spare check on the 1.1
       build
   * - G1
     - The grade's plan kept MAC_LANES at 2, but release 1.0 is built with 3. Changing the
       default breaks 1.0's released netlist, which release 1.1's change needs; two lanes
       leave the 1.0 core at (557,337 - 38,378) / 1,068,436 = 48.6%, outside 52% within its
       tolerance, and the two-lane trial placed 0.20 ns slower at 115 MHz, about -0.1 ns at
       130 MHz.
     - high
     - MAC_LANES stays 3 in the grade, as released.
     - the own utilization check on the grade's partition, and the partition's whole
       sign-off run of the grade (signoff/canceller_130.toml)
   * - G2
     - An RTL change as a parameter needs an override on the partition's instances,
       which they may not take, and a build of the release from its old commit still
       reads the working tree's RTL in the 1.0 configurations and in 1.1's patched copy,
       so the equivalence of 1.0 and of the 1.1 patch would both fail.
     - medium
     - An RTL change for the grade enters only through a define that the grade's design
       file and flow pass to synthesis, equivalence and simulation. Without it the
       sources elaborate exactly as 1.0, and the rebuilt 1.0 netlist is compared with the
       released one.
     - make signoff rebuilding 1.0 and 1.1 to their released figures and manifests beside
       the grade; the comparison of the rebuilt 1.0 netlists and layouts with the
       released ones (release 1.2 run record)
   * - G3
     - The grade has 1.0's function, so a host that sets notch_hold on 1.1 loses it on
       the grade, and the ID (0x43484E01, checked by the bench) does not tell the grade
       from 1.0.
     - medium
     - The grade is released as a 130 MHz build of release 1.0, not as a successor of
       1.1; the specification and the integration notes say that the ID does not tell
       the grades apart and that 1.1's metal change is not in it.
     - the bench, unchanged, on the grade's RTL at 7.692 ns (signoff/canceller_130.toml
       and signoff/channelizer_130.toml, bench and gates)
   * - G4
     - An SRAM's inputs were taken to have about 0.6 ns of negative setup to spare, so
       that its clock could be advanced. That holds for ADDR, DIN and BM only: MEN and
       WEN need +0.31 to +0.85 ns and REN up to +0.46 ns at the slow corner, and they carry
       the dealer's port-A slot and the FFT's schedule.
     - low
     - An advance of a macro's clock is limited by the slack of its enable paths, which
       are budgeted with the read paths (specification, Release 1.2).
     - the grade's sign-off slack at the macros' pins in both modes and at both corners,
       and the worst paths by class in the release 1.2 run record
   * - G5
     - The frame buffer's read margin is about half the plan's 0.3 ns: 6.61 ns clock to
       DOUT, 6.94 ns derated, and a scan capture flop leave about 0.2 ns for the route and
       for OCV on the unshared clock branches. In the 1.0 layout the B_DOUT to b_rdata
       path had +0.78 ns at 115 MHz (about -0.19 ns at 130) because the macro's clock and
       its capture flops' clock part at the second level of the tree.
     - low
     - Each macro and the flops that capture its read data share the tree down to a late
       branch, with the capture flops at the pins; the read margin of every macro is in
       the specification (Release 1.2), computed by checks/sram_read_margin.py.
     - the grade's sign-off slack on every DOUT-to-flop path, and the SRAM read class in
       the release 1.2 run record
   * - G6
     - Figures derived from 8.695 ns carried over unchanged: the interface's bound on a
       core reset under which the register bridge repeats an access (nine core cycles),
       its example of 4.6 core cycles per rg_clk cycle, the literals 5.652, 3.478 and
       8.695 in the constraints, and the simulator's period.
     - low
     - The constraints derive every such figure from the period that the flow and the
       sign-off give them, the simulator and the own simulations take the grade's period,
       and the interface states its rules in core_clk edges for both grades, the bound in
       ns (80 ns: nine cycles at 115 MHz, ten at 130 MHz) and its example at both
       periods.
     - the sign-off's constraint checks of both grades (nothing unconstrained, budgets
       held against the period); the bench at 7.692 ns; 1.0's rebuild giving 1.0's
       figures from the same constraints
   * - P1
     - The top's mutant check passes at its bar with survivors 1, 6, 21, 23 and 101, two of
       them power mutants (the frame buffer's port A output register loading in every cycle,
       the MAC lanes' clock gate held open). An RTL power lever makes just such mutants, since
       a stuck-open enable changes no port, and with the bench locked one new survivor fails
       the top's draw.
     - high
     - An RTL change is kept only once the sign-off's coverage and mutants checks pass on the
       1.3 configuration with its define; otherwise the level keeps to physical levers.
     - ``signoff run --only coverage,mutants`` on both 1.3 configurations before the layout
       (both pass; release 1.3 changes no RTL), and the whole runs
   * - P2
     - The grade's raised repair margins look like margin that buys nothing, and ideas judged
       before routing miss the sign-off's slow corner, which reads about 12% more capacitance
       than the repairs (the grade's register read path stood at +0.23 ns in the repairs' view
       and -0.22 ns in the sign-off's).
     - medium
     - The grade's margins (0.15, 0.12, 0.10 ns) stay as a floor, and a change that moves the
       paths is kept only if it holds on the routed, extracted layout at the sign-off's slow
       corner, at +0.10 ns or more.
     - the whole runs' setup at each level and the flat timing (runs/release_1.3.rst); the
       top's margins were raised above the floor
   * - P3
     - Decap and leaf fanout named as levers: decap leaks about 6 uW in a partition at the
       typical corner against 887 uW to save, it is the density fill of the rows, and leaf
       fanout is already the kit's limit of 8.
     - medium
     - Both struck from the levers; decap stays at 40%.
     - the power tables by group of both levels (decap 6 and 11 uW), and the top's DRC with
       density on the merged GDS
   * - P4
     - The goal counts the whole run, whose stimulus the model's case generator writes; a
       workload change alone once moved the partition by more than the 10% sought, and a
       saving made only while the datapath waits meets the goal without touching full-load
       power.
     - medium
     - The workload case stays byte for byte as at 6e8e43e and the sign-off's power settings
       stay the grade's; every idea is reported over the whole run and over the traffic
       window from the enable.
     - checks/workload_case.sh in CI (seen failing on a changed and on an added file), and
       the two figures per idea in runs/release_1.3.rst
   * - P5
     - Release 1.1 is built by applying eco/rtl.patch with no fuzz, and its hunks sit where
       power enables would go; a define-guarded line in a hunk's context stops the patch.
     - medium
     - 1.3's edits stay clear of the patch's hunks and context, or the patch is refreshed and
       1.1's netlists shown equal to the released ones.
     - make signoff's 1.1 steps in the clean rebuild, with 1.1's netlists equal to the
       release's (release 1.3 changes no RTL)
   * - P6
     - With partitions at 7.96 mW the top's own cells must come to 25.36 mW, 2.89 mW or 10.2%
       below 28.25 mW, not 10%.
     - low
     - Stated so in the plan.
     - the top's whole run against its goal of 57.2 mW (54.35 mW); the top's own cells come
       to 26.01 mW, 2.24 mW or 7.9% below 28.25 mW, short of 10.2%, and the partitions give
       7.05 mW of the 9.29 mW saved
   * - B1
     - From a random start the demodulator port holds its power-up contents up to the
       fourth core_clk edge of the power-on reset. The bench set the flag that starts its
       scoreboard at that edge by a blocking write in another block, so the order of the
       two blocks decided whether a random dm_valid was taken for an output (workload,
       seed 1 on the 1.0 and 1.3 top netlists, seed 3 on the RTL).
     - medium
     - The bench's state read at the same edge by another process changes by nonblocking
       writes, and outputs count from the fifth edge; the interface specification states
       the port undefined up to the fourth.
     - make bench-seeds (seeds 1 to 8 on the RTL, in CI), make bench-seeds-netlist on each
       release's top netlist in make signoff, make bench-force-valid (dm_valid forced high
       at the fifth edge fails the run); runs/release_1.3.1.rst
   * - C1
     - After a core reset of a few cycles, the bridge took an access that it had already
       delivered a second time, since the top's reset cleared its done flag while the port
       side still held the request; the host's next request then took the second run's
       acknowledge and read data, a partition write was lost, and a read of SCRATCH
       returned the value after the reset (register port, inputs A and B).
     - serious
     - The core side of the bridge reads the core reset synchronizer's quiet flop as data:
       at the edge where the top's logic resets it abandons an access that is not done and
       keeps a done one, with its read data, until the port side lowers the request, and
       with no request held it clears; the request synchronizer takes no core reset. The interface
       specification states the delivery rule by the done flag and the retake at edge
       r + 4 as edge 2 of the new access.
     - reset_core run: the access sweep with the new rule and no wait after a cut access,
       input A (partition 3 PCTRL read, then SCRATCH written at once) and input B (SCRATCH
       read cut after edges 1 to 5, held 5 and 6); both fail on the RTL before the repair
   * - C2
     - A sample dropped just before dc_rst_n fell was not counted in DROPS, since the dc
       reset cleared the drop toggle and its core-side flops before the toggle had crossed.
     - medium
     - The drop toggle takes only the core reset's copy on the write side, and its
       synchronizer and the core-side copy only the core reset.
     - overflow run: 24 samples during the history clear, dc_rst_n 0.3 to 1.7 dc_clk cycles
       after the last, DROPS 8 (7 before the repair at 0.3 to 0.7 cycles)
   * - C3
     - The FIFO's assertion took a drop caused by the samples kept during the history clear
       for an overflow when the drop was seen just after running rose.
     - low
     - The assertion flags a drop from the 16th core_clk cycle after running rises.
     - overflow run: one sample at the end of the clear, dropped and counted, no assertion
       (it fired before the repair); make bench-force-stall: the PFB's pop held low for 20
       samples of the workload fires the assertion
   * - C4
     - dc_rst_n cleared the read side of the FIFO asynchronously, at any phase of core_clk,
       and its flops feed PFB state that only the core reset clears, so a dc reset in
       traffic could split that state.
     - serious
     - The dc reset reaches the read side through a two-flop synchronizer and clears it at a
       core_clk edge; the write pointer crosses through three flops, one more; the FIFO
       words are written only out of reset.
     - the sign-off's crossing check with entries whose reasons match the design: on the
       netlist before the repair it reports the dc reset entering the read side and the
       pointer's stages; reset_dc run
