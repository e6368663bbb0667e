Channelizer specification
=========================

The channelizer splits the down-converter's 3.2 Msps complex stream into 256 bins of
12.5 kHz with a twice-oversampled polyphase filter bank and a 256-point FFT. Four
identical canceller partitions then clean each of their 64 channels with an adaptive
notch and an 8-tap complex NLMS canceller that uses the two neighbouring bins as
references, and the top merges their outputs into one tagged stream for the
demodulators. The kit is IHP SG13G2, the core clock is 115 MHz (130 MHz in release 1.2's
grade), and the design holds about 86,000 placed cells and 18 SRAMs.

This page makes the plan exact. Ports, registers and the outcome of requests that
meet on one resource are in the interface specification. Arithmetic is given bit for
bit, because the reference model (``model/chn_model.py``) and the RTL must agree on
every output sample.

Rates and cycle budget
----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - input
     - 3.2 Msps, 16-bit I and Q
     - one sample per 16 dc_clk cycles at 51.2 MHz
   * - frame (hop)
     - 128 samples, 40 us
     - 256 bins, twice oversampled
   * - core cycles per frame
     - 4,600
     - 115 MHz x 40 us
   * - core cycles per input sample
     - 35.9
     - 4,600 / 128
   * - bins per frame
     - 256, one sample each
     - 25 ksps per bin
   * - output
     - 6.4 Msps
     - one sample per 18 core cycles on average

Per frame the top runs the polyphase filter (PFB) and then the FFT on one half of the
frame buffer, while the bin dealer reads the other half out to the partitions.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - derivation
   * - PFB
     - 780
     - 256 branches x 3 cycles (two taps a cycle) plus a 12-cycle pipeline
   * - FFT
     - 2,420
     - 8 stages x 128 butterflies x 2 cycles x 8/7 (dealer slot), plus 8 drains of 10
   * - PFB then FFT
     - 3,200
     - 30% margin on 4,600
   * - readout of a frame
     - 4,300
     - 66 bins per lane at the partitions' 64-cycle pace, lanes in parallel
   * - partition, 64 channels
     - 4,096
     - 64 cycles each, 11% margin on 4,600

Fixed-point notation
--------------------

All values are two's complement integers. ``a >>> n`` is an arithmetic shift right
(floor division by 2^n). ``rnd(a, n)`` is ``(a + 2^(n-1)) >>> n``, rounding half up.
``satW(a)`` clamps ``a`` to the range of a W-bit signed number. A complex value is a
pair (re, im), and its 32-bit packed form is ``{re[15:0], im[15:0]}`` (I high, Q low).
A complex product ``a * b`` is ``(ar*br - ai*bi, ar*bi + ai*br)`` and ``a * conj(b)``
is ``(ar*br + ai*bi, ai*br - ar*bi)``, formed at full width before any shift.

Input and dual-clock FIFO
-------------------------

A sample is taken on each rising dc_clk edge with dc_valid high, while the write side
of ``dc_fifo`` is out of reset and the FIFO has room. The FIFO holds 16 words in flops,
with Gray-coded pointers: the read pointer crosses to dc_clk through two flops, the write
pointer to core_clk through three. A sample that finds the FIFO full is dropped and
counted in the DROPS register. At the line rate the FIFO holds at most three words,
because the core side drains it within a few cycles and a history write waits at most
two cycles (see below). An assertion in ``dc_fifo`` flags a drop while the PFB runs,
from the 16th core_clk cycle after running rises, since until then a drop can come from
the samples that filled the FIFO during the history clear.

While the PFB is disabled (CONTROL.enable low) the core side still drains the FIFO and
discards the samples. The first sample drained after the enable bit is set is x[0].
The enable may also be set while the history is still being cleared after a core reset.
The PFB then takes no sample until the clear has finished, so the FIFO fills: it keeps
the first 16 samples, which become x[0] to x[15], and every later sample that finds it
full is dropped and counted in DROPS.

History and polyphase filter
----------------------------

The history holds exactly one window of 1,536 samples in three single-port 512x32
SRAMs. Sample x[t] lives in slot ``t mod 1536``, which is word ``slot mod 512`` of bank
``slot / 512``. After a core reset the top writes zeros into all three banks in
parallel (512 cycles) before it reads any of them, so a frame's window starts with
zeros until 1,536 samples have been taken.

