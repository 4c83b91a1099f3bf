#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# FFT model against numpy and the phase table
# ----------------------------------------------------------------------

import math
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import carriers  # noqa: E402
import fft  # noqa: E402

# limits in output LSBs, from the fixed-point analysis of the spec section
TABLE_ERROR_LIMIT = 0.5
WORST_ERROR_LIMIT = 8.0
RMS_ERROR_LIMIT = 1.5


# the head is always 32 words, so a model with another length fails
ZEROED_HEAD = 32

# (final, zero_head) of every transform checked
PASSES = ((False, False), (False, True), (True, False), (True, True))


def float_spectrum(buffer, offset, zero_head):
    x = np.array([complex(re, im) for re, im in buffer])
    n = np.arange(carriers.CARRIERS)
    eps = carriers.TRIAL_EIGHTHS[offset] / 8.0
    x = x * np.exp(-2j * np.pi * eps * n / carriers.CARRIERS)
    if zero_head:
        x[:ZEROED_HEAD] = 0
    return np.fft.fft(x) / fft.SPECTRUM_DIVIDER


def worst_error(buffers, offset, final, zero_head):
    banks, _ = fft.transform(buffers, offset, final, zero_head)
    reference = float_spectrum(buffers[0], offset, zero_head and not final)
    got = np.array([complex(re, im) for re, im in fft.spectra_from_banks(banks)[0]])
    return float(np.max(np.abs(got - reference)))


def main():
    failures = 0

    # phase table
    table_error = 0.0
    for phase in range(carriers.PHASE_STEPS):
        c, s = fft.cos_sin(phase)
        angle = 2 * math.pi * phase / carriers.PHASE_STEPS
        table_error = max(table_error, abs(c - fft.ONE * math.cos(angle)), abs(s - fft.ONE * math.sin(angle)))
    print("phase table worst error %.3f LSB" % table_error)
    if table_error > TABLE_ERROR_LIMIT:
        failures += 1
    for k in range(128):
        if fft.cos_sin(fft.twiddle_phase(k)) != fft.cos_sin((2048 - 8 * k) % 2048):
            failures += 1

    # transform error against numpy, no saturation
    rng = np.random.default_rng(11)
    worst = 0.0
    squares = 0.0
    values = 0
    for level in (2000, 6000, 12000):
        buffers = [[(int(rng.integers(-level, level + 1)), int(rng.integers(-level, level + 1)))
                    for _ in range(carriers.CARRIERS)] for _ in range(4)]
        for offset in range(4):
            for final, zero_head in PASSES:
                banks, energy = fft.transform(buffers, offset, final, zero_head)
                spectra = fft.spectra_from_banks(banks)
                exact = 0.0
                for h in range(4):
                    reference = float_spectrum(buffers[h], offset, zero_head and not final)
                    got = np.array([complex(re, im) for re, im in spectra[h]])
                    error = np.abs(got - reference)
                    worst = max(worst, float(np.max(error)))
                    squares += float(np.sum(error ** 2))
                    values += error.size
                    exact += float(np.sum(np.abs(reference[carriers.NULLS]) ** 2))
                if energy is not None and abs(energy - exact) > 0.01 * exact:
                    print("null energy %d against %.0f" % (energy, exact))
                    failures += 1
    rms = math.sqrt(squares / values)
    print("spectrum error against numpy.fft/16: worst %.2f LSB, rms %.3f LSB (complex magnitude)" % (worst, rms))
    if worst > WORST_ERROR_LIMIT or rms > RMS_ERROR_LIMIT:
        failures += 1

    # a bad model must be caught: drop the final shift and compare again
    saved = fft.SHIFT_STAGES
    fft.SHIFT_STAGES = (2, 4)
    error = worst_error(buffers, 0, True, False)
    fft.SHIFT_STAGES = saved
    if error <= WORST_ERROR_LIMIT:
        print("error check missed a wrong scale")
        failures += 1

    # and so must a model that leaves out 64 words
    saved = fft.ZEROED_HEAD
    fft.ZEROED_HEAD = 64
    error = worst_error(buffers, 2, False, True)
    fft.ZEROED_HEAD = saved
    if error <= WORST_ERROR_LIMIT:
        print("error check missed a wrong head length")
        failures += 1

    print("MODEL PASS" if failures == 0 else "MODEL FAIL %d" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
