# Quanzhou-FEQ reference model
"""Bit-exact model of the equalizer arithmetic, in integers only.

Samples are indexed by n, with n = 0 the first converter sample accepted
after reset (captured at edge R+2) and x[n] = 0 for n < 0. Output cycle j
carries y[4j] to y[4j+3].

The loop model assumes a stimulus that repeats every 512 samples from n = 0.
The output of n = 0 leaves the filter in the output cycle whose frame count
is 8, and every capture starts on an output cycle whose frame count is 0, so
a snapshot holds y[480 + 512i] to y[991 + 512i]. Every sample of that window
depends only on inputs with n >= 470, so the first snapshot after reset
already holds the steady state: sample s of any snapshot is
y_period[(SNAPSHOT_START + s) mod 512].
"""

import math

SAMPLE_BITS = 10
OUTPUT_BITS = 12
COEFF_BITS = 12
COEFF_ONE = 1024
GAIN_ONE = 16384
GAIN_MIN = 8192
GAIN_MAX = 32767
FIR_ROUND = 256
FIR_SHIFT = 9
PERIOD = 512
BINS = 256
BANDS = 16
BAND_BINS = 16
FRAME_CYCLES = 128
SNAPSHOT_START = 480
VALID_TAPS = (5, 7, 9, 11)
CLIP_COUNT_MAX = 0xFFFF
GATE_OFF_BIT = 19
REVISION = 0x32
REVISION_SHIFT = 24


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def half_taps(taps):
    if taps not in VALID_TAPS:
        raise ValueError("TAPS must be one of %s" % (VALID_TAPS,))
    return (taps + 1) // 2


# Cosine table

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def cosine_table_full():
    return [round_half_away(32767 * math.cos(2 * math.pi * m / 512))
            for m in range(512)]


QUARTER_WAVE = cosine_table_full()[:129]


def cosine(m):
    m %= 512
    if m > 256:
        m = 512 - m
    if m > 128:
        return -QUARTER_WAVE[256 - m]
    return QUARTER_WAVE[m]


def sine(m):
    return cosine((m - 128) % 512)


COS = [cosine(m) for m in range(512)]
SIN = [sine(m) for m in range(512)]


# Filter

def fir_unsaturated(history, coeffs):
    """One rounded output from the 2D+1 inputs x[n-2D] .. x[n], oldest first."""
    depth = len(coeffs) - 1
    centre = history[depth]
    acc = coeffs[0] * centre
    for d in range(1, depth + 1):
        acc += coeffs[d] * (history[depth - d] + history[depth + d])
    return (acc + FIR_ROUND) >> FIR_SHIFT


def fir_sample(history, coeffs):
    return saturate(fir_unsaturated(history, coeffs), OUTPUT_BITS)


def fir_clipped(history, coeffs):
    """True when saturation replaces the sample; 2047 and -2048 themselves pass."""
    value = fir_unsaturated(history, coeffs)
    return value != saturate(value, OUTPUT_BITS)


def fir_stream_clips(samples, coeffs):
    """Saturation flag of every sample of a stream that starts from zero history."""
    depth = len(coeffs) - 1
    padded = [0] * (2 * depth) + list(samples)
    return [fir_clipped(padded[n:n + 2 * depth + 1], coeffs)
            for n in range(len(samples))]


def fir_stream(samples, coeffs):
    """Filter a stream that starts from zero history."""
    depth = len(coeffs) - 1
    padded = [0] * (2 * depth) + list(samples)
    return [fir_sample(padded[n:n + 2 * depth + 1], coeffs)
            for n in range(len(samples))]


def fir_periodic(period, coeffs):
    """Steady-state output of a periodic input, indexed by n mod len(period)."""
    depth = len(coeffs) - 1
    size = len(period)
    result = []
    for n in range(size):
        history = [period[(n - 2 * depth + i) % size] for i in range(2 * depth + 1)]
        result.append(fir_sample(history, coeffs))
    return result


def bypass_sample(history, depth):
    return 2 * history[depth]