Frame m (m = 0, 1, ... counted from the enable) completes with sample x[n], n =
128m + 127. Its branch sums are, for branch k = 0..255,

    v[k] = sat16(rnd(sum over l = 0..5 of h[c] * x[n - k - 256l], 15))

for I and Q separately, where tap j = k + 256l has age j and coefficient index
c = min(j, 1535 - j). The 34-bit sums cannot overflow. Samples before x[0] are zero.

The prototype is symmetric, h[j] = h[1535 - j], so 768 signed 16-bit coefficients are
stored. Coefficient c sits in the even SRAM at word c/2 if c is even, else in the odd
SRAM at word (c-1)/2. Each cycle the PFB processes one tap of age j and one of age
j + 768 or j - 768, so its two coefficients always have opposite parity and its two
history slots always lie in different banks (a slot and the one 768 further on never
share a 512-word bank). The third bank is free for a history write in that cycle.

Within a frame the PFB walks the branches from 255 down to 0, and within branch k
processes the tap pairs (l = 5, 2), (4, 1), (3, 0), so that the oldest sample of the
window is read first. A sample that arrives during the PFB is written into the slot of
the sample 1,536 older, which is branch 255 - i, tap 5 for the i-th new sample. That
slot is read in cycle 3i of the PFB, while the sample arrives near cycle 36i, so a
write never waits for a read. A write waits only for its bank to be free, at most two
cycles. An assertion in ``pfb`` checks that no history write lands on a slot that the
running frame has not read yet, and one in ``dc_fifo`` that the FIFO never overflows
while the PFB runs.

The PFB of frame m starts once x[n] is in the history, the FFT is idle and the target
half of the frame buffer is free (see Frame halves). It writes v[k] to word
``k xor 128`` of the target half when m is odd and to word k when m is even. This
rotation by half a transform for odd frames brings every bin of the twice-oversampled
bank to baseband.

FFT
---

The FFT transforms the 256 words of a half in place, radix 2, decimation in frequency,
natural order in and bit-reversed order out, with the kernel exp(+j 2 pi / 256) and a
scaling of 1/2 at each stage. Bin b is then word bitrev8(b) of the half, and is close to
(1/256) sum over k of u[k] exp(+j 2 pi b k / 256), where u is the rotated branch sums.

Stage s = 0..7 has span = 128 >> s. For every index i with (i and span) = 0, the
butterfly on words i and i + span with twiddle exponent e = (i mod span) << s is

    d = x[i] - x[i + span]                        (17 bits)
    x[i] = (x[i] + x[i + span] + 1) >>> 1         (cannot overflow 16 bits)
    x[i + span] = sat16(rnd(d * W[e], 16))

for I and Q, with the complex product of the Notation section. The twiddles are
W[e] = (C[e], S[e]), C[e] = round(32767 cos(2 pi e / 256)) and
S[e] = round(32767 sin(2 pi e / 256)) for e = 0..127, rounding half away from zero.
They are a table in logic, generated by ``rtl/top/gen_twiddle.py``.

The frame buffer is a two-port 512x32 SRAM with no collision handling. The dealer owns
port A in every eighth cycle, whatever else runs. The FFT reads and writes on port B in
every cycle and on port A in the other seven, one butterfly every two cycles. A stage
starts only when the last write of the stage before has been made. An assertion in the
frame-buffer wrapper checks that the two ports never address one word in a cycle. The
dealer never reads the half that the PFB or FFT is working on, so its reads cannot
meet them.

Frame halves, skipped frames and dealing
----------------------------------------

Each half of the frame buffer has a state: free, filling (PFB and FFT) or ready (waiting
for or in readout). After a core reset both are free and the PFB targets half 0. Every
frame m either is written or is skipped:

* If the target half is free when frame m completes, the PFB and FFT fill it with frame
  m, the half becomes ready, and the target moves to the other half.
* If it is not free (the demodulators held dm_ready low long enough that its previous
  frame is still being read out), frame m is skipped. Nothing is written, SKIPS counts
  one, and the target stays where it is. The history goes on taking samples, because a
  skipped frame reads no slot.

Frame numbers m count skipped frames too, so the frame parity sent with each bin is
always the absolute one. Because the target changes only after a written frame, the
dealer, which takes ready halves in alternation starting with half 0, always reads
frames in the order they were written.

