#!/usr/bin/env python3
# ----------------------------------------------------------------------
# study.py
# Fixed-point solver against a float solve
# ----------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import ldl
import systems

REG_DEFAULT = 0x40

# Largest error in output LSBs allowed on the four-hydrophone systems
ERROR_LIMIT = 4


def check_reciprocal():
    """Every pivot magnitude: relative error and operand ranges."""
    worst = 0.0
    errors = []
    quotients = []
    for magnitude in range(1, 32769):
        shift, mantissa = ldl.normalize(magnitude)
        _, error, quotient = ldl.newton(mantissa)
        errors.append(error)
        quotients.append(quotient)
        rs, _ = ldl.reciprocal(magnitude)
        worst = max(worst, abs(rs * 2.0 ** (shift - 31) * magnitude - 1))
    print("reciprocal: relative error %.2e, E %d..%d, Q %d..%d"
          % (worst, min(errors), max(errors), min(quotients), max(quotients)))
    return worst < 3e-5 and max(errors) < 1 << 17 and 1 << 15 < min(quotients) and max(quotients) < 1 << 16


def float_pivots(diagonal, off1, off2, reg_value):
    size = systems.CARRIERS
    pivots = np.zeros(size + 2)
    n = np.zeros(size + 2, complex)
    for j in range(size - 1, -1, -1):
        pivots[j] = diagonal[j] + reg_value
        if j + 1 < size:
            pivots[j] -= abs(n[j + 1]) ** 2 / pivots[j + 1]
        if j + 2 < size:
            pivots[j] -= abs(off2[j]) ** 2 / pivots[j + 2]
        b = off1[j - 1] if j >= 1 else 0
        c = off2[j - 1] if j >= 1 and j + 1 < size else 0
        n[j] = b - (c * np.conj(n[j + 1]) / pivots[j + 1] if j + 1 < size else 0)
    return pivots[:size]


def compare(name, nm0, nm1, reg_value):
    """Print the error of the integer solver and return its maximum."""
    result = ldl.solve(nm0, nm1, reg_value)
    diagonal, off1, off2, z = systems.quantized(nm0, nm1)
    matrix = systems.full_matrix(diagonal, off1, off2, reg_value)
    x = np.linalg.solve(matrix, z)
    pivots = float_pivots(diagonal, off1, off2, reg_value)

    reference = np.round(4096 * x)
    out = np.array([s[2] + 1j * s[3] for s in result["symbols"]])
    inside = (abs(reference.real) < 32767) & (abs(reference.imag) < 32767)
    error = np.maximum(abs(out.real - reference.real), abs(out.imag - reference.imag))[inside]
    fixed = np.array(result["pivot"])
    print("%-12s cond %8.3g  pivot %9.1f..%9.1f  saturated %3d  max %6.0f  rms %5.2f  (%d carriers)"
          % (name, np.linalg.cond(matrix), pivots.min(), pivots.max(),
             int(np.sum((fixed == 32767) | (fixed == -32768))), error.max(),
             np.sqrt(np.mean(error ** 2)), int(inside.sum())))
    return error.max()


def main():
    limit = int(sys.argv[1]) if len(sys.argv) > 1 else ERROR_LIMIT
    rng = np.random.default_rng(7)
    cases = [
        ("flat_13", dict(level=8192, spread=2, paths=2, fade=1, rho_a=0.05 + 0.02j, rho_b=-0.04 + 0.03j,
                         noise=200)),
        ("spread32_13", dict(level=8192, spread=32, paths=6, fade=1, rho_a=0.12 - 0.05j, rho_b=0.1 + 0.08j,
                             noise=150)),
        ("spread32_14", dict(level=16000, spread=32, paths=6, fade=0.5, rho_a=-0.15 + 0.1j, rho_b=0.2 - 0.1j,
                             noise=300)),
        ("low_12", dict(level=4096, spread=20, paths=4, fade=1, rho_a=0.3j, rho_b=0.25, noise=60)),
    ]
    worst = 0
    for name, args in cases:
        nm0, nm1 = systems.system(rng, **args)
        worst = max(worst, compare(name, nm0, nm1, REG_DEFAULT))

    # Not held to the limit: one hydrophone, pivots near 100
    nm0, nm1 = systems.system(rng, level=8192, spread=32, paths=5, fade=0.2, rho_a=0.35 + 0.1j,
                              rho_b=-0.3 + 0.2j, noise=5, hydrophones=1)
    compare("one_phone", nm0, nm1, REG_DEFAULT)

    if not check_reciprocal():
        print("STUDY FAIL: reciprocal out of its ranges")
        sys.exit(1)
    if worst > limit:
        print("STUDY FAIL: error %d LSB above the limit of %d" % (worst, limit))
        sys.exit(1)
    print("STUDY PASS: error at most %d LSB" % worst)


if __name__ == "__main__":
    main()
