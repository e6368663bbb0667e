Release 1.0
===========

Release 1.0 is commit 0bb0aee. Its layouts are those of commit 783a7d6, rebuilt from a
fresh clone with an empty build folder; 0bb0aee adds only the figures recorded from that
build to runs/signoff.csv, which the release runs compare against.

Clean rebuild
-------------

``make signoff`` ran in a fresh clone of commit 783a7d6, with ``build`` a link to an empty
folder outside it. It rebuilt both levels to their filled, merged GDS (canceller 502 s,
channelizer 964 s) and ran the project's own checks, all of which passed. Its two sign-off
steps had been given ``SIGNOFF_FLAGS="--release --record"``, which the command refuses at
once (``CI and releases compare figures with the record; write it in a run of your own``),
so those two steps failed in 2 s and the runs were made by hand on the same build, the
partition first:

1. the partition's whole run with ``--record``: SIGNOFF PASS, 30 checks, the kit's extra
   DRC rules included (1,657 s of DRC);
2. the top's run of the recorded checks with ``--record`` (bench, size, placement, routing,
   power, slack, exceptions, constrained, levels, ir): all passed, with each partition's
   power taken from its own run;
3. runs/signoff.csv committed as 0bb0aee, and the clone moved to it;
4. ``signoff run --release`` at both levels.

The rebuilt DEFs of both levels equal, byte for byte, those of the build of commit ca62e51
on which the trial runs were made.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS canceller: 30 passed; not applicable: frozen, levels, faults, record   (whole, --record, 783a7d6)
   SIGNOFF PASS canceller: 31 passed; not applicable: frozen, levels, faults           (--release, 0bb0aee)
   SIGNOFF PASS channelizer: 32 passed; not applicable: frozen, faults                 (--release, 0bb0aee)

Report excerpts
---------------

Top level, release run of commit 0bb0aee:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 147 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  power        5 of 5 items passed, 1357 s
           note: each canceller counts with the 8.118 mW of its own run
   PASS  ir           2 of 2 items passed, 1669 s
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at
                 the 5 points of power.sources
   PASS  lvs          13 of 13 items passed, 1946 s
           note: black boxes, not checked inside: canceller (passed in
                 build/signoff/canceller/report.json)
   PASS  drc          3 of 3 items passed, 3382 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: ... die_area_um2=7.11e+06 ... power_mw=57.533 period_ns=8.695
            setup_slack_ns=0.68895 hold_slack_ns=0.11219 timed_endpoints=16584

The top's static drop at five taps per rail on TopMetal2 is 0.35% on VDD (4.24 mV) and
0.31% on VSS (3.76 mV) against 1.0%, with each partition at the power of its own run.
The partition's is 0.034% against 0.6%. The top's DRC took 3,382 s with the partitions
as signed-off blocks: front end 481 s, back end 564 s, wells 318 s and the density deck
1,870 s, in parallel; the partition's whole run took
1,657 s of DRC with the extra rules.

The project's own checks
------------------------

On the rebuilt layouts (``make signoff`` steps canceller-checks, channelizer-checks,
scan-shift, x-start, flat-timing and handoff):

.. list-table::
   :header-rows: 1

   * - check
     - canceller
     - channelizer
   * - flat timing, func: setup slow, hold fast (ns)
     -
     - +0.717, +0.070
   * - flat timing, shift: setup slow, hold fast (ns)
     -
     - +20.898, +0.070
   * - clock insertion, slow (ns)
     - 2.340 (limit 2.7)
     - 4.527 flat, 2.262 inside a partition (limits 5.1, 2.7)
   * - clock skew, slow (ns)
     - 0.230 (limit 0.35)
     - 0.394 flat over all levels (limit 0.7)
   * - utilization
     - 52.2% (target 52, within 2)
     -
   * - decap share of cell area
     - 39.78%
     - 38.98%
   * - farthest flop from a spare cluster
     - 129.2 um
     - 138.4 um
   * - scan chains
     - 4, 388 to 389 flops, 4 of 4 intact in the shift simulation
     - 26, 366 to 389 flops, 26 of 26 intact, 0 bit errors
   * - X-start simulation
     - no control output unknown after reset
     - no control output unknown after reset
   * - hand-off views
     - all written and checked
     - all written and checked

Hand-off manifest (excerpt of build/handoff/manifest.txt, SHA-256 shortened):

.. code-block:: text

   canceller/canceller.gds        27580482  b3a9ac8e9645b123  783a7d6  build:canceller/final@e6eb680c1376
   canceller/canceller.lef           75834  68a26011f82ed251  783a7d6  build:canceller/abstract@a4bd3b04545c
   channelizer/channelizer.gds    80207848  a82550e3d46bef98  783a7d6  build:channelizer/final@9d186b61a0d8
   channelizer/channelizer.lef       97525  6a8f4bc2c09614c3  783a7d6  build:channelizer/final@9d186b61a0d8
   channelizer/channelizer.v       4051130  996e614ed703753d  783a7d6  build:channelizer/final@9d186b61a0d8