The dealer reads the bins of a ready half for four lanes. Lane p receives 66 bins in
order of position i = 0..65, bin (64p - 1 + i) mod 256, so the bins at partition edges
are read twice. Each port-A slot reads one bin for the lane that is next in round-robin
order among the lanes whose register slice has room. A half becomes free once the dealer
has read its 264 bins, which it can do while up to 3 outputs of each lane still wait
between the partition and dm_*. A lane's bins carry bin_pos = i and bin_frame = m mod 2.

Canceller partition
-------------------

A partition keeps the window of the last three bins it has received. Receiving
position q + 1 (q = 1..64) completes the window of channel c = q - 1, whose own bin is
position q, with references from positions q - 1 (lower) and q + 1 (upper). Positions 0
and 1 complete no channel.

Reference store
~~~~~~~~~~~~~~~

The partition counts received frames: f, two bits, steps by one whenever a bin with
bin_pos = 0 is accepted (f is 1 for the first frame after reset). Every accepted bin at
position p is also stored as a reference, multiplied by (-1)^m, where m is the frame's
absolute number given by bin_frame:

    r = bin_frame ? (sat16(-x_re), sat16(-x_im)) : x
    REF[4p + f] = r

The sign makes the leakage coherent between neighbours. A tone at offset d from bin c
appears at d in bin c and at d - 12.5 kHz in bin c + 1, and at a bin rate of 25 ksps
this difference is a factor of (-1)^m.

For channel c the eight references are, for age t = 0..3,
R[t] = REF[4(q-1) + ((f - t) mod 4)] and R[4 + t] = REF[4(q+1) + ((f - t) mod 4)],
so R[0] and R[4] are this frame's samples of the neighbours. REF is cleared after reset,
so missing history reads as zero. If the channel's exclude_lo bit is set R[0..3] are
taken as zero, and if exclude_hi is set R[4..7].

Channel state
~~~~~~~~~~~~~

The notch SRAM (256x48) holds four words for channel c at 4c + w:

.. list-table::
   :header-rows: 1

   * - w
     - bits 47:36
     - bits 35:18
     - bits 17:0
   * - 0
     - control (bit 36 notch_bypass, 37 exclude_lo, 38 exclude_hi); bits 47:39 have no
       function, keep what the host writes and are kept by the channels
     - a_re (18 bits)
     - a_im (18 bits)
   * - 1
     - 0
     - s_prev, packed in bits 31:0
     -
   * - 2
     - 0
     - y_prev, packed in bits 31:0
     -
   * - 3
     - P_own in bits 47:32
     - P_lo in bits 31:16
     - P_hi in bits 15:0

The notch coefficient a has 16 fraction bits. The weights SRAM (512x64) holds W[t] of
channel c at word 8c + t, with W_re in bits 63:32 and W_im in bits 31:0, 30 fraction
bits each. All three SRAMs are cleared to zero after reset, which takes 512 cycles with
bin_ready low. The channel's control bits are written only through the registers; the
schedule writes word 0 with a bit mask that keeps bits 47:36, and each channel writes bits
47:32 of words 1 and 2 as 0.

Per-channel computation
~~~~~~~~~~~~~~~~~~~~~~~

With s the own bin, lo and hi this frame's neighbour bins as received (without the
sign), mu_shift, notch_shift, freeze and notch_hold from PCTRL, each channel computes, in
this order of dependence:

1. Notch. d = s_prev - y_prev + (y_prev >>> 4), 18 bits a component, which is
   s_prev - (15/16) y_prev. p = (rnd(re(a * d), 16), rnd(im(a * d), 16)).
   y = s if notch_bypass, else sat16(s - p). Unless notch_bypass, freeze or notch_hold,
   a = sat18(a + ((y * conj(d)) >>> notch_shift)). Then s_prev = s, y_prev = y.
   This is the first-order notch (1 - a z^-1) / (1 - (15/16) a z^-1), adapted to
   minimise |y|^2.
2. Powers. pw(x) = min((x_re^2 + x_im^2) >> 15, 65535) and
   upd(P, x) = P + ((pw(x) - P) >>> 4). P_own = upd(P_own, s). P_lo = upd(P_lo, lo)
   unless exclude_lo, P_hi = upd(P_hi, hi) unless exclude_hi.
3. Filter. Wf[t] = W[t] >>> 14 (18 bits).
   est = (sat16(rnd(sum of re(Wf[t] * R[t]), 16)), sat16(rnd(sum of im(Wf[t] * R[t]), 16)))
   over t = 0..7, and e = sat16(y - est). e is the channel's output.
