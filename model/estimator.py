# ----------------------------------------------------------------------
# estimator.py
# Bit-exact model of the channel estimator
# ----------------------------------------------------------------------

from carriers import CARRIERS, HYDROPHONES, pilot_sign

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

# interpolation taps on pilots i-1, i, i+1, i+2 for carrier 4i+phase, 1.0 = 4096
INTERP_TAPS = (
    (0, 4096, 0, 0),
    (-356, 3479, 1165, -259),
    (-415, 2417, 2417, -415),
    (-259, 1165, 3479, -356),
)

# cos and sin of pi/8 and pi/4, 1.0 = 65536
COS_8 = 60547
SIN_8 = 25080
ROOT_HALF = 46341
ONE = 65536

M_SHIFT = 11
RATIO_FRACTION = 16
SCALE_FRACTION = 15

DATA_MAX = (1 << 17) - 1
DATA_MIN = -(1 << 17)
CONST_MAX = (1 << 17) - 1
DIAGONAL_MAX = (1 << 15) - 1


def rotation(n):
    """cos and sin of pi*n/8, 1.0 = 65536."""
    first = ((ONE, 0), (COS_8, SIN_8), (ROOT_HALF, ROOT_HALF), (SIN_8, COS_8))
    quadrant, step = divmod(n % 16, 4)
    c, s = first[step]
    for _ in range(quadrant):
        c, s = -s, c
    return c, s


# ----------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------

def round_shift(x, n):
    return (x + (1 << (n - 1))) >> n


def clamp(x, low, high):
    return max(low, min(high, x))


def sat16(x):
    return clamp(x, -32768, 32767)


def sat18(x):
    return clamp(x, DATA_MIN, DATA_MAX)


def sat_const(x):
    return clamp(x, -CONST_MAX, CONST_MAX)


def ratio(numerator, denominator):
    """sign(n) * floor(|n| * 2^16 / d), saturated at 2^17 - 1."""
    if numerator == 0:
        return 0
    magnitude = abs(numerator)
    if magnitude >= 2 * denominator:
        quotient = CONST_MAX
    else:
        quotient = (magnitude << RATIO_FRACTION) // denominator
    return quotient if numerator > 0 else -quotient


