Top-level cells by unit
=======================

The top level synthesizes to 20,421 cells: 20,411 standard cells, its six SRAMs and the
four partitions as boxes. The statement of work (Function) estimates about 14,000 cells
for the top, and the architecture plan (Units) repeats that figure without a split by
unit. We counted the synthesized cells by unit to see where the difference lies and
whether any of them serve no function.

How the table was made
----------------------

``make channelizer-cells-by-unit`` runs the top's synthesis three more times with the
flow's own script and settings: flat, with every module kept where it stands, and flat
with synthesis allowed to drop or join registers that equal another one or never change.
``checks/cells_by_unit.py`` then counts the kept netlist by module instance and the flow's
flat netlist (``1_synth.v``) by instance name, and compares the final netlist with the
flat one. The tables below are its output, unedited. They were generated from the sources
of commit bd0c599 (RTL of commit 69a032e) with this record's scripts added, on the current
build, which holds the RTL of commit 69a032e::

   make channelizer-cells-by-unit BUILD=/var/cache/rovigo/build2 CELLS_DIR=/var/cache/rovigo/cells

The flat rerun gave the flow's netlist again byte for byte, so the flat columns are the
synthesis that the sign-off reports. In the flat netlist only registers and macros carry
their instance path. Every other cell is assigned by connection: it goes to the one unit
whose registers or macros its outputs reach, else to the one unit whose registers drive
it, else to the shared row. That is good enough for a group of modules but not for a single
one, so the flat cell counts are given per group. The twiddle table, for one, has no
register of its own, and its cells fall to the FFT's own logic. Register counts are exact
in both runs.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
     - area (um2)
     - flat cells
     - flat registers
     - flat buffers and ties
     - flat area (um2)
   * - dc_fifo
     - 1
     - 2,600
     - 605
     - 46,956
     - 2,536
     - 605
     - 229
     - 46,436
   * - **pfb**
     - 10
     - 7,263
     - 922
     - 106,653
     - 7,158
     - 922
     - 223
     - 105,301
   * - pfb, own logic
     - 1
     - 2,361
     - 465
     - 40,227
     -
     - 465
     -
     -
   * - pfb_multiply
     - 4
     - 4,725
     - 324
     - 59,007
     -
     - 324
     -
     -
   * - SRAM wrappers
     - 5
     - 177
     - 133
     - 7,419
     -
     - 133
     -
     -
   * - **fft**
     - 5
     - 4,563
     - 491
     - 62,962
     - 4,659
     - 491
     - 198
     - 63,729
   * - fft, own logic
     - 1
     - 1,593
     - 257
     - 24,773
     -
     - 257
     -
     -
   * - fft_twiddle
     - 1
     - 389
     - 0
     - 3,421
     -
     - 0
     -
     -
   * - fft_multiply
     - 2
     - 2,497
     - 168
     - 31,114
     -
     - 168
     -
     -
   * - SRAM wrapper
     - 1
     - 84
     - 66
     - 3,654
     -
     - 66
     -
     -
   * - bin_dealer
     - 1
     - 858
     - 222
     - 16,224
     - 859
     - 222
     - 52
     - 16,448
   * - merger
     - 1
     - 509
     - 84
     - 7,928
     - 478
     - 84
     - 56
     - 7,615
   * - reg_bridge
     - 1
     - 409
     - 140
     - 9,595
     - 416
     - 140
     - 39
     - 9,779
   * - reg_file
     - 1
     - 590
     - 72
     - 8,367
     - 516
     - 72
     - 31
     - 7,789
   * - **reg_slice**
     - 28
     - 3,787
     - 1,110
     - 76,674
     - 3,725
     - 1,110
     - 326
     - 76,727
   * - bin lanes
     - 6
     - 837
     - 246
     - 16,886
     -
     - 246
     -
     -
   * - channel streams
     - 10
     - 1,332
     - 390
     - 26,873
     -
     - 390
     -
     -
   * - register requests
     - 6
     - 941
     - 276
     - 19,157
     -
     - 276
     -
     -
   * - register responses
     - 6
     - 677
     - 198
     - 13,757
     -
     - 198
     -
     -
   * - reset synchronizers
     - 9
     - 45
     - 20
     - 1,256
     - 28
     - 20
     - 0
     - 1,101
   * - top level, outside the units
     - -
     - 22
     - 0
     - 191
     - 10
     - 0
     - 10
     - 73
   * - shared by several units
     - -
     - 0
     - 0
     - 0
     - 26
     - 0
     - 2
     - 230
   * - standard cells
     -
     - 20,646
     - 3,666
     - 336,804
     - 20,411
     - 3,666
     - 1,166
     - 335,228
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     -
     - 2
     -
     - 90,619
     - 2
     -
     -
     - 90,619
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     -
     - 3
     -
     - 239,160
     - 3
     -
     -
     - 239,160
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     -
     - 1
     -
     - 150,650
     - 1
     -
     -
     - 150,650
   * - ``canceller``
     -
     - 4
     -
     - 4,171,480
     - 4
     -
     -
     - 4,171,480
   * - all cells
     -
     - 20,656
     -
     -
     - 20,421
     -
     -
     -