4. Step. P_ref = P_lo (0 if excluded) + P_hi (0 if excluded) + 1, with the powers just
   updated. k is the position of its leading one (0 to 16), f3 = ((P_ref << 3) >> k) and 7,
   and g = RECIP[f3] with RECIP[i] = round(2^20 / (17 + 2i)), rounding half up
   (61681, 55188, 49932, 45590, 41943, 38836, 36158, 33825).
   e_s = sat18((e * g) >>> (k + mu_shift)) for each component. This approximates
   2^16 e / (P_ref 2^mu_shift) with one multiply, which the MAC lanes count as two
   real products.
5. Update. Unless freeze, W[t] = sat32(W[t] + ((e_s * conj(R[t])) >>> 1)) for
   t = 0..7. With eight taps the effective NLMS step is about 2^(2 - mu_shift).

The PCTRL fields are copied when the channel starts, so a host write takes effect at
the next channel.

notch_hold (PCTRL bit 17, release 1.1) stops the notch from adapting and lets the
canceller go on. A host sets it once the notch has settled on a steady carrier, so that
a burst in a neighbouring bin, which leaks into the own bin, cannot pull a away from the
carrier while the weights keep tracking the neighbours. For example, with a carrier at
the centre of bin 21 the notch drives a towards 1 over some frames. With notch_hold set
from then on, a stays where it is, y keeps the carrier removed, and only W moves.
freeze holds a and W together, and notch_bypass passes s unchanged whatever the other
two bits say.

Every sum is formed at full width before rounding. Steps 1 to 5 take 80 real products
(notch 8, powers 6, filter 32, step 2, update 32) on MAC_LANES lanes, each one signed
18x18 multiplier with a 40-bit accumulator, pipelined as two multiplier stages and an
add-and-round stage.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A partition works on one channel at a time. From the cycle in which a window-completing
bin is accepted at the port to the cycle of that channel's last weight write, at most 60
cycles pass. bin_ready stays low from that acceptance until the last weight write and
while the output skid buffer has no room for the channel's result, so a backlogged
partition issues one channel per 64 cycles (60 cycles of work plus at most 4 to refill
the window through the port). An assertion in ``sequencer`` checks the 60-cycle bound
in every simulation.

Register accesses to the partition's SRAMs are made only while no channel is in
progress, so a host write is never overwritten by a write-back it overlaps, and a read
returns the word as it stands between two channels. A channel does not start while
such an access is in its one-cycle SRAM slot. With two lanes the schedule is:

.. list-table::
   :header-rows: 1

   * - cycles after acceptance
     - work
   * - 1 to 10
     - reference store, reads of notch words, references and weights
   * - 6 to 12
     - notch prediction, powers
   * - 10 to 30
     - filter products, 8 weights read one a cycle
   * - 30 to 36
     - error, step
   * - 36 to 58
     - update products, weight and notch write-backs

The exact cycle of each operation is the RTL's. The 60-cycle bound and the 64-cycle
interval are what the bench measures.

Merger
------

The four partitions' output streams travel east along the row through register slices
and meet in a round-robin arbiter at the east edge. While k partitions have outputs
waiting, each gets one of every k transfers. Order within one channel is kept; order
across channels and partitions is free. dm_tag is the bin, 64p + c. With dm_ready high,
and no earlier output still waiting between the partitions and dm_*, a channel's output is
transferred on dm_* at most 34 core_clk cycles after its window-completing bin is accepted.

Resets
------

