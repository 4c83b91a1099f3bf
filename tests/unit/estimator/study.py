#!/usr/bin/env python3
# ----------------------------------------------------------------------
# study.py
# Interpolation and neighbor-ratio accuracy of the estimator
# ----------------------------------------------------------------------

import argparse
import sys

import numpy as np

import block_spectra as channel
import estimator

INTERP_LIMIT_DB = -25.0
RATIO_LIMIT = 0.06

LINEAR_TAPS = ((0, 4096, 0, 0), (0, 3072, 1024, 0), (0, 2048, 2048, 0), (0, 1024, 3072, 0))


# ----------------------------------------------------------------------
# Direct-gain error against delay
# ----------------------------------------------------------------------

def interpolation_error(delay, rotate):
    rng = np.random.default_rng(1)
    response = channel.gains([delay], [1.0])
    symbols = channel.transmit_symbols(rng)
    spectrum = channel.quantize(channel.receive(symbols, response, 0.0, None, rng))
    k = np.arange(channel.CARRIERS)
    estimate = np.array([complex(*estimator.direct_gain(spectrum, int(j))) for j in k])
    if rotate:
        truth = response * np.exp(1j * np.pi * k / 8) * channel.LEVEL
    else:
        truth = response * channel.LEVEL
    return np.max(np.abs(estimate - truth)) / channel.LEVEL


def linear_unrotated_error(delay):
    """Plain linear interpolation between raw pilot gains, for comparison."""
    rng = np.random.default_rng(1)
    response = channel.gains([delay], [1.0])
    symbols = channel.transmit_symbols(rng)
    spectrum = channel.receive(symbols, response, 0.0, None, rng)
    pilots = np.array([spectrum[4 * i] * channel.pilot_sign(i) for i in range(64)])
    k = np.arange(channel.CARRIERS)
    position = k / 4.0
    lower = np.floor(position).astype(int)
    fraction = position - lower
    estimate = (1 - fraction) * pilots[lower % 64] + fraction * pilots[(lower + 1) % 64]
    return np.max(np.abs(estimate - response * channel.LEVEL)) / channel.LEVEL


# ----------------------------------------------------------------------
# Neighbor ratios against residual offset
# ----------------------------------------------------------------------

def ratio_errors(offset, trials, snr_db):
    rng = np.random.default_rng(7)
    true_a, true_b = channel.leak_ratios(offset)
    errors = []
    noise_bias = []
    for _ in range(trials):
        paths = [channel.random_paths(rng, 32, 5) for _ in range(channel.HYDROPHONES)]
        _, responses, spectra = channel.block(rng, paths, offset, snr_db)
        result = estimator.estimate(spectra)
        rho_a = complex(*result["rho_a"]) / 65536
        rho_b = complex(*result["rho_b"]) / 65536
        errors.append(max(abs(rho_a - true_a), abs(rho_b - true_b)))
        sigma2 = channel.LEVEL ** 2 * 10 ** (-snr_db / 10)
        noise = result["noise_sum"] / 128.0
        mean_gain = np.mean([np.mean(np.abs(r) ** 2) for r in responses]) * channel.LEVEL ** 2
        noise_bias.append((noise - sigma2) / mean_gain)
    rms = float(np.sqrt(np.mean(np.square(errors))))
    return true_a, true_b, max(errors), rms, float(np.mean(noise_bias))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", choices=("design", "linear"), default="design")
    parser.add_argument("--trials", type=int, default=8)
    args = parser.parse_args()
    if args.taps == "linear":
        estimator.INTERP_TAPS = LINEAR_TAPS

    delays = np.arange(0, 33)
    errors = [interpolation_error(d, True) for d in delays]
    worst = int(np.argmax(errors))
    worst_db = 20 * np.log10(errors[worst])
    linear_db = 20 * np.log10(max(linear_unrotated_error(32.0), 1e-12))
    print("FIGURE interp_worst_db %.1f at delay %d" % (worst_db, delays[worst]))
    print("FIGURE linear_delay32_db %.1f" % linear_db)

    failed = worst_db > INTERP_LIMIT_DB
    for offset in (0.0, 0.125):
        true_a, true_b, error, rms, bias = ratio_errors(offset, args.trials, 30.0)
        print("FIGURE ratio offset %.3f |rhoA| %.4f |rhoB| %.4f error worst %.4f rms %.4f noise bias %.4f"
              % (offset, abs(true_a), abs(true_b), error, rms, bias))
        failed |= error > RATIO_LIMIT

    print("STUDY FAIL" if failed else "STUDY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
