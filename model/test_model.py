"""Self-checks of the reference model against floating point and against the cases on disk."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chn_model as cm  # noqa: E402
import gen_cases as gc  # noqa: E402

SETTLED = 11


@pytest.fixture(scope="module")
def coef():
    return gc.design_prototype()


def float_bins(coef, samples, frame):
    """Same bank in floating point: branch sums, rotation, inverse DFT."""
    taps = cm.full_prototype(coef).astype(float)
    signal = np.array([complex(i, q) for i, q in samples])
    newest = cm.HOP * frame + cm.HOP - 1
    window = np.array([signal[newest - j] if newest - j >= 0 else 0 for j in range(cm.TAPS)])
    branches = (taps * window).reshape(6, cm.BINS).sum(axis=0) / 2 ** 15
    if frame % 2:
        branches = np.roll(branches, cm.BINS // 2)
    return np.fft.ifft(branches)


def integer_bins(channelizer, samples, frame):
    samples_re = np.array([s[0] for s in samples], dtype=np.int64)
    samples_im = np.array([s[1] for s in samples], dtype=np.int64)
    bins_re, bins_im = channelizer.transform(samples_re, samples_im, frame)
    return bins_re + 1j * bins_im


def tone_samples(position, amplitude, frames):
    return gc.quantize(gc.tone(frames * cm.HOP, position, amplitude, 0.3))


# arithmetic tables

def test_tables():
    assert cm.RECIP == [int(2 ** 20 / (17 + 2 * i) + 0.5) for i in range(8)]
    assert cm.TWIDDLE_C[0] == 32767 and cm.TWIDDLE_S[0] == 0
    assert cm.TWIDDLE_C[64] == 0 and cm.TWIDDLE_S[64] == 32767
    assert cm.TWIDDLE_C[32] == cm.TWIDDLE_S[32] == 23170
    assert [cm.bitrev8(b) for b in (0, 1, 2, 128, 255)] == [0, 128, 64, 1, 255]


def test_prototype(coef):
    full = cm.full_prototype(coef)
    assert len(coef) == 768 and all(-32768 <= c < 32768 for c in coef)
    assert np.array_equal(full, full[::-1])
    assert np.abs(full).reshape(6, cm.BINS).sum(axis=0).max() < 32768
    assert 0.25 <= full.sum() / 2 ** 23 <= 0.5


# filter bank and FFT

def test_fft_matches_float():
    rng = np.random.default_rng(5)
    for _ in range(20):
        words = rng.integers(-16384, 16384, (2, cm.BINS))
        x_re, x_im = cm.fft_in_place(words[0], words[1])
        bins = x_re[cm.BIT_REVERSED] + 1j * x_im[cm.BIT_REVERSED]
        reference = np.fft.ifft(words[0] + 1j * words[1])
        # every stage's half-up rounding adds about 0.25 LSB to the sums, so bin 0 can be 2 LSB high
        assert np.max(np.abs(bins - reference)) < 5


def test_bank_matches_float(coef):
    samples = gc.workload_stimulus(14 * cm.HOP, seed=77)
    channelizer = cm.Channelizer(coef)
    for frame in (2, 7, SETTLED, 12, 13):
        error = integer_bins(channelizer, samples, frame) - float_bins(coef, samples, frame)
        assert np.max(np.abs(error)) < 6, f"frame {frame}"


@pytest.mark.parametrize("bin_index", [0, 5, 6, 77, 128, 201, 255])
def test_tone_at_baseband(coef, bin_index):
    amplitude = 8192
    samples = tone_samples(bin_index, amplitude, 14)
    channelizer = cm.Channelizer(coef)
    values = []
    for frame in range(SETTLED, 14):
        bins = integer_bins(channelizer, samples, frame)
        assert np.argmax(np.abs(bins)) == bin_index
        assert abs(abs(bins[bin_index]) / amplitude - 0.5) < 0.01
        neighbours = np.abs(bins[[(bin_index - 1) % cm.BINS, (bin_index + 1) % cm.BINS]])
        others = np.delete(np.abs(bins), [(bin_index + d) % cm.BINS for d in (-1, 0, 1)])
        assert neighbours.max() < amplitude * 0.03
        assert others.max() < amplitude * 1e-3
        values.append(bins[bin_index])
    phases = np.angle(np.array(values[1:]) / np.array(values[:-1]))
    assert np.max(np.abs(phases)) < 0.01, f"phase steps {phases}"


@pytest.mark.parametrize("position", [40.3, 41.3, 99.7])
def test_leakage_sign(coef, position):
    """A tone between two bins is coherent in both once the lower one is multiplied by (-1)^m."""
    samples = tone_samples(position, 8192, 15)
    channelizer = cm.Channelizer(coef)
    lower = int(np.floor(position))
    ratios = []
    for frame in range(SETTLED, 15):
        bins = integer_bins(channelizer, samples, frame)
        ratios.append(bins[lower + 1] / (bins[lower] * (-1) ** frame))
    assert np.max(np.abs(np.array(ratios) - ratios[0])) < 0.01 * abs(ratios[0])


# canceller

def test_step_approximates_division():
    for p_ref in (1, 2, 3, 17, 100, 1000, 4097, 65535, 131071):
        k = p_ref.bit_length() - 1
        f3 = ((p_ref << 3) >> k) & 7
        ratio = cm.RECIP[f3] / 2 ** k / (2 ** 16 / p_ref)
        assert 0.94 < ratio < 1.07, p_ref


def test_canceller_removes_leakage(coef):
    records, _ = gc.run_case(coef, gc.tones_case(24))
    for row in gc.tones_report(records):
        if row["kind"] == "leak":
            assert row["change"] < -20, row
        if row["kind"] == "tone":
            assert abs(row["change"]) < 0.5, row


def test_freeze_passes_bins(coef):
    case = next(case for case in gc.build_cases() if case["name"] == "registers")
    records, _ = gc.run_case(coef, case)
    for record in records:
        for b in range(64, 128):
            assert cm.unpack(record["outputs"][b]) == (int(record["bins"][0][b]), int(record["bins"][1][b]))


def test_saturation_case(coef):
    """Bin 0 reaches (-32768, -32768) and the frozen channel above it saturates est both ways."""
    records, _ = gc.run_case(coef, gc.saturation_case())
    for record in records[9:]:
        assert int(record["bins"][0][0]) == int(record["bins"][1][0]) == -32768
        assert not np.any(record["bins"][0][1:]) and not np.any(record["bins"][1][1:])
    estimates = [item["est"] for record in records for item in record["traces"][0] if item["channel"] == 1]
    assert (32767, 32767) in estimates and (-32768, -32768) in estimates


def test_pctrl_change_confined(coef):
    gc.check_pctrl_change(coef, gc.notch_shift_case())


def test_partition_registers():
    partition = cm.Partition(0)
    partition.write_register(0x400 + 2 * 8 + 1, 0x0060)
    partition.write_register(0x400 + 2 * 8, 0x12345678)
    assert partition.notch[8] == (0x60 << 32) | 0x12345678
    assert partition.read_register(0x400 + 2 * 8 + 1) == 0x0060
    partition.write_register(0x800 + 2 * 9, 0x80000001)
    partition.write_register(0x800 + 2 * 9 + 1, 0x7FFFFFFF)
    assert partition.weight[9] == 0x800000017FFFFFFF
    partition.write_register(0x000, 0xFFFFFFFF)
    assert partition.read_register(0x000) == 0x00011F1F


# cases on disk

def test_cases_are_current(coef, tmp_path):
    for case in gc.build_cases():
        records, segment_frames = gc.run_case(coef, case)
        gc.write_case(str(tmp_path / case["name"]), coef, case, records, segment_frames)
        for name in ("coef.hex", "setup.hex", "samples.hex", "expect.hex", "readback.hex", "meta.hex"):
            with open(tmp_path / case["name"] / name, "rb") as fresh:
                with open(os.path.join(gc.ROOT, "tests", "cases", case["name"], name), "rb") as stored:
                    assert fresh.read() == stored.read(), f"{case['name']}/{name}"


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//")
    return [int(line, 16) for line in lines[1:]]


def test_case_meta():
    total = 0
    for case in ("workload", "registers", "backpressure", "reset_dc", "reset_core", "reset_rg", "tones", "skip_one",
                 "overflow", "saturation", "notch_shift"):
        directory = os.path.join(gc.ROOT, "tests", "cases", case)
        meta = read_hex(os.path.join(directory, "meta.hex"))
        assert len(meta) == 16
        assert len(read_hex(os.path.join(directory, "samples.hex"))) == meta[0]
        assert len(read_hex(os.path.join(directory, "expect.hex"))) == 256 * meta[1]
        assert len(read_hex(os.path.join(directory, "setup.hex"))) == meta[2]
        assert len(read_hex(os.path.join(directory, "coef.hex"))) == 768
        assert len(read_hex(os.path.join(directory, "readback.hex"))) == meta[12]
        if case == "notch_shift":
            assert meta[13] != 0 and (meta[14] >> 16) + 1 < meta[1]
        else:
            assert meta[13:] == [0, 0, 0]
        assert meta[1] + meta[5] == meta[9]
        total += sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    assert total < 2_000_000
