# ----------------------------------------------------------------------
# transmitter.py
# Zero-padded OFDM block transmitter
# ----------------------------------------------------------------------

import cmath
import math
import random

from carriers import CARRIERS, TAIL_SAMPLES, carrier_kind, pilot_sign

# Levels in spectrum units, so a unit channel gives these carrier
# amplitudes at the output of the transform (DFT / 16).
PILOT_LEVEL = 2048
DATA_LEVEL = PILOT_LEVEL / math.sqrt(2.0)

# The inverse transform divides by 16, which together with the
# transform's own 1/16 returns every carrier at its own level.
TIME_SCALE = 1.0 / 16.0

_EXPONENTIAL = [cmath.exp(2j * math.pi * i / CARRIERS) for i in range(CARRIERS)]


# ----------------------------------------------------------------------
# Carrier contents
# ----------------------------------------------------------------------

def block_spectrum(rng):
    """Return the 256 carrier values of one block and its data bits."""
    spectrum = [0j] * CARRIERS
    bits = []
    pilot = 0

    for k in range(CARRIERS):
        kind = carrier_kind(k)

        if kind == "pilot":
            spectrum[k] = PILOT_LEVEL * pilot_sign(pilot)
            pilot += 1

        elif kind == "data":
            bit_i = rng.getrandbits(1)
            bit_q = rng.getrandbits(1)
            bits.append((bit_i, bit_q))
            spectrum[k] = complex(DATA_LEVEL * (1 - 2 * bit_i), DATA_LEVEL * (1 - 2 * bit_q))

    return spectrum, bits


# ----------------------------------------------------------------------
# Time signal
# ----------------------------------------------------------------------

def modulate(spectrum):
    """Inverse transform plus a zero tail: 320 complex samples."""
    active = [(k, value) for k, value in enumerate(spectrum) if value != 0]
    samples = []

    for n in range(CARRIERS):
        total = 0j
        for k, value in active:
            total += value * _EXPONENTIAL[(k * n) % CARRIERS]
        samples.append(total * TIME_SCALE)

    return samples + [0j] * TAIL_SAMPLES


class Transmitter:
    """Seeded source of transmitted blocks."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def next_block(self):
        spectrum, bits = block_spectrum(self.rng)
        return {"spectrum": spectrum, "bits": bits, "samples": modulate(spectrum)}
