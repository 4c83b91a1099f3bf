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
import ingress  # noqa: E402

# limits in output LSBs, from the fixed-point analysis of the spec section
TABLE_ERROR_LIMIT = 0.5
WORST_ERROR_LIMIT = 8.0
RMS_ERROR_LIMIT = 1.5


# the tail store is always 32 words
TAIL_WORDS = 32


def float_spectrum(buffer, tail, offset):
    """Spectrum of the buffer with the tail added for the offset, exactly."""
    x = np.array([complex(re, im) for re, im in buffer])
    n = np.arange(carriers.CARRIERS)
    eps = carriers.TRIAL_EIGHTHS[offset] / 8.0
    x[:TAIL_WORDS] += np.exp(-2j * np.pi * eps) * np.array([complex(re, im) for re, im in tail])
    x = x * np.exp(-2j * np.pi * eps * n / carriers.CARRIERS)
    return np.fft.fft(x) / fft.SPECTRUM_DIVIDER


def worst_error(buffers, tails, offset, final):
    banks, _ = fft.transform(buffers, tails, offset, final)
    reference = float_spectrum(buffers[0], tails[0], offset)
    got = np.array([complex(re, im) for re, im in fft.spectra_from_banks(banks)[0]])
    return float(np.max(np.abs(got - reference)))


def random_frames(rng, level, length):
    return [[(int(rng.integers(-level, level + 1)), int(rng.integers(-level, level + 1)))
             for _ in range(length)] for _ in range(4)]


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
        buffers = random_frames(rng, level, carriers.CARRIERS)
        tails = random_frames(rng, level, TAIL_WORDS)
        for offset in range(4):
            for final in (False, True):
                banks, energy = fft.transform(buffers, tails, offset, final)
                spectra = fft.spectra_from_banks(banks)
                exact = 0.0
                for h in range(4):
                    reference = float_spectrum(buffers[h], tails[h], offset)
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
    error = worst_error(buffers, tails, 0, True)
    fft.SHIFT_STAGES = saved
    if error <= WORST_ERROR_LIMIT:
        print("error check missed a wrong scale")
        failures += 1

    # and so must a model that rotates the tail for a neighboring offset
    fft.rotate_tail = lambda i, q, offset, valid: ingress.rotate_tail(i, q, offset ^ 1, valid)
    error = min(worst_error(buffers, tails, offset, final) for offset in range(4) for final in (False, True))
    fft.rotate_tail = ingress.rotate_tail
    if error <= WORST_ERROR_LIMIT:
        print("error check missed a wrong tail rotation")
        failures += 1

    # or one that leaves the tail out
    silent = [[(0, 0)] * TAIL_WORDS for _ in range(4)]
    banks, _ = fft.transform(buffers, silent, 1, False)
    got = np.array([complex(re, im) for re, im in fft.spectra_from_banks(banks)[0]])
    if np.max(np.abs(got - float_spectrum(buffers[0], tails[0], 1))) <= WORST_ERROR_LIMIT:
        print("error check missed a missing tail")
        failures += 1

    print("MODEL PASS" if failures == 0 else "MODEL FAIL %d" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
