# Reference model self-test
import argparse
import filecmp
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
sys.path.insert(0, MODEL_DIR)
import feq_model as model  # noqa: E402


def random_samples(count, seed, bits=model.SAMPLE_BITS):
    generator = np.random.default_rng(seed)
    return [int(v) for v in generator.integers(-(1 << (bits - 1)), 1 << (bits - 1), count)]


def tone(bin_index, amplitude, phase=0):
    return [model.round_half_away(amplitude * math.cos(2 * math.pi * bin_index * n / 512 + phase))
            for n in range(512)]


def float_fir(samples, coeffs):
    """Full-length convolution in floats, rounded half up and saturated."""
    depth = len(coeffs) - 1
    kernel = np.array(coeffs[:0:-1] + coeffs, dtype=np.float64)
    padded = np.concatenate([np.zeros(2 * depth), np.array(samples, dtype=np.float64)])
    acc = np.convolve(padded, kernel[::-1], mode="valid")
    return [int(v) for v in np.clip(np.floor(acc / 512 + 0.5), -2048, 2047)]


# Cosine table

def test_cosine_table():
    full = model.cosine_table_full()
    assert [model.cosine(m) for m in range(512)] == full, "quarter-wave form differs"
    assert full[0] == 32767 and full[128] == 0 and full[256] == -32767
    for m in range(512):
        exact = 32767 * math.cos(2 * math.pi * m / 512)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, "near tie at %d" % m
        assert abs(full[m] - exact) <= 0.5
    for m in range(512):
        assert model.SIN[m] == model.round_half_away(32767 * math.sin(2 * math.pi * m / 512))


# Filter

def test_identity_and_bypass():
    samples = random_samples(4096, 1)
    for taps in model.VALID_TAPS:
        half = model.half_taps(taps)
        depth = half - 1
        identity = [model.COEFF_ONE] + [0] * depth
        out = model.fir_stream(samples, identity)
        expected = [2 * (samples[n - depth] if n >= depth else 0) for n in range(4096)]
        assert out == expected, "identity at TAPS=%d" % taps
        bypass, markers = model.fir_schedule(samples, half, {0: {"bypass": True}})
        assert bypass == expected, "bypass at TAPS=%d" % taps


def test_fir_against_convolution():
    samples = random_samples(4096, 2)
    generator = np.random.default_rng(3)
    for taps in model.VALID_TAPS:
        half = model.half_taps(taps)
        for trial in range(20):
            spread = [2048, 512, 64][trial % 3]
            coeffs = [int(v) for v in generator.integers(-spread, spread, half)]
            assert model.fir_stream(samples, coeffs) == float_fir(samples, coeffs), \
                "TAPS=%d set %s" % (taps, coeffs)


def test_fir_periodic():
    period = random_samples(512, 4)
    coeffs = [900, -120, 40, -8]
    long_out = model.fir_stream(period * 3, coeffs)
    assert model.fir_periodic(period, coeffs) == long_out[1024:1536]


def test_fir_saturates():
    samples = [511, -512] * 64
    out = model.fir_stream(samples, [2047, -2048, 2047, -2048])
    assert max(out[8:]) == 2047 and min(out[8:]) == -2048


def test_clip_boundaries():
    # Flat inputs whose rounded output lands just inside or just outside each limit
    cases = [(-512, [2046, 1, 0, 0], -2048, -2048, False),
             (-512, [2047, 1, 0, 0], -2049, -2048, True),
             (511, [2047, 2, 0, 0], 2047, 2047, False),
             (511, [2046, 3, 0, 0], 2048, 2047, True)]
    for level, coeffs, rounded, output, clipped in cases:
        samples = [level] * 32
        assert model.fir_unsaturated([level] * 7, coeffs) == rounded, (level, coeffs)
        assert model.fir_stream(samples, coeffs)[8:] == [output] * 24, (level, coeffs)
        assert model.fir_stream_clips(samples, coeffs)[8:] == [clipped] * 24, (level, coeffs)