Each clock domain has its own active-low reset port, and in test_mode every reset
synchronizer passes its raw port straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - core_rst_n
     - The core logic and all four partitions reset. Assertion is synchronized through a
       two-flop synchronizer: the coefficient SRAMs' enables are turned off three core_clk
       edges after the port falls and the core logic resets on the fourth, so that no
       enabled coefficient access is cut and the coefficients survive. The partitions'
       own synchronizers assert at once, since they clear their SRAMs anyway. core_clk
       must run for five cycles with the port low. Release takes three edges. Afterwards CONTROL.enable is 0, the history
       is cleared again, both frame-buffer halves are free, and each partition clears
       its SRAMs. Both dc_fifo pointers clear. A register request that was waiting in
       the bridge is carried out once the core is out of reset, if rg_req is still high.
   * - dc_rst_n
     - The write side of dc_fifo resets, asynchronously. The read side takes the reset
       through a two-flop synchronizer and clears at a core_clk edge, so the PFB sees no
       change between edges; the write pointer's crossing has one flop more, so the read
       side clears before it could act on the pointer's clear. Both pointers clear and
       the samples in the FIFO are lost. Samples are dropped until both sides are out
       of reset: a sample presented at the first two dc_clk edges with dc_rst_n high is
       dropped, and from the third it is taken. The core keeps its frame count and DROPS,
       so the frames after it hold the samples taken from then on.
   * - rg_rst_n
     - The port side of the register bridge resets, asynchronously. rg_ack goes low. A
       request already passed to the core finishes there and its acknowledge is
       discarded. A new request is held, without acknowledge, until that one has
       finished and the reset has been released for two rg_clk edges.

No port accepts a transfer while the logic behind it is in reset: dc_valid is ignored,
rg_req waits, and bin_ready is low in a resetting or clearing partition.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 8.695 ns
     - all logic but the two interfaces below, and the partitions
   * - dc_clk
     - 19.531 ns
     - write side of dc_fifo
   * - rg_clk
     - 40 ns
     - port side of the register bridge

Modes are func and shift. In shift, scan_en and test_mode are 1, the resets are held
inactive, and all three clock ports are driven at 20 MHz in phase and timed as one
clock. Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% OCV at
the slow corner (1.08 V, 125 C) and hold checked at the fast corner too.

Port budgets: dc_* 40% of 19.531 ns (7.81 ns), dm_* 4.3 ns each way, rg_* 45% of 40 ns
(18.0 ns). A partition gives the top's route 65% of the core period on each side, so its
input and output delays are 0.65 x 8.695 = 5.65 ns, and its own side of each port has
3.04 ns, which one flop at the pin and a buffer use. Crossings are bounded with
set_max_delay and a hold false path.

Floorplan and clocking
----------------------

The partition is a 2:1 rectangle at 52% utilization with all ports on its south edge.
The rectangle is the die, which is the outline the top sees. Its SRAMs cover 300,315 um2
(784 x 191 + 417 x 191 + 596 x 119). With a cell area A after placement, the core area
is (300,315 + A) / 0.52, and with core margins of 4.8 um at the sides and 7.56 um at top
and bottom the die height h solves (2h - 9.6)(h - 15.12) = core area. The weight and
reference SRAMs sit on the north edge with their pins facing south, the notch SRAM in a
south corner flipped with its pins facing north, and the MAC lanes under the weight
SRAM's pins.

The top places the four partitions along its north edge in one orientation, with
channels of at most 40 um, over a strip about 400 um high whose south edge holds the
top's six SRAMs, flipped with pins facing north: history and coefficients west of
centre, the frame buffer east of centre. core_clk and core_rst_n enter on a free stretch
of the south edge near the centre. The down-converter ports are on the west edge, the
demodulator ports on the east edge, and the register and test ports on the south edge.

The outlines follow from the frozen RTL. The routed partition has 257,022 um2 of placed
cells besides fill and decap, so its core is (300,315 + 257,022) / 0.52 = 1,071,802 um2
and h is 742 um. The flow's rows and sites give a die of 1,481.76 x 740.88 um, 2:1 to
within a site and 1,097,806 um2 against the goal of 1,120,000, around a core of
1,472.16 x 725.76 um (52.2%). The top is then four partitions, three channels of 30 um
and 60 um at each end, 6,137 um wide in the core, and a partition plus the 400 um strip,
1,142 um high; its die is 6,146.88 x 1,156.68 um, 7,109,973 um2 against the goal of
7,250,000.

Core clock insertion is at most 5.1 ns from core_clk to any flop or SRAM, of which at
most 2.7 ns inside a partition, and skew at most 0.7 ns over all levels. Every sink is
aimed at about 4.0 ns at the slow corner, about 2.0 ns of it inside the partition.

Power
-----

Static drop must stay within 2% at 1.25 times the full-load power. At the workload's
own power the levels together must stay within 2% / 1.25 = 1.6%, shared as 1.0% for
the top and 0.6% for a partition, because their drops add. Decap is at least 5% of the
cell area at each level.

Test
----

