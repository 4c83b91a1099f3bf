# ----------------------------------------------------------------------
# reference.py
# Floating-point reference demodulator
# ----------------------------------------------------------------------

import numpy as np

from carriers import (BLOCK_SAMPLES, CARRIERS, HYDROPHONES, INNER_NULLS_ABOVE,
                      INNER_NULLS_BELOW, NULLS, OUTER_NULLS, PILOTS, TAIL_SAMPLES,
                      TAIL_WORDS, TRIAL_EIGHTHS, pilot_sign)
from estimator import INTERP_TAPS, M_SHIFT

TRIAL_OFFSETS = [eighths / 8.0 for eighths in TRIAL_EIGHTHS]

# One LSB of the normal matrix is 2^M_SHIFT squared spectrum units, so
# the register value 0x40 becomes this regularization.
REG_DEFAULT = 0x40 * 2.0 ** M_SHIFT
PILOT_SIGNS = np.array([pilot_sign(i) for i in range(len(PILOTS))], dtype=float)


# ----------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------

def frame_blocks(beats):
    """Split a beat stream into blocks by the framing rules.

    beats holds (tid, last, i, q) tuples. Returns a list of dicts with
    the four 320-sample frames (missing samples zero), the framing error
    flag and whether the block was dropped.
    """
    blocks = []
    in_block = False
    discarding = False
    error = False

    for tid, last, i, q in beats:
        if discarding:
            if tid == 3 and last:
                blocks.append({"frames": None, "error": True, "dropped": True})
                discarding = False
                error = False
            continue

        if not in_block:
            if tid != 0:
                discarding = True
                if tid == 3 and last:
                    blocks.append({"frames": None, "error": True, "dropped": True})
                    discarding = False
                continue
            in_block = True
            error = False
            frames = [[0j] * BLOCK_SAMPLES for _ in range(HYDROPHONES)]
            counts = [0] * HYDROPHONES
            ended = [False] * HYDROPHONES

        if ended[tid]:
            in_block = False
            discarding = True
            continue

        if counts[tid] < BLOCK_SAMPLES:
            frames[tid][counts[tid]] = complex(i, q)
        counts[tid] += 1

        if last:
            ended[tid] = True
            if counts[tid] != BLOCK_SAMPLES:
                error = True

        if tid == 3 and last:
            if not all(ended):
                error = True
            blocks.append({"frames": frames, "error": error, "dropped": False})
            in_block = False

    return blocks


# ----------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------

def overlap_add(frames, prev_offset, tail_rotation=True, trial_tail=True):
    """Buffers and tails of one block.

    Tail samples 256 to 287 are kept apart for the transforms when
    trial_tail is set, and added to the head like samples 288 to 319
    otherwise. The added samples are rotated by the last offset.
    """
    rotation = 1.0
    if tail_rotation and prev_offset is not None:
        rotation = np.exp(-2j * np.pi * prev_offset)
    kept = TAIL_WORDS if trial_tail else 0
    buffers = []
    tails = []
    for frame in frames:
        samples = np.array(frame, dtype=complex)
        buffer = samples[:CARRIERS].copy()
        buffer[kept:TAIL_SAMPLES] += rotation * samples[CARRIERS + kept:]
        tail = np.zeros(TAIL_WORDS, dtype=complex)
        tail[:kept] = samples[CARRIERS:CARRIERS + kept]
        buffers.append(buffer)
        tails.append(tail)
    return buffers, tails


def transform(buffer, tail, eps):
    """Spectrum of a buffer with its tail rotated for eps and added."""
    n = np.arange(CARRIERS)
    samples = buffer.copy()
    samples[:TAIL_WORDS] += np.exp(-2j * np.pi * eps) * tail
    return np.fft.fft(samples * np.exp(-2j * np.pi * eps * n / CARRIERS)) / 16.0


def null_metric(spectra):
    return sum(float(np.sum(np.abs(spectrum[NULLS]) ** 2)) for spectrum in spectra)


def search(buffers, tails):
    metrics = []
    for eps in TRIAL_OFFSETS:
        spectra = [transform(buffer, tail, eps) for buffer, tail in zip(buffers, tails)]
        metrics.append(null_metric(spectra))
    best = min(range(len(metrics)), key=lambda t: (metrics[t], t))
    return best, metrics


# ----------------------------------------------------------------------
# Channel estimate
# ----------------------------------------------------------------------

def linear_taps():
    return tuple((0.0, 1.0 - phase / 4.0, phase / 4.0, 0.0) for phase in range(4))


def estimator_taps():
    return tuple(tuple(tap / 4096.0 for tap in row) for row in INTERP_TAPS)


def interpolate(pilot_gains, taps, pre_rotate=True):
    """Direct gain of every carrier from the 64 pilot gains.

    Carrier 4i + phase takes taps[phase] on pilots i-1 .. i+2. The pilot
    index wraps, because the overlap-add makes the channel response
    periodic over the 256 carriers.
    """
    count = len(pilot_gains)
    gains = np.asarray(pilot_gains, dtype=complex)
    if pre_rotate:
        gains = gains * (1j ** np.arange(count))
    out = np.zeros(CARRIERS, dtype=complex)
    for k in range(CARRIERS):
        i, phase = divmod(k, 4)
        for m in range(4):
            out[k] += taps[phase][m] * gains[(i - 1 + m) % count]
    if pre_rotate:
        out *= np.exp(-1j * np.pi * np.arange(CARRIERS) / 8.0)
    return out