def test_clip_flags():
    samples = random_samples(2048, 12)
    half = 4
    hot = [1536, 512, 256, 0]
    events = {0: {"taps": hot}, 100: {"bypass": True}, 200: {"bypass": False}}
    out, markers, clips = model.fir_schedule(samples, half, events, with_clips=True)
    per_sample = model.fir_stream_clips(samples, hot)
    for cycle in range(len(samples) // 4):
        expected = any(per_sample[4 * cycle:4 * cycle + 4]) and not 100 <= cycle < 200
        assert clips[cycle] == int(expected), cycle
    assert 0 < sum(clips[:100]) < 100, sum(clips[:100])
    assert any(sum(per_sample[4 * c:4 * c + 4]) == 1 and clips[c] for c in range(100))
    for cycle in range(len(samples) // 4):
        if clips[cycle]:
            assert any(v in (2047, -2048) for v in out[4 * cycle:4 * cycle + 4]), cycle
    _, _, identity = model.fir_schedule(samples, half, {}, with_clips=True)
    extreme = [2047, 2047, -2048, 2047]
    _, _, bypassed = model.fir_schedule(samples, half, {0: {"taps": extreme, "bypass": True}}, with_clips=True)
    assert sum(identity) == 0 and sum(bypassed) == 0


def test_clip_counter():
    # Each half stops at 0xFFFF
    counts = model.clip_counts([1] * 70000)
    assert counts[65533] == 0xFFFE and counts[65534] == 0xFFFF and counts[-1] == 0xFFFF

    # A write larger than the count stops at 0
    assert model.clip_count_update(5, 0, 9) == 0
    assert model.clip_count_update(5, 1, 6) == 0
    assert model.clip_count_update(5, 0, 5) == 0

    # A clip in the cycle of the subtraction is counted: count + 1 - V, held in range
    assert model.clip_count_update(10, 1, 4) == 7
    assert model.clip_count_update(0xFFFF, 1, 1) == 0xFFFF
    assert model.clip_count_update(0xFFFF, 1, 0xFFFF) == 1
    assert model.clip_count_update(0, 1, 1) == 0

    # Read, a burst, then write back the value read: the burst remains
    clips = [1, 0, 1, 1, 0] + [1] * 20 + [0, 1, 0, 1] + [0] * 6
    read = model.clip_counts(clips)[4]
    after = model.clip_counts(clips, {31: read})
    assert read == 3 and after[-1] == 22

    # Halves of the register
    assert model.clip_cnt_word(5, 3) == 0x00030005
    assert model.clip_cnt_subtrahends(0xFFFF0001) == (1, 0xFFFF)


def test_marker_rule():
    samples = random_samples(400, 5)
    half = 4
    taps = [1100, -50, 10, 0]
    cases = [
        ({10: {"taps": taps}}, [10]),
        ({10: {"bypass": True}, 20: {"taps": taps}, 30: {"bypass": False}}, [10, 30]),
        ({10: {"bypass": True, "taps": taps}}, [10]),
        ({10: {"taps": taps}, 11: {"taps": taps}}, [10, 11]),
        ({10: {"bypass": True}, 12: {"bypass": True}, 15: {"bypass": False, "taps": taps}}, [10, 15]),
    ]
    for events, expected in cases:
        out, markers = model.fir_schedule(samples, half, events)
        assert [j for j, m in enumerate(markers) if m] == expected, events
    out, _ = model.fir_schedule(samples, half, {10: {"taps": taps}})
    new = model.fir_stream(samples, taps)
    old = [2 * (samples[n - 3] if n >= 3 else 0) for n in range(400)]
    assert out[:40] == old[:40] and out[40:] == new[40:]


# Booth recoding

def test_booth():
    for pattern in range(4096):
        coeff = model.to_signed(pattern, 12)
        word = model.booth_word(coeff)
        assert model.booth_value(word) == coeff, coeff
        for j in range(6):
            digit = (word >> (3 * j)) & 7
            bits = (pattern << 1) & 0x1FFF
            value = -2 * ((bits >> (2 * j + 2)) & 1) + ((bits >> (2 * j + 1)) & 1) + ((bits >> (2 * j)) & 1)
            neg, two, one = digit >> 2, (digit >> 1) & 1, digit & 1
            assert (1 - 2 * neg) * (one + 2 * two) == value
            assert not (two and one)
            assert not (value == 0 and neg)
    assert model.active_bank_word([1024, 0, 0, 0]) == model.booth_word(1024)


# Snapshot

def test_snapshot_packing():
    samples = random_samples(512, 6, bits=12)
    words_x0, words_x1 = model.pack_snapshot(samples)
    assert len(words_x0) == 64 and len(words_x1) == 64
    assert model.unpack_snapshot(words_x0, words_x1) == samples
    assert (words_x1[0] & 0xFFFF) == (samples[256] & 0xFFFF)
    assert ((words_x0[1] >> 48) & 0xFFFF) == (samples[7] & 0xFFFF)


def test_snapshot_alignment():
    first_edge = 2
    frame_zero_edge = 1
    output_edge = first_edge + 7
    assert (output_edge - frame_zero_edge) % model.FRAME_CYCLES == 8
    est_reset_release = 11
    capture_edge = frame_zero_edge
    while capture_edge <= max(output_edge, est_reset_release):
        capture_edge += model.FRAME_CYCLES
    start = 4 * (capture_edge - output_edge)
    assert start == model.SNAPSHOT_START == 480
    period = random_samples(512, 7)
    coeffs = [1000, -100, 30, -5]
    stream = model.fir_stream(period * 4, coeffs)
    window = model.snapshot_window(model.fir_periodic(period, coeffs))
    for i in range(3):
        assert stream[start + 512 * i:start + 512 * (i + 1)] == window


# Spectrum

def test_fft_against_float():
    generator = np.random.default_rng(8)
    for trial in range(10):
        samples = [int(v) for v in generator.integers(-1500, 1500, 512)]
        z = model.fft_input(samples)
        result = np.array([complex(*v) for v in model.fft256(z)])
        reference = np.fft.fft(np.array([complex(*v) for v in z])) / 256
        error = np.max(np.abs(result - reference))
        assert error < 4.0, "FFT error %.2f" % error


def test_split_against_float():
    generator = np.random.default_rng(9)
    for trial in range(10):
        samples = [int(v) for v in generator.integers(-1500, 1500, 512)]
        powers, spectrum = model.split_power(model.fft256(model.fft_input(samples)))
        result = np.array([complex(*v) for v in spectrum])
        reference = np.fft.fft(np.array(samples, dtype=np.float64))[:256] / 32
        error = np.max(np.abs(result - reference))
        assert error < 6.0, "split error %.2f" % error
        assert all(p == min(int(v.real) ** 2 + int(v.imag) ** 2, 2 ** 32 - 1)
                   for p, v in zip(powers, result))


def test_tone_peak():
    for bin_index in (1, 17, 64, 100, 128, 200, 255):
        samples = tone(bin_index, 1000, 0.3)
        powers = model.power_spectrum(samples)
        peak = max(range(256), key=lambda k: powers[k])
        assert peak == bin_index, (bin_index, peak)
        expected = (8 * 1000) ** 2
        assert abs(powers[peak] - expected) < 0.01 * expected


def test_power_bound():
    # The largest |X|^2 that 16-bit FFT words can give stays below 2^32 - 1,
    # so the clamp of P[k] never acts.
    largest = 0
    extremes = (-32768, 32767)
    for k in (0, 1, 2, 127, 128, 254, 255):
        m = (256 - k) % 256
        for ar in extremes:
            for ai in extremes:
                for br in extremes:
                    for bi in extremes:
                        spectrum = [(0, 0)] * 256
                        spectrum[k] = (ar, ai)
                        if m != k:
                            spectrum[m] = (br, bi)
                        largest = max(largest, model.split_power(spectrum)[0][k])
    assert largest < 2 ** 32 - 1, largest
    assert max(model.power_spectrum([2047] * 512)) == (8 * 2047 * 2) ** 2


# Averager

def test_averager():
    assert model.average_update(123, 1000, 2, True) == 1000
    assert model.average_update(1000, 0, 2, False) == 750
    assert model.average_update(1000, 3, 3, False) == 1000 + ((3 - 1000) >> 3)
    assert model.average_update(7, 8, 4, False) == 7
    assert model.average_update(8, 7, 4, False) == 7
    settings = model.Settings(avg_shift=1, spectra=3)
    assert model.average_spectra([10, 20], settings) == [10, 20]


# Adaptation

def test_flat_at_target_holds():
    settings = model.Settings(target=50000, deadband=3)
    averages = [50000] * 256
    decisions, stepped, coeffs, kept = model.adaptation_step(
        averages, [model.GAIN_ONE] * 256, settings, 4)
    assert decisions == [0] * 16
    assert stepped == [model.GAIN_ONE] * 256
    assert coeffs == [1024, 0, 0, 0]


def test_band_decisions():
    settings = model.Settings(target=1000, deadband=2, band_mask=0x7FFF)
    target = 16 * 1000
    margin = target >> 2
    bands = [target + margin, target + margin + 1, target - margin, target - margin - 1,
             target, 0, 10 ** 9] + [target] * 8 + [0]
    averages = []
    for power in bands:
        averages += [power // 16] * 15 + [power - 15 * (power // 16)]
    decisions = model.band_decisions(averages, settings)
    assert decisions == [0, -1, 0, 1, 0, 1, -1] + [0] * 8 + [0], decisions


def test_gain_step_and_clamp():
    gains = [8192, 8200, 16384, 32767, 32000, 16384] + [16384] * 250
    decisions = [-1] + [1] * 15
    stepped = model.step_gains(gains, decisions)
    assert stepped[:3] == [8192, 8192, 16384 - 512]
    decisions = [1] * 16
    stepped = model.step_gains(gains, decisions)
    assert stepped[:6] == [8192 + 256, 8200 + 256, 16384 + 512, 32767, 32767, 16384 + 512]


def test_synthesis_against_float():
    generator = np.random.default_rng(10)
    for half in (3, 4, 5, 6):
        for trial in range(5):
            gains = [int(v) for v in generator.integers(8192, 32768, 256)]
            coeffs = model.synthesize_taps(gains, half)
            for d in range(half):
                weighted = [g * model.COS[(d * k) % 512] for k, g in enumerate(gains)]
                edge = gains[255] * model.COS[(d * 256) % 512]
                exact = (2 * sum(weighted) - weighted[0] + edge) / 2 ** 28
                assert coeffs[d] == max(min(math.floor(exact + 0.5), 2047), -2048)


def test_realized_gains():
    assert model.realized_gains([1024, 0, 0, 0]) == [model.GAIN_ONE] * 256
    assert model.realized_gains([2047, 0, 0, 0]) == [32751] * 256
    assert model.realized_gains([300, 0, 0, 0]) == [model.GAIN_MIN] * 256
    coeffs = [1000, -60, 12, -3]
    for k, gain in enumerate(model.realized_gains(coeffs)):
        w = math.pi * k / 256
        response = coeffs[0] + 2 * sum(coeffs[d] * math.cos(d * w) for d in range(1, 4))
        assert abs(gain - 16 * response) < 2.0


def test_loop_moves_toward_target():
    generator = np.random.default_rng(11)
    period = [0.0] * 512
    for bin_index in range(1, 256):
        level = 8.0 if bin_index < 128 else 4.0
        phase = generator.uniform(0, 2 * math.pi)
        for n in range(512):
            period[n] += level * math.cos(2 * math.pi * bin_index * n / 512 + phase)
    period = [model.round_half_away(v) for v in period]
    assert max(abs(v) for v in period) < 512
    powers = model.power_spectrum(model.snapshot_window(model.fir_periodic(period, [1024, 0, 0, 0])))
    level = sum(model.band_powers(powers)) // 256
    settings = model.Settings(target=level, deadband=3, spectra=1)
    records = model.run_loop(period, 7, settings, 4)
    first = records[1]["decisions"]
    assert first[0] == -1 and first[15] == 1, first
    assert records[4]["coeffs"][1] < 0, records[4]["coeffs"]
    spread = [max(model.band_powers(r["powers"])) / min(model.band_powers(r["powers"]))
              for r in records]
    assert spread[4] < spread[0], spread


# Register words

def test_register_words():
    # Check the CTRL and STATUS words of release 2.1
    settings = model.Settings()
    reset = settings.ctrl_word(adapt_a=False, adapt_b=False)
    gated = settings.ctrl_word(adapt_a=False, adapt_b=False, gate_off=True)
    assert reset == 0x00030420, "CTRL reset 0x%08X" % reset
    assert gated == 0x000B0420, "CTRL with GATE_OFF 0x%08X" % gated
    assert settings.ctrl_word(gate_off=True) & 0x0007FFFF == settings.ctrl_word()
    status = model.status_word(clearing=True)
    assert status == 0x32000001, "STATUS after reset 0x%08X" % status
    status = model.status_word(fft_busy=True, adapt_busy=True)
    assert status == 0x32000018, "STATUS with both units busy 0x%08X" % status


# Committed cases

def test_cases_current():
    sample = os.path.join(CASES_DIR, "fir_stim_a.hex")
    assert os.path.exists(sample), "no cases in %s" % CASES_DIR
    with open(sample) as handle:
        taps = re.search(r"\(TAPS=(\d+)\)", handle.readline()).group(1)
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_cases.py"),
                        "--out", scratch, "--taps", taps],
                       check=True, stdout=subprocess.DEVNULL)
        fresh = sorted(os.listdir(scratch))
        _, mismatch, errors = filecmp.cmpfiles(CASES_DIR, scratch, fresh, shallow=False)
        assert not mismatch and not errors, "stale or missing: %s" % " ".join(mismatch + errors)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


# Mutations for showing that the checks bite

def mutate(name):
    if name == "fir-rounding":
        model.FIR_ROUND = 255
    elif name == "twiddle-sign":
        original = model.rotate

        def rotate(value, k):
            return original(value, -k)
        model.rotate = rotate
    elif name == "snapshot-start":
        model.SNAPSHOT_START = 484
    elif name == "booth-neg":
        def booth_digits(coeff):
            bits = model.to_unsigned(coeff, 12) << 1
            digits = []
            for j in range(6):
                high, mid, low = (bits >> (2 * j + 2)) & 1, (bits >> (2 * j + 1)) & 1, (bits >> (2 * j)) & 1
                two = (high & (1 - mid) & (1 - low)) | ((1 - high) & mid & low)
                digits.append((high, two, mid ^ low))
            return digits
        model.booth_digits = booth_digits
    elif name == "clip-limit":
        def fir_clipped(history, coeffs):
            value = model.fir_unsaturated(history, coeffs)
            return value >= 2047 or value <= -2048
        model.fir_clipped = fir_clipped
    elif name == "revision":
        model.REVISION = 0x20
    elif name == "gate-off-bit":
        model.GATE_OFF_BIT = 20
    elif name == "clip-order":
        def clip_count_update(count, clipped, subtract=0):
            return min(max(count - subtract, 0) + int(clipped), model.CLIP_COUNT_MAX)
        model.clip_count_update = clip_count_update
    else:
        raise SystemExit("unknown mutation %s" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", help="break the model on purpose: fir-rounding, "
                        "twiddle-sign, snapshot-start, booth-neg, clip-limit, clip-order, "
                        "revision or gate-off-bit")
    args = parser.parse_args()
    if args.mutate:
        mutate(args.mutate)
        print("model mutated: %s" % args.mutate)

    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
            continue
        passed += 1
        print("PASS %s" % test.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