The kept run has 20,656 cells, 235 (1.2%) more than the flat one. The registers agree unit
by unit (3,666 in both), and the rest differs by a few percent per group, both ways. Kept
modules get tie cells of their own and share no logic across their borders, while the
flat count gives logic at an interface to the unit that it feeds.

Where the cells go
------------------

Registers are 18% of the standard cells but 54% of their area (179,604 of 335,228 um2),
and much of the difference to the estimate comes with them.

* The six multipliers take 7,222 cells, 35% of the top. Each product (16 by 16 bits in the
  PFB, 17 by 16 in the FFT) is formed as two partial products, on the low and the high byte
  of the coefficient, which are registered and then summed. The architecture plan (Timing
  and clock tree) gives the twiddle multiply two multiplier stages, and the PFB's
  multipliers are built alike. That puts 81 or 84 registers and a 32- or 33-bit adder into
  every multiplier beside its partial-product arrays. The PFB needs four of them for its
  two complex-by-real taps per cycle.
* The 28 register slices take 3,787 cells (18%) and 23% of the standard-cell area, with
  1,110 registers. The architecture plan (Floorplan) asks for a slice under each
  partition's bin and channel ports and for no route between registers much longer than
  2 mm, but its unit table has no row for the slices, so a sum over that table leaves them
  out. The RTL counts 6 slices on the bin lanes, 10 on the channel streams and 6 pairs on
  the register requests and responses, 32 to 45 bits wide.
* The kit has no flip-flop with a load enable, and synthesis gates the clock of the SRAM
  read registers only (192 registers behind 36 gates). Every other register that holds
  its value, 2,577 of the 3,666, does so through gates in front of its data input. In the
  channel-stream slices, for example, 390 registers come with 382 ``a22oi`` cells and 400
  inverters. At about two cells a register that is roughly 5,000 cells spread over the
  units, and it is why a slice needs more than three cells for each bit that it holds.
* dc_fifo holds its 16 words of 32 bits in flops, as the architecture plan (Units) asks,
  each bit with its hold gates and followed by a 16-to-1 read multiplexer: 2,600 cells
  and 605 registers.
* The twiddle table is 389 cells (3,421 um2, 1% of the area) for all 128 cosine and sine
  pairs in gates. The table in logic is not where the difference lies.
* The PFB's and the FFT's own logic (2,361 and 1,593 cells) is mostly datapath: operand
  registers, the 34-bit accumulators, rounding and saturation, the butterfly's sums and
  differences and the frame buffer's write data.

Logic without a function
------------------------

No cell of the flat netlist is without a path to an output port or to a pin of an SRAM or
a partition. No input bit is unread apart from ``scan_in[25:16]``, which the scan stage
connects, and the partition's own netlist reads every one of its functional inputs, so the
bin, channel and register words carry no unused bit to the partitions. The register
classes of the run that may drop registers name none that is unread, constant or without
effect on an output.