def neighbor_ratios(spectra):
    pilots_mid = [k + 1 for k in INNER_NULLS_BELOW]
    numerator_b = 0j
    numerator_a = 0j
    denominator = 0.0
    for spectrum in spectra:
        for p in pilots_mid:
            numerator_b += np.conj(spectrum[p]) * spectrum[p - 1]
            numerator_a += np.conj(spectrum[p]) * spectrum[p + 1]
            denominator += abs(spectrum[p]) ** 2
    assert INNER_NULLS_ABOVE == [p + 1 for p in pilots_mid]
    return numerator_a / denominator, numerator_b / denominator


def noise_term(spectra):
    return float(np.mean([np.mean(np.abs(spectrum[OUTER_NULLS]) ** 2) for spectrum in spectra]))


def estimate(spectra, taps=None, pre_rotate=True):
    taps = taps or estimator_taps()
    gains = []
    for spectrum in spectra:
        pilot_gains = spectrum[PILOTS] * PILOT_SIGNS
        gains.append(interpolate(pilot_gains, taps, pre_rotate))
    rho_a, rho_b = neighbor_ratios(spectra)
    return {"gains": np.array(gains), "rho_a": rho_a, "rho_b": rho_b,
            "noise": noise_term(spectra)}


# ----------------------------------------------------------------------
# Normal matrix and solve
# ----------------------------------------------------------------------

def normal_matrix(spectra, estimate_result, reg=0.0):
    gains = estimate_result["gains"]
    rho_a = estimate_result["rho_a"]
    rho_b = estimate_result["rho_b"]
    s = 1.0 + abs(rho_a) ** 2 + abs(rho_b) ** 2
    c1 = rho_b + np.conj(rho_a)
    c2 = np.conj(rho_a) * rho_b

    matrix = np.zeros((CARRIERS, CARRIERS), dtype=complex)
    z = np.zeros(CARRIERS, dtype=complex)
    for k in range(CARRIERS):
        matrix[k, k] = s * np.sum(np.abs(gains[:, k]) ** 2) + estimate_result["noise"] + reg
        if k + 1 < CARRIERS:
            matrix[k, k + 1] = c1 * np.sum(np.conj(gains[:, k]) * gains[:, k + 1])
            matrix[k + 1, k] = np.conj(matrix[k, k + 1])
        if k + 2 < CARRIERS:
            matrix[k, k + 2] = c2 * np.sum(np.conj(gains[:, k]) * gains[:, k + 2])
            matrix[k + 2, k] = np.conj(matrix[k, k + 2])
        for h, spectrum in enumerate(spectra):
            below = spectrum[k - 1] if k > 0 else 0.0
            above = spectrum[k + 1] if k + 1 < CARRIERS else 0.0
            z[k] += np.conj(gains[h, k]) * (spectrum[k] + np.conj(rho_b) * below
                                            + np.conj(rho_a) * above)
    return matrix, z


def pivots(matrix):
    """Pivots D_j of U D U^H, factored from the last carrier down."""
    flipped = matrix[::-1, ::-1]
    lower = np.linalg.cholesky(flipped)
    return (np.abs(np.diag(lower)) ** 2)[::-1]


# ----------------------------------------------------------------------
# Demodulator
# ----------------------------------------------------------------------

class ReferenceDemodulator:
    """Same steps as the fixed-point chain, in double precision."""

    def __init__(self, tail_rotation=True, trial_tail=True, taps=None, pre_rotate=True,
                 reg=REG_DEFAULT):
        self.tail_rotation = tail_rotation
        self.trial_tail = trial_tail
        self.taps = taps
        self.pre_rotate = pre_rotate
        self.reg = reg
        self.prev_offset = None

    def demodulate_frames(self, frames, trial=None):
        """Demodulate one block; trial, when given, overrides the search."""
        buffers, tails = overlap_add(frames, self.prev_offset, self.tail_rotation, self.trial_tail)
        best, metrics = search(buffers, tails)
        if trial is not None:
            best = trial
        eps = TRIAL_OFFSETS[best]
        self.prev_offset = eps

        spectra = [transform(buffer, tail, eps) for buffer, tail in zip(buffers, tails)]
        result = estimate(spectra, self.taps, self.pre_rotate)
        matrix, z = normal_matrix(spectra, result, self.reg)
        symbols = np.linalg.solve(matrix, z)

        result.update({"trial": best, "metrics": metrics, "spectra": spectra,
                       "symbols": symbols, "pivots": pivots(matrix)})
        return result

    def demodulate(self, beats):
        results = []
        for block in frame_blocks(beats):
            if block["dropped"]:
                results.append({"dropped": True, "error": True})
                continue
            result = self.demodulate_frames(block["frames"])
            result.update({"dropped": False, "error": block["error"]})
            results.append(result)
        return results