The kit's extra DRC rules on the top
------------------------------------

A release of over 10,000 cells leaves the kit's extra rules out, and so does the top's
whole run (signoff/channelizer.toml). They ran once on their own
(signoff/channelizer_extra_rules.toml, ``--only drc``) on the build of commit ca62e51,
whose top DEF is the release's, in six groups of one core each beside the main deck:

.. list-table::
   :header-rows: 1

   * - group
     - rules
     - time
     - markers
   * - density
     - the kit's density deck
     - 1,716 s
     - 0
   * - wells
     - n-well and buried layer
     - 1,659 s
     - 0
   * - extra 1, 2, 4
     - latch-up (LU)
     - 5,077 s, 7,094 s, 7,754 s
     - 0
   * - extra 5
     - Metal1 to Metal5, vias, slots and the metal fill rules
     - 3,886 s
     - 0
   * - extra 3
     - latch-up (LU)
     - 8,143 s
     - 0
   * - extra 0
     - front-end and device rules (Activ, GatPoly, contacts, wells, resistors,
       bipolars, pads, seal ring and their fill)
     - 13,632 s
     - 0
   * - main deck, front end
     - as in the whole run
     - 3,252 s
     - 0
   * - main deck, back end
     - as in the whole run
     - 3,199 s
     - 9,216 (metal1_pin_Offgrid)

Every extra group passed. The run as a whole failed, on the main deck's back end:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 14613 s
           fail rule/metal1_pin_Offgrid: 9216 of '3.1 metal1_pin_Offgrid: metal1_pin layer
                is Offgrid (All features are on a drawing grid of 5 nm)' at (5786.16, 983.82)
                in channelizer, ...

This run started while the partition's own run was being repeated, so it did not take
the partitions as signed-off blocks and checked inside them. The markers lie inside the
four partitions, 2,304 in each, at the same places in every copy (the first at
x = 5786.159 um, off the 5 nm grid). They are the kit's own SRAM layouts: the partition's
GDS holds 576 Metal1 pin shapes off the 5 nm grid, all in the bit-line driver cells
(RM_IHPSG13_1P_BLDRV) of its three SRAMs, four edges each, and none elsewhere. The
sign-off takes the kit's SRAMs as black boxes, so the partition's own run does not look
inside them; in this run the top's configuration names only its own three SRAM types, so
the partition's 512x64 and 256x48 SRAMs were checked inside. The count is exactly four
markers for each of those shapes in each of the four partitions, and the markers lie in
the SRAMs' rows of the partition (92 to 126 um and 542 to 576 um up from its origin).
Naming the partition's SRAMs as [[macro]] entries of the top too
would make such a run treat them as the partition's run does; that is not yet done, and
the run was not repeated.

The run started at 18:15 and shared the machine with the release runs, whose DRC it was
kept from crowding out: the kernel was told to stop its processes first if memory ran
short (the trial whole run of the top had lost its front-end deck to the out-of-memory
killer while both ran).

What is not closed
------------------

* The kit's extra DRC rules on the top passed in every group, but the same run, checking
  inside the partitions, found 9,216 metal1_pin_Offgrid markers, all in the bit-line
  driver cells of the kit's SRAMs inside the partitions, which the sign-off otherwise
  takes as black boxes. The run was not repeated with those SRAMs named at the top.
  Release 1.0.1 repeated it on the same layouts once the partition's own run had passed,
  and it took the partitions as signed-off blocks and passed (runs/release_1.0.1.rst).
* Top mutants 101 and 107 survive the bench (runs/mutants.rst); the mutant check passes
  its bar at both levels.
* The partition's rtl check rests 138 of 5,396 compare points on 20,000 random cycles.
* scan_en is constant in both modes, so the net from its port to the scan flops is not
  timed by the flow or the sign-off.
* The sign-off steps of ``make signoff`` in the clean rebuild failed on the flags they
  were given, and the runs were made by hand on the same build, as described above.
* Correction, found in a later clean rebuild of commit 9520611: ``make signoff`` at this
  release did not count a level as passed on SIGNOFF PASS. checks/signoff.sh compared the
  whole verdict line with ``SIGNOFF PASS``, but the line goes on after those words
  (``SIGNOFF PASS canceller: 30 passed; not applicable: ...``), so it printed both
  sign-off steps as FAIL on passing runs and exited 2. Its check had been seen to fail on
  a stand-in printing OPEN, never to pass on a real verdict. Commit 443baec matches the
  leading words; release 1.0.1 (runs/release_1.0.1.rst) records it passing on real PASS
  lines.
* Correction: the hand-off GDS of both levels carried the build's time in its headers, so
  the GDS checksums of the manifest above are not reproducible (a rebuild of 9520611 gave
  channelizer.gds 46277905... for a82550e3..., same size). The LEF, netlists and other
  views rebuild byte for byte. Release 1.0.1 writes the GDS with fixed dates.

Commits after 0bb0aee add records, the new bench case notch_shift and the mutant proofs;
they change no layout input, but the bench list is an input of the sign-off, so a run at
a later commit is a new run, not this release's.
