Channelizer interface
=====================

The channelizer has three clock domains and four interfaces: the down-converter input,
the demodulator output, the register port and the scan port. Every transfer is on the
rising edge of its interface's clock. The arithmetic behind the data is in the
channelizer specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - core_clk
     - in
     - 1
     -
     - core clock, 115 MHz (130 MHz in release 1.2's grade)
   * - core_rst_n
     - in
     - 1
     - core_clk
     - core reset, active low; hold at least 5 core_clk cycles with the clock running
   * - dc_clk
     - in
     - 1
     -
     - down-converter clock, 51.2 MHz
   * - dc_rst_n
     - in
     - 1
     - dc_clk
     - down-converter side reset, active low; hold low for at least one period of its
       own clock; no clock edge is needed while low
   * - dc_valid
     - in
     - 1
     - dc_clk
     - sample present
   * - dc_i, dc_q
     - in
     - 16 each
     - dc_clk
     - sample, signed, 15 fraction bits
   * - dm_valid
     - out
     - 1
     - core_clk
     - output sample present
   * - dm_ready
     - in
     - 1
     - core_clk
     - demodulators take the sample
   * - dm_data
     - out
     - 32
     - core_clk
     - cleaned channel sample, I in bits 31:16, Q in 15:0
   * - dm_tag
     - out
     - 8
     - core_clk
     - bin of the sample, 0 to 255
   * - rg_clk
     - in
     - 1
     -
     - register port clock, 25 MHz
   * - rg_rst_n
     - in
     - 1
     - rg_clk
     - register port reset, active low; hold low for at least one period of its own
       clock; no clock edge is needed while low
   * - rg_req
     - in
     - 1
     - rg_clk
     - request, held until rg_ack
   * - rg_write
     - in
     - 1
     - rg_clk
     - 1 for a write
   * - rg_addr
     - in
     - 16
     - rg_clk
     - register address (one address per 32-bit register)
   * - rg_wdata
     - in
     - 32
     - rg_clk
     - write data
   * - rg_ack
     - out
     - 1
     - rg_clk
     - acknowledge, high until rg_req falls
   * - rg_rdata
     - out
     - 32
     - rg_clk
     - read data, valid while rg_ack is high
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 26 each
     -
     - chains 0 to 15 are those of partition p = chain / 4; 16 to 25 are the top's

Down-converter input
~~~~~~~~~~~~~~~~~~~~

A sample is taken at every rising dc_clk edge with dc_valid high. There is no
backpressure. The line rate is one sample in 16 cycles. While STATUS.running is set,
dc_valid is high at most once in 16 dc_clk cycles; at other times it may be high at every
edge. A sample that finds the input FIFO full is dropped and counted in DROPS. Samples presented while either the dc_clk or
the core_clk side is in reset are dropped without counting, and so is a sample at the
first two edges after dc_rst_n rises. Samples taken while CONTROL.enable is 0 are
discarded.

Demodulator output
~~~~~~~~~~~~~~~~~~

A sample moves at every rising core_clk edge with dm_valid and dm_ready both high.
dm_valid, dm_data and dm_tag are held while dm_ready is low. Samples of one bin leave
in frame order. The order across bins is free. Each bin gives one sample per written
frame, and a skipped frame gives none for any bin.

The output registers are reset by the core reset at the fourth core_clk edge with
core_rst_n low. From power-on up to and including that edge, dm_valid, dm_data and dm_tag
are undefined, because the registers hold their power-up state, and the demodulators must
take no sample from them. From the fifth edge with core_rst_n low, dm_valid is 0 until
the first sample after the release. A core reset in traffic works the same way, except
that until the fourth edge the port still carries the samples of normal operation, and a
sample taken at one of those edges is a real transfer.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on rg_clk. The host raises rg_req with rg_write,
rg_addr and rg_wdata, and holds all four until it sees rg_ack high. The channelizer
raises rg_ack with rg_rdata valid, and holds both until rg_req falls, then lowers rg_ack.
The host may raise rg_req again once rg_ack is low. A write has taken effect by the
time rg_ack rises, and a read returns the register's value at some cycle between the
rise of rg_req and the rise of rg_ack.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core_rst_n while a request waits or is in progress in the core
     - The request is abandoned and rg_ack stays low. If rg_req is still high when the
       core is out of reset, it is carried out as a new request and acknowledged once.
       Whatever the partition did for it before its reset is undone by the reset. A
       request whose done flag rose before the top's logic reset is acknowledged once and
       not carried out again (below).
   * - request while the core is in reset
     - Waits without acknowledge and is carried out after the reset.
   * - rg_rst_n while a request is in the core
     - A request is in the core from edge 0 (the first core_clk edge after the rg_clk
       edge that takes it, with the top's logic out of reset); one cut before that edge is
       not carried out. The request finishes in the core, a write included, and its
       acknowledge is discarded. rg_ack is low from the reset on. A request made after the reset
       waits until that one has finished and the reset has been released for two edges.

Core reset against an access
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core reset reaches the register path at two different times. Each partition takes
core_rst_n through a reset synchronizer of its own, which asserts at once, so a partition
does nothing at the core_clk edges after core_rst_n falls. The top's logic, which includes
the register file and the register slices, is reset by the core reset synchronizer at the
fourth core_clk edge with core_rst_n low, so it works three edges longer. At that edge the
core side of the bridge abandons an access whose done flag has not risen, and it keeps a
done access, with its done flag and read data, until the port side has lowered the
request. The port side of the bridge runs on rg_clk and holds the request until the core
reports it done.

We count core_clk edges from the rg_clk edge at which the bridge takes rg_req. The bridge
takes rg_req at the first rg_clk edge that sees it high, but not before the third rg_clk
edge after the one that raised the previous rg_ack. Edge 0 is the first core_clk edge
after it. The bridge's synchronizer shows the request at edge 1,
the bridge hands it to the register file at edge 2, and at edge 3 the register file either
answers a top register or sends the request into the partition's register slices. The
bridge's done flag rises one edge after the register file answers.

.. list-table::
   :header-rows: 1

   * - target
     - slices each way
     - cr_req rises
     - cr_ack of PCTRL, PSTATUS
     - done flag rises
   * - top registers except COEF
     - none
     -
     -
     - edge 4
   * - partitions 1 and 2
     - 1
     - edge 4
     - edge 6
     - edge 9
   * - partitions 0 and 3
     - 2
     - edge 5
     - edge 7
     - edge 11

A PCTRL write takes effect at the cr_ack edge. In an idle partition an SRAM word write
comes one or two edges later than the table gives, at cr_ack and at the done flag alike,
and an SRAM word read three or four, depending on where the partition's bin handshake
stands. In a busy partition the word waits for the channel in progress. The port samples
the done flag at every rg_clk edge and raises rg_ack at the second rg_clk edge after the
first one that sees it.

An access is in progress in the core from the rg_clk edge that takes it until its done
flag rises. Let core_rst_n fall between edges k and k + 1. The acknowledge is delivered
when both of these hold:

* k is at least the cr_ack edge plus one, so that the first response slice has taken
  cr_ack before the partition resets (a top register needs no such edge),
* the done flag rises at edge k + 4 or earlier, the edge at which the top's logic
  resets. For a partition this follows from the first condition, and a top register
  other than COEF answers at edge 4, so its access is always delivered.

A delivered acknowledge rises at the same rg_clk edge as it would without the reset, which
may be before core_rst_n falls, while it is low or after the release. The partition made
the access before its reset. A read returns the value from before the reset, a written
PCTRL returns to 0x00001005 with the reset and a written SRAM word is erased by the clear.
Otherwise the access is abandoned. With core_rst_n rising between edges r and r + 1, the
top's logic is out of reset after edge r + 3, and the bridge takes the held request at
edge r + 4, where it hands it to the register file: that is edge 2 of a new access with
the numbers above, whose edge 0 is edge r + 2. The partitions leave reset after edge
r + 4, so a PCTRL access is made at once and an SRAM word waits for the clear.

The rules above count core_clk edges and hold in both grades. For example, at 115 MHz the
rg_clk edges come 4.6 core_clk cycles apart. Take a PCTRL write to partition 2 taken by an rg_clk edge 0.1 cycle before edge 0.
The next rg_clk edges come at 4.5, 9.1, 13.7 and 18.3 cycles. The done flag rises at
edge 9 and is seen at 9.1, so rg_ack rises at 18.3. The write is delivered when k is 7 or
more. With core_rst_n falling a third of a cycle after edge k, rg_ack comes before it
falls when k is 18 or more. When k is 6 or less, the partition resets before its cr_ack
leaves it, and the write is carried out again after the reset. For partition 3 the cr_ack
edge is 7 and the done flag rises at edge 11 and is seen at 13.7, so the same write is
delivered when k is 8 or more, and rg_ack rises at 22.9.

At 130 MHz the rg_clk edges come 5.2 core_clk cycles apart, and the same write taken 0.1
cycle before edge 0 sees the next rg_clk edges at 5.1, 10.3, 15.5, 20.7 and 25.9 cycles.
The done flag of partition 2 rises at edge 9 and is seen at 10.3, so rg_ack rises at 20.7.
The write is delivered when k is 7 or more, and with core_rst_n falling a third of a
cycle after edge k, rg_ack comes before it falls when k is 21 or more. For partition 3
the done flag is seen at 15.5, so the write is delivered when k is 8 or more, and rg_ack
rises at 25.9.

A delivered access whose rg_ack rises after the top's logic is out of reset, which needs
core_rst_n low for a few cycles only, is still held by the port side then. The bridge
keeps its done flag and read data through the reset and does not take it again, so the
host may raise its next request as soon as the handshake allows, and that request is
carried out and acknowledged on its own.

Top registers
-------------

Unlisted addresses read as 0 and ignore writes, and are acknowledged. Writes to R
registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - R
     - 0x43484E02
     - block identity: 0x43484E02 in release 1.1, 0x43484E01 in release 1.0
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 enable: the PFB runs and samples are taken into the history; other bits 0
   * - 0x0002
     - STATUS
     - R
     - 0
     - bit 0 history cleared, bit 1 running (enabled and cleared), bit 2 half 0 ready,
       bit 3 half 1 ready
   * - 0x0003
     - FRAMES
     - R
     - 0
     - frames completed since the core reset, skipped ones included (16 bits, wraps)
   * - 0x0004
     - SKIPS
     - R
     - 0
     - frames skipped (16 bits, sticks at 0xFFFF)
   * - 0x0005
     - DROPS
     - R
     - 0
     - samples dropped at a full FIFO (16 bits, sticks at 0xFFFF)
   * - 0x0006
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect
   * - 0x1000 + c
     - COEF[c]
     - RW
     - kept
     - prototype coefficient h[c], c = 0..767, signed, in bits 15:0; reads sign-extend
   * - 0x8000 + 0x1000 p + a
     - partition p
     - RW
     - see below
     - register a (0 to 0xFFF) of partition p = 0..3

Writing 0 to CONTROL.enable discards every later sample at once. A frame already complete
is still filtered and transformed, and the samples of the frame being collected stay, so
setting the bit again completes that frame with the samples that follow. The frame count
and the history are kept, so setting the bit again goes on with the next frame number.

A coefficient access waits while the PFB is running and is carried out between two
frames, so every frame uses one whole set. A write acknowledged before a frame
completes is used by that frame. The coefficients are random after power-up, survive a
core reset, and must all be written before CONTROL.enable is set.

Partition registers
-------------------

Each partition has the same map within its 4 KB window. An access to a partition's
SRAM is carried out only while no channel is in progress there, so the order against
the partition's own accesses is this: a write is seen by the next channel that reads the
word and is never overwritten by a write-back that was already under way, and a read
returns the word as it stands between two channels. While the partition clears its
SRAMs after reset, an access waits until the clear has finished. Writes to R registers
are ignored. Unlisted addresses of the window read as 0, ignore writes and are
acknowledged.

While an SRAM access waits for its slot, the partition takes no new bin, so the access
waits at most for the channel in progress (60 cycles: 522 ns at 115 MHz, 462 ns at
130 MHz). Outside a clear, a host access to a partition SRAM is therefore acknowledged
within 30 rg_clk cycles of rg_req in either grade: the channel takes 14 of them at
115 MHz and 12 at 130 MHz, and the bridge, the register slices and the read the rest,
whose core_clk part only shrinks at 130 MHz.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - PCTRL
     - RW
     - 0x00001005
     - bits 4:0 mu_shift, bits 12:8 notch_shift, bit 16 freeze (a and W are not
       updated), bit 17 notch_hold (a is not updated, W is); other bits read 0.
       Reset: mu_shift 5, notch_shift 16, freeze 0, notch_hold 0
   * - 0x001
     - PSTATUS
     - R
     - 0
     - bit 0 cleared, bits 31:16 frames received (pos-0 bins accepted, wraps)
   * - 0x200 + w
     - REF[w]
     - RW
     - 0
     - reference word w = 0..511, packed complex; word 4p + f holds position p of frame
       slot f
   * - 0x400 + 2w + h
     - NOTCH[w]
     - RW
     - 0
     - notch state word w = 0..255 (channel w / 4, word w mod 4); h = 0 bits 31:0,
       h = 1 bits 47:32 in data bits 15:0. An h = 1 read returns 0 in data bits 31:16
   * - 0x800 + 2w + h
     - WEIGHT[w]
     - RW
     - 0
     - weight word w = 0..511 (channel w / 8, tap w mod 8); h = 0 W_re, h = 1 W_im

The per-channel control bits are bits 38:36 of NOTCH[4c]: bit 36 notch_bypass, bit 37
exclude_lo (lower neighbour left out of filter, update and power), bit 38 exclude_hi.
They are bits 6:4 of the h = 1 register. A write of the h = 1 register replaces all of
bits 47:32, so it also writes a_re[17:14] from data bits 3:0, and a write of h = 0
replaces bits 31:0. To change the control bits while channels run, a host sets
PCTRL.freeze, reads the h = 1 register, writes it back with the new control bits and the
a_re bits it read, and then restores PCTRL. Both neighbours are used after reset. A
neighbour should be excluded when it carries the same 25 kHz carrier as the channel,
because the canceller would otherwise subtract the carrier's shared middle from both
bins.

PCTRL changes take effect at the next channel that starts. A channel takes a copy of
every PCTRL field when it starts and keeps it to its end, so a write that arrives while
a channel runs changes nothing in that channel.

notch_hold holds the notch coefficient a of every channel of the partition, as freeze
does, while the weights W keep adapting. A host sets it once a notch has settled on a
steady carrier. In release 1.0 bit 17 reads 0 and ignores writes. The table gives the
outcome of notch_hold against the other controls and each reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - notch_hold set, freeze 0
     - From the next channel that starts, a is not adapted, and each channel writes back
       the a it read. y is still s - p with the held a, and the powers, estimate, step
       and W are computed and written as usual.
   * - notch_hold and freeze both set
     - a and W are both held, as with freeze alone.
   * - notch_hold set on a channel with notch_bypass
     - notch_bypass wins: y = s, and a is not adapted, as with notch_bypass alone.
   * - notch_hold cleared
     - a adapts again from its held value, from the next channel that starts.
   * - PCTRL written while a channel runs
     - The channel finishes with the notch_hold it started with.
   * - core_rst_n
     - PCTRL returns to 0x00001005, so notch_hold is 0. The partition clears its SRAMs,
       so a starts again from 0 and adapts.
   * - dc_rst_n or rg_rst_n
     - No effect on PCTRL, which is in the core domain.

Partition ports
---------------

All are on the partition's south edge, and each is driven by or captured in a flop at
its pin. The partition's core_clk is the top's core clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - core_clk, rst_n
     - in
     - 1 each
     - clock; reset from the top's synchronized core reset, resynchronized inside
   * - bin_valid, bin_ready
     - in, out
     - 1 each
     - bin transfer when both are high
   * - bin_data
     - in
     - 32
     - bin sample, packed complex
   * - bin_pos
     - in
     - 7
     - 0 lower edge bin, 1 to 64 own bins, 65 upper edge bin
   * - bin_frame
     - in
     - 1
     - frame number m mod 2
   * - ch_valid, ch_ready
     - out, in
     - 1 each
     - output transfer when both are high
   * - ch_data
     - out
     - 32
     - cleaned sample e, packed complex
   * - ch_index
     - out
     - 6
     - channel c, 0 to 63
   * - cr_req, cr_write, cr_addr, cr_wdata
     - in
     - 1, 1, 12, 32
     - register request, held until cr_ack
   * - cr_ack, cr_rdata
     - out
     - 1, 32
     - one-cycle acknowledge with read data
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

The register request is a level: cr_req stays high with its fields until the cycle
after cr_ack, which is high for exactly one cycle. bins arrive in position order
0 to 65 within a frame, and a partition never sees a partial frame except across a
reset.
