# ----------------------------------------------------------------------
# block_spectra.py
# Block spectra through multipath, offset and noise
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from carriers import CARRIERS, HYDROPHONES, carrier_kind, pilot_sign  # noqa: E402

LEVEL = 2048.0


def transmit_symbols(rng):
    symbols = np.zeros(CARRIERS, dtype=complex)
    for k in range(CARRIERS):
        kind = carrier_kind(k)
        if kind == "pilot":
            symbols[k] = pilot_sign(k // 4)
        elif kind == "data":
            symbols[k] = (rng.choice((-1, 1)) + 1j * rng.choice((-1, 1))) / np.sqrt(2)
    return symbols


def gains(delays, amplitudes):
    k = np.arange(CARRIERS)
    response = np.zeros(CARRIERS, dtype=complex)
    for delay, amplitude in zip(delays, amplitudes):
        response += amplitude * np.exp(-2j * np.pi * k * delay / CARRIERS)
    return response


def random_paths(rng, spread, count):
    # Delays are whole samples, so the response is periodic over the 256 carriers.
    delays = np.sort(rng.integers(0, spread + 1, count))
    delays[0] = 0
    delays[-1] = spread
    amplitudes = rng.normal(size=count) + 1j * rng.normal(size=count)
    amplitudes /= np.sqrt(np.sum(np.abs(amplitudes) ** 2))
    return delays, amplitudes


def receive(symbols, response, offset, snr_db, rng, level=LEVEL):
    """Spectrum after circular channel, residual offset and noise, in float LSBs."""
    n = np.arange(CARRIERS)
    time = np.fft.ifft(response * symbols) * np.exp(2j * np.pi * offset * n / CARRIERS)
    spectrum = np.fft.fft(time) * level
    if snr_db is not None:
        sigma = level * 10 ** (-snr_db / 20) / np.sqrt(2)
        spectrum += sigma * (rng.normal(size=CARRIERS) + 1j * rng.normal(size=CARRIERS))
    return spectrum


def quantize(spectrum):
    re = np.clip(np.round(spectrum.real), -32768, 32767).astype(int)
    im = np.clip(np.round(spectrum.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def leak_ratios(offset):
    """Exact rhoA and rhoB of a residual offset (Dirichlet kernel ratios)."""
    def kernel(u):
        n = np.arange(CARRIERS)
        return np.mean(np.exp(2j * np.pi * u * n / CARRIERS))
    direct = kernel(offset)
    return kernel(offset - 1) / direct, kernel(offset + 1) / direct


def block(rng, paths, offset, snr_db, level=LEVEL):
    symbols = transmit_symbols(rng)
    responses = [gains(*paths[h]) for h in range(HYDROPHONES)]
    spectra = [quantize(receive(symbols, responses[h], offset, snr_db, rng, level))
               for h in range(HYDROPHONES)]
    return symbols, responses, spectra
