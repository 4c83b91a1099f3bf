# ----------------------------------------------------------------------
# ldl.py
# Bit-exact model of the banded LDL solver
# ----------------------------------------------------------------------

CARRIERS = 256

# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------

U_FRACTION = 14
W_FRACTION = 1
X_FRACTION = 14
AR_FRACTION = 14

SEED_INDEX_BITS = 7


def rnd(value, shift):
    """Add half an LSB, then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------

SEEDS = [rnd((1 << 19) // (257 + 2 * i), 1) for i in range(1 << SEED_INDEX_BITS)]


def normalize(pivot):
    """Left shift and mantissa of |pivot|, leading one forced."""
    magnitude = -pivot if pivot < 0 else pivot
    shift = 0
    while shift < 15 and not (magnitude << shift) & 0x8000:
        shift += 1
    mantissa = ((magnitude << shift) & 0xFFFF) | 0x8000
    return shift, mantissa


def newton(mantissa):
    """Seed, Newton error term and quotient of a normalized mantissa."""
    seed = SEEDS[(mantissa >> 8) & 0x7F]
    error = rnd((1 << 26) - mantissa * seed, 9)
    return seed, error, rnd(seed * error, 10)


def reciprocal(pivot):
    """1/pivot as (Rs, s): value Rs * 2^(s - 31), 2^15 < |Rs| < 2^16."""
    shift, mantissa = normalize(pivot)
    _, _, quotient = newton(mantissa)
    return (-quotient if pivot < 0 else quotient), shift


# ----------------------------------------------------------------------
# Complex helpers on (I, Q) pairs
# ----------------------------------------------------------------------

def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    """a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj_mul(a, b):
    """conj(a) * b."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def scale_by_reciprocal(value, recip, offset, bits):
    """value * r, rounded at 2^(s - offset) and saturated."""
    rs, shift = recip
    return tuple(sat(rnd(v * rs, offset - shift), bits) for v in value)


def square_mantissa(n):
    energy = n[0] * n[0] + n[1] * n[1]
    exponent = max(0, energy.bit_length() - 17)
    return energy >> exponent, exponent


# ----------------------------------------------------------------------
# Memory words
# ----------------------------------------------------------------------

def unpack_nm0(word):
    """{M_k,k+1 (Q, I), 16'h0, M_kk}."""
    diagonal = word & 0xFFFF
    off = (signed(word >> 32, 16), signed(word >> 48, 16))
    return diagonal, off


def unpack_nm1(word):
    """{z_k (Q, I), M_k,k+2 (Q, I)}."""
    off2 = (signed(word, 16), signed(word >> 16, 16))
    z = (signed(word >> 32, 16), signed(word >> 48, 16))
    return off2, z


def pack_factor0(u1, u2):
    """nm0[j] after the factorization: {U1 (Q, I), U2 (Q, I)}."""
    value = 0
    for part in (u1[1], u1[0], u2[1], u2[0]):
        value = (value << 16) | (part & 0xFFFF)
    return value


def pack_factor1(pivot, y):
    """nm1[j] after the factorization: {8'h0, D, y (Q, I) 20 bits each}."""
    return ((pivot & 0xFFFF) << 40) | ((y[1] & 0xFFFFF) << 20) | (y[0] & 0xFFFFF)


# ----------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------

def solve(nm0, nm1, reg_value, guard=False):
    """Factor, substitute and return the symbol stream and the factors.

    guard selects revision A1, where a pivot of zero or below is replaced
    by REG for the reciprocal alone. The stored pivot and the reliability
    keep the saturated value in both revisions.
    """
    diagonal = [0] * CARRIERS
    off1 = [(0, 0)] * CARRIERS
    off2 = [(0, 0)] * CARRIERS
    z = [(0, 0)] * CARRIERS
    for k in range(CARRIERS):
        diagonal[k], off1[k] = unpack_nm0(nm0[k])
        off2[k], z[k] = unpack_nm1(nm1[k])

    zero = (0, 0)
    size = CARRIERS + 2
    pivot = [0] * CARRIERS
    recip = [(0, 0)] * size
    n = [zero] * size
    u1 = [zero] * size
    u2 = [zero] * size
    w = [zero] * size
    y = [zero] * CARRIERS
    mantissa = [(0, 0)] * size
    guarded = []
    trace = []

    # Factorization and forward substitution, carrier 255 down to 0
    for j in range(CARRIERS - 1, -1, -1):
        e = off2[j]
        pb = e[0] * u2[j + 2][0] + e[1] * u2[j + 2][1]
        ar = ((diagonal[j] + reg_value) << AR_FRACTION) + (1 << (AR_FRACTION - 1)) - pb

        rs, shift = recip[j + 1]
        nm, exponent = mantissa[j + 1]
        product = nm * rs
        left = exponent + shift - 17
        leak = product << left if left >= 0 else product >> -left
        pivot[j] = sat((ar - leak) >> AR_FRACTION, 16)
        if guard and pivot[j] <= 0:
            guarded.append(j)
            recip[j] = reciprocal(reg_value)
        else:
            recip[j] = reciprocal(pivot[j])

        b = off1[j - 1] if j >= 1 else zero
        c = off2[j - 2] if j >= 2 else zero
        t = mul_conj(u2[j + 1], n[j + 1])
        n[j] = tuple(sat(rnd((b[i] << U_FRACTION) - t[i], U_FRACTION), 18) for i in range(2))
        mantissa[j] = square_mantissa(n[j])

        p1 = mul(u1[j + 1], w[j + 1])
        p2 = mul(u2[j + 2], w[j + 2])
        w[j] = tuple(sat(rnd((z[j][i] << (U_FRACTION + W_FRACTION)) - p1[i] - p2[i], U_FRACTION), 18)
                     for i in range(2))

        u1[j] = scale_by_reciprocal(n[j], recip[j], 17, 16)
        u2[j] = scale_by_reciprocal(c, recip[j], 17, 16)
        y[j] = scale_by_reciprocal(w[j], recip[j], 18, 20)
        trace.append({"carrier": j, "ar": ar, "leak": leak})

    # Back substitution, carrier 0 up to 255
    symbols = []
    x1 = zero
    x2 = zero
    for j in range(CARRIERS):
        q1 = conj_mul(u1[j], x1)
        q2 = conj_mul(u2[j], x2)
        x = tuple(sat(rnd((y[j][i] << U_FRACTION) - q1[i] - q2[i], U_FRACTION), 18) for i in range(2))
        out = tuple(sat(rnd(v, X_FRACTION - 12), 16) for v in x)
        symbols.append((j, pivot[j], out[0], out[1], x))
        x2, x1 = x1, x

    factor0 = [pack_factor0(u1[k], u2[k]) for k in range(CARRIERS)]
    factor1 = [pack_factor1(pivot[k], y[k]) for k in range(CARRIERS)]
    return {"symbols": symbols, "pivot": pivot, "factor0": factor0, "factor1": factor1,
            "guarded": guarded, "trace": trace[::-1]}


def symbol_word(symbol):
    """{reliability, Q, I} as sent on sym_data."""
    _, pivot, re, im, _ = symbol
    return ((pivot & 0xFFFF) << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
