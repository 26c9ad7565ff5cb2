# Testbench case generator

"""Writes the testbench's case files, tests/cases/tb_*_tN.hex for each tap
count N, from the reference model. Every file is generated: change this script
and run it again rather than editing the files. The stimulus is the same for
every tap count.

Each file is a list of 32-bit words for $readmemh. Signed values are written
in two's complement. A loop case has this layout:

  word 0       magic 0x46455154
  word 1       TAPS
  word 2       number of loop steps K held for each input
  word 3       CTRL value that starts both loops
  word 4       TARGET
  word 5       BAND_MASK
  word 6       1 when an alternate stimulus of A follows the records
  words 16+    periodic stimulus of input A (512 samples), then of input B
  words 1040+  for input A, then input B, records s = 0..K of HALF
               coefficients, 256 gains and 256 bin powers each
  then         the alternate stimulus of A (512 samples), and for each
               record s of A: the bin powers that the alternate stimulus
               gives with the taps of s, then the step made from those
               powers (HALF coefficients and 256 gains), and the bin powers
               with the taps of that step
  last word    end marker 0x454E4421

The alternate stimulus repeats the last ten samples before sample 480 of the
first, so a switch at sample 480 leaves every snapshot wholly of one stimulus
at any tap count.

The filter case holds random samples and, for a few tap sets, the outputs
that the model gives from zero history and the saturation flag of each
output, which the clip counts of CLIP_CNT follow:

  word 0       magic 0x46495254
  word 1       TAPS
  word 2       number of tap sets
  word 3       number of samples
  words 16+    samples, then for each set HALF coefficients, the outputs
               and the flags (1 where saturation replaced the output)
  last word    end marker 0x454E4421

The spectra case holds pairs of full-scale periodic stimuli, one for each
input, and the bin powers that each gives with the identity set:

  word 0       magic 0x46465454
  word 1       TAPS
  word 2       number of stimulus pairs
  words 16+    for each pair: the stimulus of A (512 samples), of B, then
               the 256 bin powers of A and of B
  last word    end marker 0x454E4421
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import feq_model as model

LOOP_MAGIC = 0x46455154
FIR_MAGIC = 0x46495254
SPECTRA_MAGIC = 0x46465454
END_MARKER = 0x454E4421
HEADER_WORDS = 16
TAP_COUNTS = model.VALID_TAPS
CLAMP_STEPS = {5: 27, 7: 22, 9: 22, 11: 24}


def word(value):
    return "%08x" % (value & 0xFFFFFFFF)


def tone_pattern(seed, tilt_db, amplitude, notch=None):
    """Tones on the odd bins of a 512-sample period, tilted in dB across the band."""
    rng = random.Random(seed)
    total = [0.0] * model.PERIOD
    for tone in range(1, model.BINS, 2):
        level_db = tilt_db * (tone / model.BINS - 0.5)
        if notch is not None and notch[0] <= tone < notch[1]:
            level_db += notch[2]
        level = 10 ** (level_db / 20)
        phase = rng.random() * 2 * math.pi
        for n in range(model.PERIOD):
            total[n] += level * math.cos(2 * math.pi * tone * n / model.PERIOD + phase)
    peak = max(abs(value) for value in total)
    return [model.saturate(int(round(value / peak * amplitude)), model.SAMPLE_BITS)
            for value in total]


def alternate_pattern(pattern, seed, tilt_db, amplitude):
    """Another stimulus whose samples just ahead of a snapshot window match the first."""
    other = tone_pattern(seed, tilt_db, amplitude)
    depth = 2 * (model.half_taps(max(TAP_COUNTS)) - 1)
    start = model.SNAPSHOT_START - depth
    other[start:model.SNAPSHOT_START] = pattern[start:model.SNAPSHOT_START]
    return other


def spectrum_of(pattern, coeffs):
    return model.power_spectrum(model.snapshot_window(model.fir_periodic(pattern, coeffs)))


def loop_case(name, taps, pattern_a, pattern_b, settings, steps, check, alternate=None):
    half = model.half_taps(taps)
    records = [model.run_loop(pattern, taps, settings, steps)
               for pattern in (pattern_a, pattern_b)]
    check(records)

    # Header
    words = [LOOP_MAGIC, taps, steps, settings.ctrl_word(), settings.target,
             settings.band_mask, int(alternate is not None)]
    words += [0] * (HEADER_WORDS - len(words))

    # Stimulus and records
    words += pattern_a + pattern_b
    for per_input in records:
        for record in per_input:
            assert len(record["coeffs"]) == half
            words += record["coeffs"] + record["gains"] + record["powers"]

    # Alternate stimulus of A and the step it leads to from each record
    if alternate is not None:
        words += alternate
        for record in records[0]:
            powers = spectrum_of(alternate, record["coeffs"])
            averages = model.average_spectra(powers, settings)
            _, _, coeffs, gains = model.adaptation_step(averages, record["gains"], settings, half)
            words += powers + coeffs + gains + spectrum_of(alternate, coeffs)
    words.append(END_MARKER)

    print("%s, %d taps: %d steps, taps of A %s, of B %s" % (
        name, taps, steps, records[0][-1]["coeffs"], records[1][-1]["coeffs"]))
    return words


def check_workload(records):
    # Require a visible change of taps at every step
    for per_input in records:
        for before, after in zip(per_input, per_input[1:]):
            if before["coeffs"] == after["coeffs"]:
                raise SystemExit("workload: step %d leaves the taps unchanged" % after["step"])


def check_clamp(records):
    # Require both clamp limits among the kept gains of the last two steps, where the bench stops
    for per_input, limit in zip(records, (model.GAIN_MAX, model.GAIN_MIN)):
        for record in per_input[-2:]:
            if limit not in record["gains"]:
                raise SystemExit("clamp: gain limit %d not reached at step %d" % (limit, record["step"]))


def check_saturation(records):
    # Require the saturated centre coefficient on A in the last two steps, where the bench stops
    for record in records[0][-2:]:
        if record["coeffs"][0] != (1 << (model.COEFF_BITS - 1)) - 1:
            raise SystemExit("saturation: centre tap of A is %d at step %d" % (record["coeffs"][0], record["step"]))


def fir_case(taps, seed, count):
    half = model.half_taps(taps)
    rng = random.Random(seed)
    samples = [rng.randint(-512, 511) for _ in range(count)]

    # Choose identity, random and saturating tap sets
    tap_sets = [[model.COEFF_ONE] + [0] * (half - 1)]
    for _ in range(3):
        tap_sets.append([rng.randint(512, 1536)] + [rng.randint(-400, 400) for _ in range(half - 1)])
    tap_sets.append([2047] + [2047 if d % 2 else -2048 for d in range(1, half)])
    tap_sets.append([-2048] + [-2048 if d % 2 else 2047 for d in range(1, half)])

    words = [FIR_MAGIC, taps, len(tap_sets), count]
    words += [0] * (HEADER_WORDS - len(words))
    words += samples
    for coeffs in tap_sets:
        words += coeffs + model.fir_stream(samples, coeffs)
        words += [int(flag) for flag in model.fir_stream_clips(samples, coeffs)]
    words.append(END_MARKER)
    return words


# Full-scale stimuli of the spectra case, (A, B) per pair, as family and seed. At
# eleven taps, the size the block is built at, the seeds were chosen so that every
# window changes some bin when a butterfly product loses its carry into bit 9, and
# the three-level windows also when the rounding constant is one short
# (fault_fft_carry9 and fault_fft_round_tie in tests/cases/faults.txt). A random
# window shows such a fault in about one case in five.
SPECTRA_STIMULI = (
    (("levels", 1), ("uniform", 11)),
    (("uniform", 17), ("levels", 38)),
)


def full_scale_pattern(family, seed):
    """512 samples of -512, 0 and 511 ("levels"), or uniform over the input range."""
    rng = random.Random(seed)
    if family == "levels":
        return [rng.choice((-512, 0, 511)) for _ in range(model.PERIOD)]
    return [rng.randint(-512, 511) for _ in range(model.PERIOD)]


def spectra_case(taps):
    identity = [model.COEFF_ONE] + [0] * (model.half_taps(taps) - 1)
    words = [SPECTRA_MAGIC, taps, len(SPECTRA_STIMULI)]
    words += [0] * (HEADER_WORDS - len(words))
    for pair in SPECTRA_STIMULI:
        patterns = [full_scale_pattern(*stimulus) for stimulus in pair]
        for pattern in patterns:
            words += pattern
        for pattern in patterns:
            words += spectrum_of(pattern, identity)
    words.append(END_MARKER)
    return words


def write_case(directory, name, words):
    path = os.path.join(directory, "tb_%s.hex" % name)
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_bench_cases.py from model/feq_model.py, not edited\n")
        for value in words:
            handle.write(word(value) + "\n")
    print("wrote %s (%d words)" % (path, len(words)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    workload = model.Settings(target=0x10000, band_mask=0xFFFF, deadband=3,
                              avg_shift=2, spectra=1)
    workload_a = tone_pattern(1, 6.0, 480)
    workload_b = tone_pattern(4, -8.0, 480, notch=(160, 176, -6.0))
    workload_alternate = alternate_pattern(workload_a, 5, -4.0, 420)
    clamp = model.Settings(target=0x4000, band_mask=0xFFFF, deadband=7,
                           avg_shift=1, spectra=1)
    clamp_a = tone_pattern(2, 6.0, 240, notch=(96, 112, 12.0))
    clamp_b = tone_pattern(3, 12.0, 480, notch=(96, 112, -20.0))
    saturation_a = tone_pattern(2, 0.0, 40)

    for taps in TAP_COUNTS:
        suffix = "_t%d" % taps

        # Filter reference check
        write_case(args.out, "fir" + suffix, fir_case(taps, seed=7, count=256))

        # Spectra of full-scale stimuli through the identity set
        write_case(args.out, "spectra" + suffix, spectra_case(taps))

        # Workload: rising tilt on A, falling tilt with a weak transponder group on B
        write_case(args.out, "workload" + suffix, loop_case(
            "workload", taps, workload_a, workload_b, workload, 8, check_workload,
            alternate=workload_alternate))

        # Clamp: A far below the target with a strong narrow group, B far above with a deep one
        write_case(args.out, "clamp" + suffix, loop_case(
            "clamp", taps, clamp_a, clamp_b, clamp, CLAMP_STEPS[taps], check_clamp))

        # Saturation: A weak and flat, so every gain rises until the centre tap saturates
        write_case(args.out, "saturation" + suffix, loop_case(
            "saturation", taps, saturation_a, clamp_b, clamp, 25, check_saturation))

if __name__ == "__main__":
    main()