When synthesis may drop or join registers, 14 of the 3,666 go as copies of another one.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - equal to
   * - top bit of ``low_q`` in each multiplier
     - 6
     - The next bit. A signed operand times an unsigned byte fits in one bit less than
       the partial-product register, so its two top bits are both the sign.
   * - ``u_pfb.odd_addr[7]``
     - 1
     - ``u_pfb.even_addr[7]``, since bit 7 of both coefficient addresses is the low bit of
       the tap pair. Each coefficient SRAM has its own address register at its pins.
   * - ``u_bin_dealer.address[7]``
     - 1
     - The complement of ``u_bin_dealer.read_position[0]``, since the low bit of a bin is
       the inverse of the low bit of its lane position.
   * - three of the four partition reset synchronizers
     - 6
     - The fourth. The RTL puts one synchronizer beside each partition.

These are 14 registers and a few gates, about 0.2% of the standard-cell area. The run
that drops them has 20,349 cells, 72 fewer than the flow's, but it also gates the clock of
more registers, so the 72 do not all come from the copies. Nothing else was found that
serves no function. The difference to the estimate is datapath width, pipelining, the
slices and the hold gates, all of which the design uses.

What the flow adds
------------------

The scan stage swaps every register for its scan twin and stitches the chains. The rows
below compare the final netlist with the synthesized one, by the names that each stage
gives its cells.

.. list-table::
   :header-rows: 1

   * - flow's change
     - cells changed
     - cells added
     - area added (um2)
   * - registers swapped for scan flops (scan multiplexer inside the cell)
     - 3,666
     - 0
     - 54,290
   * - scan lockup latches with their tie cells
     -
     - 4
     - 73
   * - scan_en buffer tree
     -
     - 900
     - 9,553
   * - synthesized cells resized by repair
     - 563
     - 0
     - 2,005
   * - synthesized cells removed by repair
     - 1,252
     - -1,252
     - -11,755
   * - spare-cell clusters
     -
     - 496
     - 11,812
   * - clock tree buffers and root delay
     -
     - 962
     - 15,130
   * - hold repair
     -
     - 1,375
     - 14,898
   * - setup, slew and load repair
     -
     - 4,799
     - 39,138
   * - tie cells at SRAM pins
     -
     - 681
     - 4,942
   * - decap
     -
     - 14,934
     - 184,067
   * - antenna diodes
     -
     - 807
     - 4,393
   * - from synthesized to final
     -
     - 23,706
     - 328,546

The scan multiplexer sits inside each scan flop, which is 14.5 um2 larger than the plain
one. With the flops that repair upsized later, the registers grow by 54,290 um2 (16% of
the synthesized standard-cell area) while their count stays the same. The stitch adds two lockup
latches with a tie cell each. The top's ten chains take the scan ports ``scan_in[25:16]``
and ``scan_out[25:16]``, which synthesis leaves unread and tied low, without a cell. The
``scan_en`` tree has 900 buffers and inverters for 3,702 scan-enable pins, and 898 of them
carry the names of the setup, slew and load repair. The functional constraints of this
build leave ``scan_en`` free while the flow repairs, so the repair times it as a core_clk
input. The test-mode multiplexers of the reset synchronizers are synthesized logic and
stand in their row of the first table. Outside scan and test the flow adds spare cells, the
clock tree, hold and setup repair, a tie cell at every tied SRAM pin, decap and antenna
diodes, which bring the final netlist to 44,127 instances, 14,934 of them decap.

Limits
------

* The flat cell counts per group rest on assigning unnamed cells by connection. They are not
  given for single modules.
* The estimate of 14,000 has no split by unit, so what is larger than expected is judged
  from what each unit's function needs, not from a budget per unit.
* The flow's additions are sorted by cell names. A new cell that fits none of them fails
  the count, and none did.
* The partitions' own cells are not part of this record.
* The count was seen to fail on a netlist with an ``assign``, on a register outside every
  unit, on a final-netlist cell of no known kind and on a truncated Liberty file. A
  register added without a reader was reported as unobservable, and a copied register as
  a twin. The target stops when a flow netlist is missing and when the flat rerun differs
  from the flow's netlist, both seen with an edited copy of the build folder.
