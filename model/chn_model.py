"""Bit-exact reference model of the channelizer: polyphase filter bank, FFT, bin dealer and canceller partitions."""

import numpy as np

BINS = 256
HOP = 128
TAPS = 1536
STORED_TAPS = 768
PARTITIONS = 4
CHANNELS = 64
LANE_BINS = 66
FIFO_WORDS = 16

PCTRL_RESET = 0x00001005
RECIP = [61681, 55188, 49932, 45590, 41943, 38836, 36158, 33825]

NOTCH_BYPASS = 1 << 36
EXCLUDE_LO = 1 << 37
EXCLUDE_HI = 1 << 38
CONTROL_MASK = 0xFFF << 36


# fixed-point helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def bitrev8(index):
    return int(f"{index:08b}"[::-1], 2)


def sat_array(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


# twiddles

def round_half_away(value):
    magnitude = int(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddles():
    cosines = [round_half_away(32767 * np.cos(2 * np.pi * e / BINS)) for e in range(BINS // 2)]
    sines = [round_half_away(32767 * np.sin(2 * np.pi * e / BINS)) for e in range(BINS // 2)]
    return np.array(cosines, dtype=np.int64), np.array(sines, dtype=np.int64)


TWIDDLE_C, TWIDDLE_S = twiddles()
BIT_REVERSED = np.array([bitrev8(b) for b in range(BINS)])


# polyphase filter

def full_prototype(coef):
    """Expand the 768 stored coefficients to the 1536 taps, indexed by age."""
    coef = np.asarray(coef, dtype=np.int64)
    ages = np.arange(TAPS)
    return coef[np.minimum(ages, TAPS - 1 - ages)]


def branch_sums(taps, samples_re, samples_im, frame):
    """Branch sums v[k] of frame m (k = 0..255), before the rotation."""
    newest = HOP * frame + HOP - 1
    ages = np.arange(TAPS)
    times = newest - ages
    valid = times >= 0
    window_re = np.where(valid, samples_re[np.maximum(times, 0)], 0)
    window_im = np.where(valid, samples_im[np.maximum(times, 0)], 0)
    sum_re = (taps * window_re).reshape(6, BINS).sum(axis=0)
    sum_im = (taps * window_im).reshape(6, BINS).sum(axis=0)
    return sat_array(rnd(sum_re, 15), 16), sat_array(rnd(sum_im, 15), 16)


def rotate(values, frame, enabled=True):
    """Frame-buffer word order: v[k] lands in word k xor 128 for odd frames."""
    if enabled and frame % 2:
        return np.roll(values, BINS // 2)
    return values.copy()


# FFT

def fft_in_place(words_re, words_im):
    """Radix-2 DIF with 1/2 per stage; natural order in, bit-reversed order out."""
    x_re = np.array(words_re, dtype=np.int64)
    x_im = np.array(words_im, dtype=np.int64)
    indices = np.arange(BINS)
    for stage in range(8):
        span = 128 >> stage
        top = indices[(indices & span) == 0]
        bottom = top + span
        exponent = (top % span) << stage
        cosine = TWIDDLE_C[exponent]
        sine = TWIDDLE_S[exponent]

        diff_re = x_re[top] - x_re[bottom]
        diff_im = x_im[top] - x_im[bottom]
        x_re[top] = (x_re[top] + x_re[bottom] + 1) >> 1
        x_im[top] = (x_im[top] + x_im[bottom] + 1) >> 1
        x_re[bottom] = sat_array(rnd(diff_re * cosine - diff_im * sine, 16), 16)
        x_im[bottom] = sat_array(rnd(diff_re * sine + diff_im * cosine, 16), 16)
    return x_re, x_im


def lane_bins(partition):
    """Bins dealt to lane p, in position order 0..65."""
    return [(CHANNELS * partition - 1 + position) % BINS for position in range(LANE_BINS)]


# canceller partition

class Partition:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.pctrl = PCTRL_RESET
        self.frames_received = 0
        self.ref = [0] * 512
        self.notch = [0] * 256
        self.weight = [0] * 512

    # registers

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == 0x000:
            self.pctrl = data & 0x00011F1F
        elif 0x200 <= address < 0x400:
            self.ref[address - 0x200] = data
        elif 0x400 <= address < 0x600:
            word, high = divmod(address - 0x400, 2)
            if high:
                self.notch[word] = (self.notch[word] & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
            else:
                self.notch[word] = (self.notch[word] & (0xFFFF << 32)) | data
        elif 0x800 <= address < 0xC00:
            word, high = divmod(address - 0x800, 2)
            if high:
                self.weight[word] = (self.weight[word] & (0xFFFFFFFF << 32)) | data
            else:
                self.weight[word] = (self.weight[word] & 0xFFFFFFFF) | (data << 32)

    def read_register(self, address):
        if address == 0x000:
            return self.pctrl
        if address == 0x001:
            return 1 | ((self.frames_received & 0xFFFF) << 16)
        if 0x200 <= address < 0x400:
            return self.ref[address - 0x200]
        if 0x400 <= address < 0x600:
            word, high = divmod(address - 0x400, 2)
            return (self.notch[word] >> 32) & 0xFFFF if high else self.notch[word] & 0xFFFFFFFF
        if 0x800 <= address < 0xC00:
            word, high = divmod(address - 0x800, 2)
            return self.weight[word] & 0xFFFFFFFF if high else (self.weight[word] >> 32) & 0xFFFFFFFF
        return 0

    # data path

    def receive_frame(self, words, parity, trace=None):
        """Take the 66 packed bins of one frame; return the 64 packed outputs e."""
        outputs = []
        for position, word in enumerate(words):
            if position == 0:
                self.frames_received = (self.frames_received + 1) & 0xFFFF
            slot = self.frames_received & 3
            re, im = unpack(word)
            if parity:
                re, im = sat(-re, 16), sat(-im, 16)
            self.ref[4 * position + slot] = pack(re, im)
            if position >= 2:
                channel = position - 2
                outputs.append(self.channel(channel, words, trace))
        return outputs

    def channel(self, channel, words, trace):
        mu_shift = self.pctrl & 0x1F
        notch_shift = (self.pctrl >> 8) & 0x1F
        freeze = (self.pctrl >> 16) & 1
        slot = self.frames_received & 3
        own = channel + 1

        s = unpack(words[own])
        lo = unpack(words[own - 1])
        hi = unpack(words[own + 1])

        # state words
        word0 = self.notch[4 * channel]
        bypass = bool(word0 & NOTCH_BYPASS)
        exclude_lo = bool(word0 & EXCLUDE_LO)
        exclude_hi = bool(word0 & EXCLUDE_HI)
        a_re = signed(word0 >> 18, 18)
        a_im = signed(word0, 18)
        s_prev = unpack(self.notch[4 * channel + 1])
        y_prev = unpack(self.notch[4 * channel + 2])
        word3 = self.notch[4 * channel + 3]
        p_own = (word3 >> 32) & 0xFFFF
        p_lo = (word3 >> 16) & 0xFFFF
        p_hi = word3 & 0xFFFF

        refs = []
        for side, excluded in ((own - 1, exclude_lo), (own + 1, exclude_hi)):
            for age in range(4):
                word = 0 if excluded else self.ref[4 * side + ((slot - age) & 3)]
                refs.append(unpack(word))
        weights = [(signed(self.weight[8 * channel + t] >> 32, 32), signed(self.weight[8 * channel + t], 32))
                   for t in range(8)]

        # notch
        d_re = s_prev[0] - y_prev[0] + (y_prev[0] >> 4)
        d_im = s_prev[1] - y_prev[1] + (y_prev[1] >> 4)
        assert -(1 << 17) <= d_re < (1 << 17) and -(1 << 17) <= d_im < (1 << 17)
        p_re = rnd(a_re * d_re - a_im * d_im, 16)
        p_im = rnd(a_re * d_im + a_im * d_re, 16)
        if bypass:
            y = s
        else:
            y = (sat(s[0] - p_re, 16), sat(s[1] - p_im, 16))
        if not (bypass or freeze):
            a_re = sat(a_re + ((y[0] * d_re + y[1] * d_im) >> notch_shift), 18)
            a_im = sat(a_im + ((y[1] * d_re - y[0] * d_im) >> notch_shift), 18)

        # powers
        p_own = update_power(p_own, s)
        if not exclude_lo:
            p_lo = update_power(p_lo, lo)
        if not exclude_hi:
            p_hi = update_power(p_hi, hi)

        # filter
        acc_re = 0
        acc_im = 0
        for (w_re, w_im), (r_re, r_im) in zip(weights, refs):
            wf_re = w_re >> 14
            wf_im = w_im >> 14
            acc_re += wf_re * r_re - wf_im * r_im
            acc_im += wf_re * r_im + wf_im * r_re
        est = (sat(rnd(acc_re, 16), 16), sat(rnd(acc_im, 16), 16))
        e = (sat(y[0] - est[0], 16), sat(y[1] - est[1], 16))

        # step
        p_ref = (0 if exclude_lo else p_lo) + (0 if exclude_hi else p_hi) + 1
        k = p_ref.bit_length() - 1
        f3 = ((p_ref << 3) >> k) & 7
        g = RECIP[f3]
        es_re = sat((e[0] * g) >> (k + mu_shift), 18)
        es_im = sat((e[1] * g) >> (k + mu_shift), 18)

        # update
        if not freeze:
            for t, (r_re, r_im) in enumerate(refs):
                w_re, w_im = weights[t]
                w_re = sat(w_re + ((es_re * r_re + es_im * r_im) >> 1), 32)
                w_im = sat(w_im + ((es_im * r_re - es_re * r_im) >> 1), 32)
                weights[t] = (w_re, w_im)
                self.weight[8 * channel + t] = ((w_re & 0xFFFFFFFF) << 32) | (w_im & 0xFFFFFFFF)

        # write-back, control bits kept
        self.notch[4 * channel] = (word0 & CONTROL_MASK) | ((a_re & 0x3FFFF) << 18) | (a_im & 0x3FFFF)
        self.notch[4 * channel + 1] = pack(*s)
        self.notch[4 * channel + 2] = pack(*y)
        self.notch[4 * channel + 3] = (p_own << 32) | (p_lo << 16) | p_hi

        if trace is not None:
            trace.append(dict(channel=channel, s=s, lo=lo, hi=hi, y=y, est=est, e=e, e_s=(es_re, es_im),
                              p_ref=p_ref, k=k, g=g, a=(a_re, a_im), w=list(weights)))
        return pack(*e)


def update_power(power, value):
    level = min((value[0] * value[0] + value[1] * value[1]) >> 15, 65535)
    return power + ((level - power) >> 4)


# whole channelizer

class Channelizer:
    def __init__(self, coef, rotation=True):
        assert len(coef) == STORED_TAPS
        self.coef = [signed(c, 16) for c in coef]
        self.taps = full_prototype(self.coef)
        self.rotation = rotation
        self.partitions = [Partition(p) for p in range(PARTITIONS)]

    def core_reset(self):
        for partition in self.partitions:
            partition.reset()

    def write_register(self, address, data):
        if address >= 0x8000:
            partition, offset = divmod(address - 0x8000, 0x1000)
            self.partitions[partition].write_register(offset, data)
        elif 0x1000 <= address < 0x1000 + STORED_TAPS:
            self.coef[address - 0x1000] = signed(data, 16)
            self.taps = full_prototype(self.coef)

    def transform(self, samples_re, samples_im, frame, record=None):
        """Branch sums, rotation and FFT of frame m; returns bins in bin order."""
        v_re, v_im = branch_sums(self.taps, samples_re, samples_im, frame)
        u_re = rotate(v_re, frame, self.rotation)
        u_im = rotate(v_im, frame, self.rotation)
        x_re, x_im = fft_in_place(u_re, u_im)
        bins_re = x_re[BIT_REVERSED]
        bins_im = x_im[BIT_REVERSED]
        if record is not None:
            record.update(branch=(u_re, u_im), fft=(x_re, x_im), bins=(bins_re, bins_im))
        return bins_re, bins_im

    def run(self, samples, skipped=(), trace=False, writes=None):
        """Process taken samples (list of (I, Q)); returns one record per written frame.

        writes maps a frame m to the register writes made before its bins reach the partitions.
        """
        samples_re = np.array([s[0] for s in samples], dtype=np.int64)
        samples_im = np.array([s[1] for s in samples], dtype=np.int64)
        records = []
        for frame in range(len(samples) // HOP):
            for address, data in (writes or {}).get(frame, ()):
                self.write_register(address, data)
            if frame in skipped:
                continue
            record = dict(frame=frame)
            bins_re, bins_im = self.transform(samples_re, samples_im, frame, record)
            words = [pack(int(r), int(i)) for r, i in zip(bins_re, bins_im)]
            outputs = [0] * BINS
            traces = []
            for partition in self.partitions:
                channels = [] if trace else None
                lane = [words[b] for b in lane_bins(partition.index)]
                for channel, word in enumerate(partition.receive_frame(lane, frame % 2, channels)):
                    outputs[CHANNELS * partition.index + channel] = word
                traces.append(channels)
            record.update(outputs=outputs, traces=traces)
            records.append(record)
        return records