def conj_mul(a, b):
    """conj(a) * b on (I, Q) integer pairs."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


# ----------------------------------------------------------------------
# Pre-pass: ratios, noise, block constants
# ----------------------------------------------------------------------

def pre_pass(spectra):
    den = 0
    num_a = [0, 0]
    num_b = [0, 0]
    noise = 0
    for m in range(16):
        base = 16 * m
        for h in range(HYDROPHONES):
            pilot = spectra[h][base + 8]
            below = spectra[h][base + 7]
            above = spectra[h][base + 9]
            den += pilot[0] * pilot[0] + pilot[1] * pilot[1]
            for acc, null in ((num_b, below), (num_a, above)):
                product = conj_mul(pilot, null)
                acc[0] += product[0]
                acc[1] += product[1]
            for offset in (6, 10):
                outer = spectra[h][base + offset]
                noise += outer[0] * outer[0] + outer[1] * outer[1]

    rho_a = (ratio(num_a[0], den), ratio(num_a[1], den))
    rho_b = (ratio(num_b[0], den), ratio(num_b[1], den))

    square_sum = rho_a[0] ** 2 + rho_a[1] ** 2 + rho_b[0] ** 2 + rho_b[1] ** 2
    scale = min((1 << SCALE_FRACTION) + round_shift(square_sum, 17), CONST_MAX)

    c2 = conj_mul(rho_a, rho_b)
    c2 = (sat_const(round_shift(c2[0], 16)), sat_const(round_shift(c2[1], 16)))
    c2_rot = (sat_const(round_shift(c2[0] * ROOT_HALF + c2[1] * ROOT_HALF, 16)),
              sat_const(round_shift(c2[1] * ROOT_HALF - c2[0] * ROOT_HALF, 16)))

    c1 = (sat_const(rho_b[0] + rho_a[0]), sat_const(rho_b[1] - rho_a[1]))
    c1_rot = (sat_const(round_shift(c1[0] * COS_8 + c1[1] * SIN_8, 16)),
              sat_const(round_shift(c1[1] * COS_8 - c1[0] * SIN_8, 16)))

    noise_m = min(round_shift(noise, 18), DIAGONAL_MAX)

    return {
        "den": den, "num_a": tuple(num_a), "num_b": tuple(num_b), "noise_sum": noise,
        "rho_a": rho_a, "rho_b": rho_b, "scale": scale, "c1": c1, "c1_rot": c1_rot,
        "c2": c2, "c2_rot": c2_rot, "noise": noise_m,
    }


# ----------------------------------------------------------------------
# Direct gains
# ----------------------------------------------------------------------

def pilot_gain(spectrum, i):
    """s_i * j^i * Y(4i) on raw integers (17 bits)."""
    re, im = spectrum[4 * (i % 64)]
    for _ in range(i % 4):
        re, im = -im, re
    sign = pilot_sign(i % 64)
    return (sign * re, sign * im)


def direct_gain(spectrum, j):
    """Pre-rotated direct gain of carrier j, zero beyond carrier 255."""
    if j >= CARRIERS:
        return (0, 0)
    i, phase = divmod(j, 4)
    taps = INTERP_TAPS[phase]
    acc = [0, 0]
    for m in range(4):
        gain = pilot_gain(spectrum, i - 1 + m)
        acc[0] += taps[m] * gain[0]
        acc[1] += taps[m] * gain[1]
    return (round_shift(acc[0], 12), round_shift(acc[1], 12))


# ----------------------------------------------------------------------
# Main pass
# ----------------------------------------------------------------------

def combined(spectrum, k, rho_a, rho_b):
    """Y(k) + conj(rhoB) Y(k-1) + conj(rhoA) Y(k+1), saturated to 18 bits."""
    zero = (0, 0)
    below = spectrum[k - 1] if k > 0 else zero
    above = spectrum[k + 1] if k < CARRIERS - 1 else zero
    centre = spectrum[k]
    term_b = conj_mul(rho_b, below)
    term_a = conj_mul(rho_a, above)
    re = (centre[0] << 16) + term_b[0] + term_a[0]
    im = (centre[1] << 16) + term_b[1] + term_a[1]
    return (sat18(round_shift(re, 16)), sat18(round_shift(im, 16)))


def estimate(spectra):
    """spectra[h][k] = (I, Q) for four hydrophones and 256 carriers."""
    pre = pre_pass(spectra)
    gains = [[direct_gain(spectra[h], j) for j in range(CARRIERS + 2)]
             for h in range(HYDROPHONES)]

    rows = []
    sums = []
    for k in range(CARRIERS):
        energy = 0
        cross1 = [0, 0]
        cross2 = [0, 0]
        match = [0, 0]
        for h in range(HYDROPHONES):
            g0, g1, g2 = gains[h][k], gains[h][k + 1], gains[h][k + 2]
            w = combined(spectra[h], k, pre["rho_a"], pre["rho_b"])
            energy += g0[0] * g0[0] + g0[1] * g0[1]
            for acc, other in ((cross1, g1), (cross2, g2), (match, w)):
                product = conj_mul(g0, other)
                acc[0] += product[0]
                acc[1] += product[1]

        energy_q = min(round_shift(energy, M_SHIFT), DATA_MAX)
        x1 = [sat18(round_shift(v, M_SHIFT)) for v in cross1]
        x2 = [sat18(round_shift(v, M_SHIFT)) for v in cross2]
        zs = [sat18(round_shift(v, M_SHIFT)) for v in match]
        sums.append((energy_q, tuple(x1), tuple(x2), tuple(zs)))

        c1, c2 = pre["c1_rot"], pre["c2_rot"]
        m1 = (sat16(round_shift(c1[0] * x1[0] - c1[1] * x1[1], 16)),
              sat16(round_shift(c1[0] * x1[1] + c1[1] * x1[0], 16)))
        m2 = (sat16(round_shift(c2[0] * x2[0] - c2[1] * x2[1], 16)),
              sat16(round_shift(c2[0] * x2[1] + c2[1] * x2[0], 16)))
        rc, rs = rotation(k)
        z = (sat16(round_shift(rc * zs[0] - rs * zs[1], 16)),
             sat16(round_shift(rc * zs[1] + rs * zs[0], 16)))
        diagonal = round_shift(pre["scale"] * energy_q, SCALE_FRACTION) + pre["noise"]
        diagonal = clamp(diagonal, 0, DIAGONAL_MAX)
        rows.append((diagonal, m1, m2, z))

    return {
        "rows": rows,
        "nm0": [nm0_word(row) for row in rows],
        "nm1": [nm1_word(row) for row in rows],
        "sums": sums,
        "gains": gains,
        "pilot_gains": [[pilot_gain(spectra[h], i) for i in range(64)] for h in range(HYDROPHONES)],
        **pre,
    }


# ----------------------------------------------------------------------
# Memory words
# ----------------------------------------------------------------------

def pack16(x):
    return x & 0xFFFF


def nm0_word(row):
    diagonal, m1, _, _ = row
    return (pack16(m1[1]) << 48) | (pack16(m1[0]) << 32) | pack16(diagonal)


def nm1_word(row):
    _, _, m2, z = row
    return (pack16(z[1]) << 48) | (pack16(z[0]) << 32) | (pack16(m2[1]) << 16) | pack16(m2[0])