Every flop is a scan flop. A partition has four chains and passes them through the top
whole. The top has ten chains of its own, 26 in all at its scan ports, with lengths
within 10% of the longest. A chain stays in one clock domain and crosses to another
only through a lockup latch. Clock gates are sg13g2_slgcp_1 behind ``clock_gate``, with
the test enable on scan_en.

RTL freeze
----------

The RTL was frozen at commit 65f303d (three MAC lanes, 26 scan ports). The first whole
sign-off of the top then called for one change: its crossing check found the core
reset synchronizer's first stage feeding two flops, and the synchronizer became a plain
two-flop chain ahead of the quiet and reset flops (commit 69a032e, at which the RTL is
frozen now). A later RTL change needs a reason from a report, a review or a failing
test, and is recorded in runs/.

Release 1.1
-----------

Release 1.1 is a metal-only revision of release 1.0. It adds PCTRL.notch_hold to the
partition and reads 0x43484E02 from the top's ID. Every cell of 1.0 keeps its master
and its place, fill and decap included, and the front-end layers, TopMetal1, TopMetal2
and the supply grid stay as they are, so only Metal1 to Metal5 and their vias change.
The partition change takes two spare flops (PCTRL.notch_hold and the channel's copy of
it), three mux2 (the bit's load, the copy's load and the read-back) and a nor2 with an
inverter for the wider hold of a. The partition is changed once and placed four times,
with its pins, outline and pin order unchanged.

Release 1.0 differs in two places: PCTRL bit 17 reads 0 and ignores writes, and ID reads
0x43484E01. The repository keeps the 1.0 RTL, model and bench. The 1.1 changes to them
are patches in eco/, which make applies to a copy of the sources (eco/patch.mk), and
the bench cases of that copy are generated there by its patched model.

Release 1.2: the 130 MHz grade
------------------------------

Release 1.2 is a faster speed grade of release 1.0: the same RTL, function and ID
(0x43484E01, no notch_hold), MAC_LANES 3, the same partition and top outlines, pins and
pin orders, with core_clk at 130 MHz. It is a 130 MHz build of release 1.0, not a
successor of release 1.1. dc_clk, rg_clk and the scan shift clock belong to the
down-converter, the host and the tester and do not change.

.. list-table::
   :header-rows: 1

   * - quantity
     - 115 MHz (releases 1.0, 1.1)
     - 130 MHz (release 1.2)
   * - core_clk period, setup uncertainty (3%)
     - 8.695 ns, 0.261 ns
     - 7.692 ns, 0.231 ns
   * - dc_clk, rg_clk, shift clock
     - 19.531, 40, 50 ns
     - unchanged
   * - core cycles per frame (40 us)
     - 4,600
     - 5,200
   * - core cycles per channel sample of a partition (625 ns)
     - 72
     - 81
   * - core cycles per input sample
     - 35.9
     - 40.6
   * - rg_clk cycle in core cycles
     - 4.6
     - 5.2
   * - dc_clk cycle in core cycles
     - 2.25
     - 2.54
   * - partition input and output delay, 65% of the period
     - 5.652 ns
     - 5.000 ns
   * - partition's own side of each port, period less 65%
     - 3.04 ns
     - 2.69 ns
   * - dm_* budget outside, and left inside the top (period less uncertainty less 4.3 ns)
     - 4.3 ns, 4.13 ns
     - 4.3 ns, 3.16 ns
   * - core_rst_n, scan_en, scan_in and scan_out, 40% of the period
     - 3.478 ns
     - 3.077 ns
   * - bound of each crossing between core_clk and dc_clk or rg_clk (one core period)
     - 8.695 ns
     - 7.692 ns

The cycle budgets do not change: a channel interval of at most 64 cycles, at most 60
cycles from a window-completing bin at the port to the last weight write, and 4,600
cycles of work per frame, with 5,200 available at 130 MHz. The constraints derive every
figure of the table above from the period, which the flow and the sign-off give them;
1.0's constraints therefore give exactly 1.0's figures.

