# ----------------------------------------------------------------------
# systems.py
# Banded test systems for the LDL solver
# ----------------------------------------------------------------------

import numpy as np

CARRIERS = 256
HYDROPHONES = 4


# ----------------------------------------------------------------------
# Channel and normal matrix
# ----------------------------------------------------------------------

def channel_gains(rng, spread, paths, fade):
    """Direct gains G[h][k] of a multipath channel, unit mean power."""
    k = np.arange(CARRIERS)
    gains = np.zeros((HYDROPHONES, CARRIERS), complex)
    for h in range(HYDROPHONES):
        delays = np.concatenate(([0.0], rng.uniform(0, spread, paths - 1)))
        powers = np.exp(-fade * delays / max(spread, 1))
        taps = np.sqrt(powers / powers.sum()) * np.exp(2j * np.pi * rng.uniform(size=paths))
        gains[h] = (taps[None, :] * np.exp(-2j * np.pi * np.outer(k, delays) / CARRIERS)).sum(axis=1)
    return gains


def normal_matrix(gains, rho_a, rho_b, noise):
    """Diagonal, first and second upper off-diagonals of M (float)."""
    s = 1 + abs(rho_a) ** 2 + abs(rho_b) ** 2
    c1 = rho_b + np.conj(rho_a)
    c2 = np.conj(rho_a) * rho_b
    padded = np.concatenate((gains, np.zeros((gains.shape[0], 2))), axis=1)
    diagonal = s * (abs(gains) ** 2).sum(axis=0) + noise
    off1 = c1 * (np.conj(padded[:, :-2]) * padded[:, 1:-1]).sum(axis=0)
    off2 = c2 * (np.conj(padded[:, :-2]) * padded[:, 2:]).sum(axis=0)
    return diagonal, off1, off2


def full_matrix(diagonal, off1, off2, reg_value):
    matrix = np.diag(diagonal.astype(complex) + reg_value)
    for k in range(CARRIERS):
        if k + 1 < CARRIERS:
            matrix[k, k + 1] = off1[k]
            matrix[k + 1, k] = np.conj(off1[k])
        if k + 2 < CARRIERS:
            matrix[k, k + 2] = off2[k]
            matrix[k + 2, k] = np.conj(off2[k])
    return matrix


def symbols(rng):
    """Pilots and QPSK data at |x| = 1, nulls at 0."""
    qpsk = (rng.choice([-1, 1], CARRIERS) + 1j * rng.choice([-1, 1], CARRIERS)) / np.sqrt(2)
    x = qpsk.copy()
    for k in range(CARRIERS):
        c = k % 16
        if c % 4 == 0:
            x[k] = rng.choice([-1, 1])
        elif c in (6, 7, 9, 10):
            x[k] = 0
    return x


# ----------------------------------------------------------------------
# Quantization to memory words
# ----------------------------------------------------------------------

def clamp16(v):
    return int(max(-32768, min(32767, round(v))))


def words(diagonal, off1, off2, z):
    """nm0 and nm1 words in the estimator's layout, off-diagonals zero beyond 255."""
    nm0 = []
    nm1 = []
    for k in range(CARRIERS):
        d = int(max(0, min(32767, round(diagonal[k]))))
        o1 = off1[k] if k + 1 < CARRIERS else 0
        o2 = off2[k] if k + 2 < CARRIERS else 0
        m1 = (clamp16(np.real(o1)), clamp16(np.imag(o1)))
        m2 = (clamp16(np.real(o2)), clamp16(np.imag(o2)))
        zk = (clamp16(np.real(z[k])), clamp16(np.imag(z[k])))
        nm0.append(((m1[1] & 0xFFFF) << 48) | ((m1[0] & 0xFFFF) << 32) | d)
        nm1.append(((zk[1] & 0xFFFF) << 48) | ((zk[0] & 0xFFFF) << 32)
                   | ((m2[1] & 0xFFFF) << 16) | (m2[0] & 0xFFFF))
    return nm0, nm1


def quantized(nm0, nm1):
    """Integer system read back from the words, as complex arrays."""
    def s16(v):
        v &= 0xFFFF
        return v - 0x10000 if v & 0x8000 else v
    diagonal = np.array([w & 0xFFFF for w in nm0], float)
    off1 = np.array([s16(w >> 32) + 1j * s16(w >> 48) for w in nm0])
    off2 = np.array([s16(w) + 1j * s16(w >> 16) for w in nm1])
    z = np.array([s16(w >> 32) + 1j * s16(w >> 48) for w in nm1])
    return diagonal, off1, off2, z


def system(rng, level, spread, paths, fade, rho_a, rho_b, noise, hydrophones=HYDROPHONES,
           z_noise=0.02):
    """Words of a system M x = z at diagonal level 'level' (M units)."""
    gains = channel_gains(rng, spread, paths, fade)[:hydrophones]
    gains *= np.sqrt(level / hydrophones)
    diagonal, off1, off2 = normal_matrix(gains, rho_a, rho_b, noise)
    x = symbols(rng)
    matrix = full_matrix(diagonal, off1, off2, 0)
    z = matrix @ x
    z += z_noise * np.sqrt(level) * (rng.standard_normal(CARRIERS) + 1j * rng.standard_normal(CARRIERS))
    return words(diagonal, off1, off2, z)


def random_words(rng, diagonal_bits, off_bits):
    """Unstructured words, not positive definite in general."""
    nm0 = []
    nm1 = []
    for _ in range(CARRIERS):
        d = int(rng.integers(0, 1 << diagonal_bits))
        parts = [int(v) & 0xFFFF for v in rng.integers(-(1 << off_bits), 1 << off_bits, 6)]
        nm0.append((parts[0] << 48) | (parts[1] << 32) | d)
        nm1.append((parts[2] << 48) | (parts[3] << 32) | (parts[4] << 16) | parts[5])
    return nm0, nm1