def fir_schedule(samples, half, events, with_clips=False):
    """Filter a stream whose bank and bypass change on output cycles.

    events maps an output cycle to a dict with 'taps' (a bank that is first
    used in that cycle) and/or 'bypass' (the mode from that cycle on).
    Returns the outputs and one chan_x_swap bit per output cycle, and with
    with_clips one clip flag per output cycle: set when the filter saturated
    at least one of its four samples. Bypass never saturates.
    """
    depth = half - 1
    coeffs = [COEFF_ONE] + [0] * depth
    bypass = False
    previous_bypass = False
    padded = [0] * (2 * depth) + list(samples)
    outputs = []
    markers = []
    clips = []
    for cycle in range(len(samples) // 4):
        change = events.get(cycle, {})
        # Every load marks, even of an unchanged bank, as the unit rule reads.
        loaded = "taps" in change
        if loaded:
            coeffs = list(change["taps"])
        if "bypass" in change:
            bypass = bool(change["bypass"])
        markers.append(int((loaded and not bypass) or bypass != previous_bypass))
        previous_bypass = bypass
        clipped = False
        for n in range(4 * cycle, 4 * cycle + 4):
            history = padded[n:n + 2 * depth + 1]
            if bypass:
                outputs.append(bypass_sample(history, depth))
            else:
                outputs.append(fir_sample(history, coeffs))
                clipped = clipped or fir_clipped(history, coeffs)
        clips.append(int(clipped))
    if with_clips:
        return outputs, markers, clips
    return outputs, markers


# Clip counters (CLIP_CNT, release 1.1)

def clip_count_update(count, clipped, subtract=0):
    """One clk_dsp edge of one half: count + c - V, held between 0 and 0xFFFF."""
    return min(max(count + int(clipped) - subtract, 0), CLIP_COUNT_MAX)


def clip_counts(clips, subtractions=None):
    """Count of one half after each output cycle, from 0 after reset.

    subtractions maps an output cycle to the V[15:0] of a CLIP_CNT write whose
    subtraction is taken on the edge of that cycle, the second clk_dsp edge
    after the clk_est edge that executes the write.
    """
    subtractions = subtractions or {}
    count = 0
    counts = []
    for cycle, clipped in enumerate(clips):
        count = clip_count_update(count, clipped, subtractions.get(cycle, 0))
        counts.append(count)
    return counts


def clip_cnt_word(count_a, count_b):
    return (count_b << 16) | count_a


def clip_cnt_subtrahends(value):
    """V[15:0] for A and V[31:16] for B of a CLIP_CNT write."""
    return value & 0xFFFF, (value >> 16) & 0xFFFF


# Booth recoding

def booth_digits(coeff):
    """Radix-4 digits of a 12-bit coefficient as (neg, two, one), digit 0 first."""
    bits = to_unsigned(coeff, COEFF_BITS)

    def bit(i):
        return 0 if i < 0 else (bits >> i) & 1

    digits = []
    for j in range(COEFF_BITS // 2):
        high, mid, low = bit(2 * j + 1), bit(2 * j), bit(2 * j - 1)
        one = mid ^ low
        two = (high & (1 - mid) & (1 - low)) | ((1 - high) & mid & low)
        neg = high & (1 - (mid & low))
        digits.append((neg, two, one))
    return digits


def booth_word(coeff):
    word = 0
    for j, (neg, two, one) in enumerate(booth_digits(coeff)):
        word |= ((neg << 2) | (two << 1) | one) << (3 * j)
    return word


def booth_value(word):
    value = 0
    for j in range(COEFF_BITS // 2):
        digit = (word >> (3 * j)) & 7
        neg, two, one = digit >> 2, (digit >> 1) & 1, digit & 1
        value += (1 - 2 * neg) * (one + 2 * two) * (4 ** j)
    return value


def active_bank_word(coeffs):
    word = 0
    for d, coeff in enumerate(coeffs):
        word |= booth_word(coeff) << (18 * d)
    return word


# Snapshot

def snapshot_window(output_period):
    return [output_period[(SNAPSHOT_START + s) % PERIOD] for s in range(PERIOD)]


def pack_snapshot(samples):
    """Return the 64-bit words of macros x0 and x1."""
    words = []
    for w in range(len(samples) // 4):
        word = 0
        for lane in range(4):
            word |= to_unsigned(samples[4 * w + lane], 16) << (16 * lane)
        words.append(word)
    return words[:64], words[64:128]


def unpack_snapshot(words_x0, words_x1):
    samples = []
    for word in list(words_x0) + list(words_x1):
        for lane in range(4):
            samples.append(to_signed(word >> (16 * lane), 16))
    return samples


# Spectrum

def bit_reverse8(k):
    result = 0
    for i in range(8):
        result |= ((k >> i) & 1) << (7 - i)
    return result


def rotate(value, k):
    """Complex product with (C[k], -S[k]), rounded, not saturated."""
    re, im = value
    wr, wi = COS[k % 512], -SIN[k % 512]
    return ((re * wr - im * wi + (1 << 14)) >> 15,
            (re * wi + im * wr + (1 << 14)) >> 15)


def fft256(z):
    """DIF transform of 256 complex 16-bit points, natural order out."""
    work = list(z)
    for rank in range(8):
        span = 128 >> rank
        for block in range(0, 256, 2 * span):
            for i in range(span):
                p = block + i
                q = p + span
                (pr, pi), (qr, qi) = work[p], work[q]
                u = ((pr + qr) >> 1, (pi + qi) >> 1)
                t = ((pr - qr) >> 1, (pi - qi) >> 1)
                v = rotate(t, (2 * i * (1 << rank)) % 512)
                work[p] = u
                work[q] = (saturate(v[0], 16), saturate(v[1], 16))
    return [work[bit_reverse8(k)] for k in range(256)]


def split_power(spectrum):
    """Real-input split and power of 256 bins."""
    powers = []
    spectra_x = []
    for k in range(256):
        m = (256 - k) % 256
        a = spectrum[k]
        b = (spectrum[m][0], -spectrum[m][1])
        e = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
        d = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
        o = (d[1], -d[0])
        r = rotate(o, k)
        x = (e[0] + r[0], e[1] + r[1])
        spectra_x.append(x)
        powers.append(x[0] * x[0] + x[1] * x[1])
    return powers, spectra_x


def fft_input(samples):
    return [(samples[2 * n] << 3, samples[2 * n + 1] << 3) for n in range(256)]


def power_spectrum(samples):
    powers, _ = split_power(fft256(fft_input(samples)))
    return powers


# Averager

def average_update(average, power, shift, first):
    if first:
        return power
    return average + ((power - average) >> shift)


# Adaptation

class Settings:
    """Register fields that the loop uses."""

    def __init__(self, target=0x10000, band_mask=0xFFFF, deadband=3,
                 avg_shift=2, spectra=4):
        self.target = target
        self.band_mask = band_mask
        self.deadband = deadband
        self.avg_shift = avg_shift
        self.spectra = spectra

    def ctrl_word(self, adapt_a=True, adapt_b=True, bypass_a=False, bypass_b=False, gate_off=False):
        return (int(adapt_a) | (int(adapt_b) << 1) | (int(bypass_a) << 2)
                | (int(bypass_b) << 3) | (self.avg_shift << 4)
                | (self.spectra << 8) | (self.deadband << 16)
                | (int(gate_off) << GATE_OFF_BIT))


def status_word(clearing=False, swap_pending_a=False, swap_pending_b=False, fft_busy=False,
                adapt_busy=False):
    return (int(clearing) | (int(swap_pending_a) << 1) | (int(swap_pending_b) << 2)
            | (int(fft_busy) << 3) | (int(adapt_busy) << 4) | (REVISION << REVISION_SHIFT))


def band_powers(averages):
    return [sum(averages[BAND_BINS * b:BAND_BINS * (b + 1)]) for b in range(BANDS)]


def band_decisions(averages, settings):
    """Per band: -1 step down, +1 step up, 0 hold."""
    target = 16 * settings.target
    margin = target >> settings.deadband
    decisions = []
    for b, power in enumerate(band_powers(averages)):
        if not (settings.band_mask >> b) & 1:
            decisions.append(0)
        elif power > target + margin:
            decisions.append(-1)
        elif power < target - margin:
            decisions.append(1)
        else:
            decisions.append(0)
    return decisions


def step_gains(gains, decisions):
    stepped = []
    for k, gain in enumerate(gains):
        decision = decisions[k // BAND_BINS]
        if decision < 0:
            gain = gain - (gain >> 5)
        elif decision > 0:
            gain = gain + (gain >> 5)
        stepped.append(min(max(gain, GAIN_MIN), GAIN_MAX))
    return stepped


def synthesize_taps(gains, half):
    # Trapezoid weights over 0..pi: bin 0 and a bin 256 (taken equal to
    # bin 255) count half, so flat gains give exactly the identity set.
    coeffs = []
    for d in range(half):
        acc = gains[0] * COS[0]
        acc += 2 * sum(gains[k] * COS[(d * k) % 512] for k in range(1, BINS))
        acc += gains[BINS - 1] * COS[(d * BINS) % 512]
        coeffs.append(saturate((acc + (1 << 27)) >> 28, COEFF_BITS))
    return coeffs


def realized_response(coeffs):
    """H[k] of a tap set, unscaled (1.0 is 1024 * 32767)."""
    response = []
    for k in range(BINS):
        acc = coeffs[0] * COS[0]
        for d in range(1, len(coeffs)):
            acc += 2 * coeffs[d] * COS[(d * k) % 512]
        response.append(acc)
    return response


def realized_gains(coeffs):
    return [min(max((h + (1 << 10)) >> 11, GAIN_MIN), GAIN_MAX)
            for h in realized_response(coeffs)]


def adaptation_step(averages, gains, settings, half, realized=True):
    """One step. Returns decisions, stepped gains, taps and the gains kept.

    With realized=False the stepped gains are kept, which the specification
    does not do. That variant only shows the wind-up that the rule removes.
    """
    decisions = band_decisions(averages, settings)
    stepped = step_gains(gains, decisions)
    coeffs = synthesize_taps(stepped, half)
    kept = realized_gains(coeffs) if realized else stepped
    return decisions, stepped, coeffs, kept


# Loop on a periodic stimulus

def average_spectra(powers, settings):
    """Average of SPECTRA equal spectra after a restart."""
    count = max(settings.spectra, 1)
    average = None
    for i in range(count):
        if average is None:
            average = list(powers)
        else:
            average = [average_update(a, p, settings.avg_shift, False)
                       for a, p in zip(average, powers)]
    return average


def run_loop(period, taps, settings, steps, realized=True, initial_coeffs=None):
    """Run the loop of one input for a given number of steps.

    Record 0 holds the starting taps and their spectrum. Record s (s >= 1)
    holds step s, made from the averages of record s-1: its band decisions,
    stepped gains, new taps, the gains kept in the average macro, and the
    spectrum that the new taps give.
    """
    half = half_taps(taps)
    if initial_coeffs is None:
        initial_coeffs = [COEFF_ONE] + [0] * (half - 1)
    coeffs = list(initial_coeffs)
    gains = [GAIN_ONE] * BINS
    records = []
    for step in range(steps + 1):
        record = {"step": step}
        if step > 0:
            decisions, stepped, coeffs, gains = adaptation_step(
                records[-1]["averages"], gains, settings, half, realized)
            record.update(decisions=decisions, stepped=stepped)
        output = fir_periodic(period, coeffs)
        snapshot = snapshot_window(output)
        powers = power_spectrum(snapshot)
        record.update(coeffs=list(coeffs), gains=list(gains), output=output,
                      snapshot=snapshot, powers=powers,
                      averages=average_spectra(powers, settings))
        records.append(record)
    return records