SRAM read margin. Read data is registered at the macros' pins by scan flops
(sg13g2_sdfrbp_1, 0.351 ns of setup at 0.1 ns slews at the slow corner). The table
gives each macro's clock to DOUT at the slow corner at 0.1 ns clock slew and 5 fF, the
same with the 5% late derate, and what is left of the period for the route from DOUT to
the capture flop and for OCV on the unshared clock branches of the macro and its flop
(period less setup uncertainty, derated clock to DOUT and setup). checks/sram_read_margin.py
computes it from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - macro (use)
     - clock to DOUT, derated
     - margin at 115 MHz
     - margin at 130 MHz
   * - RM_IHPSG13_1P_256x48 (partition notch state)
     - 5.308 ns, 5.573 ns
     - 2.510 ns
     - 1.537 ns
   * - RM_IHPSG13_1P_512x16 (PFB coefficients)
     - 6.297 ns, 6.612 ns
     - 1.472 ns
     - 0.499 ns
   * - RM_IHPSG13_1P_512x32 (PFB history, partition references)
     - 6.429 ns, 6.750 ns
     - 1.333 ns
     - 0.360 ns
   * - RM_IHPSG13_1P_512x64 (partition weights)
     - 6.464 ns, 6.787 ns
     - 1.296 ns
     - 0.323 ns
   * - RM_IHPSG13_2P_512x32 (frame buffer, ports A and B)
     - 6.603 ns, 6.933 ns
     - 1.150 ns
     - 0.177 ns

At 130 MHz the frame buffer leaves 0.18 ns, so each macro and the flops that capture
its read data share the clock tree down to a late branch, where the reconvergence
credit takes back the derate of the shared part, and the capture flops stand against
the macro's pin edge. A macro's clock may come earlier than its capture flops' only
within the 0.7 ns skew target and within the slack of the macro's own input paths: its
ADDR, DIN and BM pins have setup to spare, but MEN, WEN and REN need +0.31 to +0.85 ns of
setup at the slow corner and carry the dealer's port-A slot and the FFT's schedule, so
they are budgeted with the read paths.

Every other target of release 1.0 holds as it is: setup at the slow corner with 5% OCV,
hold at the fast corner and at least +20 ps in the flat timing of the top, the port
budgets above, clock insertion at most 5.1 ns (2.7 ns in a partition) and skew 0.7 ns,
2:1 partitions at 52%, channels of at most 40 um, static drop, decap, spare cells, chain
balance, antenna, fill and density, DRC and LVS on the filled, merged GDS. An RTL change
for the grade would enter only through a define that the grade's design file and flow
pass to synthesis, equivalence and simulation, with every output bit-exact and every
cycle budget kept; without the define the sources elaborate exactly as release 1.0.
The grade's ID is release 1.0's, so it does not tell the grades apart.

Release 1.2.1 changes only the strip's supply grid. The top joins each partition's
TopMetal1 supply straps to the strip's TopMetal1 strap of the same net by a short
TopMetal2 bridge, and only where that strap lies within 20 um. With the strip's straps
20 um off the core edge at a 60 um pitch, partition 2's straps lie 28 to 32 um from them,
so the strip under it was fed only from its neighbours. The grade puts the strip's straps
42.56 um off the core edge, which brings every partition's straps within 5.8 to 17.8 um
of one and gives all 196 a bridge. The TopMetal2 straps, the top's supply pins and the
taps stay as they are. Releases 1.0 and 1.1 keep their grid.

Verification
------------

The reference model writes the bench's stimuli and expected outputs into tests/cases/.
The self-checking top-level bench compares every output sample of every bin with the
model, in order within each bin, and starts every run from random memory contents.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - line rate, all 256 channels adapting, FFT running; prints
       ``FIGURE channel_interval_cycles``, the mean spacing of one partition's outputs
       while it is backlogged within a frame (at most 64), and gives the activity for
       power
   * - registers
     - register reads and writes during traffic, with the outcomes of the interface
       specification
   * - backpressure
     - dm_ready low long enough to skip a frame; SKIPS and the outputs against the
       model with that frame skipped
   * - core, dc and rg reset
     - each reset alone in mid-traffic, with a sample and a register access in the first
       cycle after it ends
   * - tones
     - tones and a 25 kHz carrier across two bins, with a neighbour excluded
   * - skip_one
     - a stall that skips exactly one frame, so that frames keep their order
   * - overflow
     - a burst during the history clear after a core reset fills the input FIFO; DROPS
   * - saturation
     - full-scale input that saturates branch sums, powers, references and the estimate
   * - notch_shift
     - a PCTRL write that reaches a partition in the middle of a channel
   * - notch_hold
     - release 1.1: notch_hold set in traffic, a held while W adapts, against freeze and
       notch_bypass, its read-back and reset value, and a core reset with it set
