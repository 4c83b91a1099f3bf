# ----------------------------------------------------------------------
# channel.py
# Synthetic multipath, Doppler and noise channel
# ----------------------------------------------------------------------

import cmath
import math
import random

from carriers import BLOCK_SAMPLES, CARRIERS, HYDROPHONES
from transmitter import PILOT_LEVEL

MAX_DELAY = 32
MAX_PATHS = 6
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768


# ----------------------------------------------------------------------
# Path sets
# ----------------------------------------------------------------------

def normalize(paths):
    """Scale the path gains to unit total power."""
    power = sum(abs(gain) ** 2 for _, gain in paths)
    scale = 1.0 / math.sqrt(power)
    return [(delay, gain * scale) for delay, gain in paths]


def random_paths(rng, count, max_delay=MAX_DELAY, fixed=()):
    """Random paths with exponentially decaying power, plus fixed ones.

    Each fixed path is a (delay, gain) pair placed as given before the
    set is normalized.
    """
    paths = list(fixed)
    used = {delay for delay, _ in paths}

    while len(paths) < count:
        delay = rng.randint(0, max_delay)
        if delay in used:
            continue
        used.add(delay)
        amplitude = math.exp(-delay / 24.0) * rng.uniform(0.3, 1.0)
        phase = rng.uniform(-math.pi, math.pi)
        paths.append((delay, cmath.rect(amplitude, phase)))

    return normalize(paths)


def check_paths(paths):
    assert 1 <= len(paths) <= MAX_PATHS
    for delay, _ in paths:
        assert 0 <= delay <= MAX_DELAY


# ----------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------

class Channel:
    """Four-hydrophone channel, one block at a time.

    Sample n of block b (n = 0..319) is multiplied by
    exp(j * (phase_b + 2 * pi * eps_b * n / 256)), where eps_b is the
    block's offset in carrier spacings and
    phase_(b+1) = phase_b + 2 * pi * eps_b * 320 / 256 with phase_0 = 0.
    For a constant offset this is exp(j * 2 * pi * eps * m / 256) with m
    counting samples continuously across blocks.
    """

    def __init__(self, paths, offsets, snr_db=None, seed=1):
        assert len(paths) == HYDROPHONES
        for hydrophone_paths in paths:
            check_paths(hydrophone_paths)
        self.paths = paths
        self.offsets = offsets
        self.snr_db = snr_db
        self.rng = random.Random(seed)
        self.phase = 0.0
        self.block = 0
        self.clipped = 0
        self.peak = 0

    def offset(self, block):
        if callable(self.offsets):
            return self.offsets(block)
        if isinstance(self.offsets, (int, float)):
            return float(self.offsets)
        return self.offsets[min(block, len(self.offsets) - 1)]

    def noise_sigma(self):
        if self.snr_db is None:
            return 0.0
        variance = PILOT_LEVEL ** 2 / 10.0 ** (self.snr_db / 10.0)
        return math.sqrt(variance / 2.0)

    def receive_float(self, transmitted):
        """Received samples before quantization, one list per hydrophone."""
        eps = self.offset(self.block)
        sigma = self.noise_sigma()
        rotation = [cmath.exp(1j * (self.phase + 2.0 * math.pi * eps * n / CARRIERS))
                    for n in range(BLOCK_SAMPLES)]
        received = []

        for hydrophone_paths in self.paths:
            samples = []
            for n in range(BLOCK_SAMPLES):
                total = 0j
                for delay, gain in hydrophone_paths:
                    if n >= delay:
                        total += gain * transmitted[n - delay]
                total *= rotation[n]
                if sigma > 0.0:
                    total += complex(self.rng.gauss(0.0, sigma), self.rng.gauss(0.0, sigma))
                samples.append(total)
            received.append(samples)

        self.phase = math.fmod(self.phase + 2.0 * math.pi * eps * BLOCK_SAMPLES / CARRIERS,
                               2.0 * math.pi)
        self.block += 1
        return received

    def quantize(self, value):
        self.peak = max(self.peak, abs(value.real), abs(value.imag))
        parts = []
        for part in (value.real, value.imag):
            level = round(part)
            if level > SAMPLE_MAX or level < SAMPLE_MIN:
                self.clipped += 1
                level = max(SAMPLE_MIN, min(SAMPLE_MAX, level))
            parts.append(level)
        return tuple(parts)

    def receive(self, transmitted):
        """Received block as 16-bit (I, Q) pairs, one list per hydrophone."""
        received = self.receive_float(transmitted)
        return [[self.quantize(value) for value in samples] for samples in received]
