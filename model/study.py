#!/usr/bin/env python3
# ----------------------------------------------------------------------
# study.py
# Model studies of the demodulator algorithm
# ----------------------------------------------------------------------

import argparse
import cmath
import math
import random

import numpy as np

import estimator
import fft
import ingress
from carriers import (CARRIERS, DATA, HYDROPHONES, OUTER_NULLS, PILOTS, TRIAL_EIGHTHS, carrier_kind,
                      pilot_sign)
from channel import Channel, random_paths
from gen_cases import block_beats, clean_samples, dominant32_paths
from odm import demodulate
from sequencer import choose_offset
from reference import (TRIAL_OFFSETS, ReferenceDemodulator, estimator_taps,
                       interpolate, linear_taps)
from transmitter import PILOT_LEVEL, Transmitter


def decibels(ratio):
    if ratio < 1e-20:
        return -math.inf
    return 10.0 * math.log10(ratio)


def nearest_trial(eps):
    return min(range(len(TRIAL_OFFSETS)), key=lambda t: abs(TRIAL_OFFSETS[t] - eps))


def received_frames(channel, transmitter):
    block = transmitter.next_block()
    received = channel.receive(block["samples"])
    frames = [[complex(i, q) for i, q in samples] for samples in received]
    return block, received, frames


# ----------------------------------------------------------------------
# Study 1: direct-gain interpolation against path delay
# ----------------------------------------------------------------------

def interpolation_error():
    carriers = np.arange(CARRIERS)
    print("Study 1: direct-gain interpolation error (dB relative to |G|^2), one path")
    print("  %-6s %12s %14s %14s" % ("delay", "linear", "FIR float", "FIR model"))

    for delay in (0, 4, 8, 12, 16, 20, 24, 28, 30, 31, 32):
        truth = np.exp(-2j * np.pi * carriers * delay / CARRIERS)
        pilots = truth[PILOTS]
        linear = interpolate(pilots, linear_taps(), pre_rotate=False)
        fir = interpolate(pilots, estimator_taps(), pre_rotate=True)

        spectrum = [(0, 0)] * CARRIERS
        for i, k in enumerate(PILOTS):
            value = PILOT_LEVEL * pilot_sign(i) * truth[k]
            spectrum[k] = (round(value.real), round(value.imag))
        model = np.zeros(CARRIERS, dtype=complex)
        for k in range(CARRIERS):
            re, im = estimator.direct_gain(spectrum, k)
            model[k] = complex(re, im) * cmath.exp(-1j * math.pi * k / 8.0) / PILOT_LEVEL

        errors = [decibels(np.mean(np.abs(estimate - truth) ** 2)) for estimate in (linear, fir, model)]
        print("  %-6d %12.1f %14.1f %14.1f" % (delay, errors[0], errors[1], errors[2]))
    print()


# ----------------------------------------------------------------------
# Study 2: neighbor-gain ratios against residual offset
# ----------------------------------------------------------------------

def leakage(frequency):
    """Gain of a carrier at a distance frequency (in carriers) after the transform."""
    n = np.arange(CARRIERS)
    return np.mean(np.exp(2j * np.pi * frequency * n / CARRIERS))


def neighbor_ratio_error(trials=6):
    print("Study 2: neighbor-gain ratios, steady state, 4 paths up to 20 samples")
    print("  %-9s %-6s %12s %12s %12s %12s" % ("residual", "SNR", "|rhoA true|", "|rhoA err|",
                                               "|rhoB true|", "|rhoB err|"))
    for residual in (0.0, 0.125):
        true_a = leakage(residual - 1) / leakage(residual)
        true_b = leakage(residual + 1) / leakage(residual)
        for snr_db in (None, 25.0):
            error_a = []
            error_b = []
            for seed in range(trials):
                rng = random.Random(200 + seed)
                paths = [random_paths(rng, 4, max_delay=20) for _ in range(HYDROPHONES)]
                eps = TRIAL_OFFSETS[2] + residual
                channel = Channel(paths, eps, snr_db, seed)
                transmitter = Transmitter(seed)
                reference = ReferenceDemodulator()
                for _ in range(2):
                    _, _, frames = received_frames(channel, transmitter)
                    result = reference.demodulate_frames(frames, trial=2)
                error_a.append(abs(result["rho_a"] - true_a))
                error_b.append(abs(result["rho_b"] - true_b))
            print("  %-9.3f %-6s %12.4f %12.4f %12.4f %12.4f"
                  % (residual, "none" if snr_db is None else "%.0f" % snr_db, abs(true_a),
                     np.mean(error_a), abs(true_b), np.mean(error_b)))
    print()


# ----------------------------------------------------------------------
# Study 3: offset search in the drift case
# ----------------------------------------------------------------------

DRIFT = (0.125, 0.17, 0.22, 0.27, 0.32, 0.375)
CLEAR_MARGIN = 1.0 / 16


def offset_search(trials=16):
    print("Study 3: offset search, drift +0.125 to +0.375 over %d blocks, dominant path at 32,"
          " SNR 25 dB, %d channels" % (len(DRIFT), trials))
    print("  %-14s %-11s %14s %14s %16s" % ("tail rotation", "zero 0..31", "wrong (clear)",
                                          "wrong (near)", "mean |residual|"))
    clear = [abs(eps - TRIAL_OFFSETS[nearest_trial(eps)]) <= CLEAR_MARGIN for eps in DRIFT]
    best = np.mean([abs(eps - TRIAL_OFFSETS[nearest_trial(eps)]) for eps in DRIFT])

    for tail_rotation in (True, False):
        for zero_head in ("tail", True, False):
            wrong_clear = wrong_near = 0
            residuals = []
            for seed in range(trials):
                channel = Channel(dominant32_paths(300 + seed), list(DRIFT), 25.0, seed)
                transmitter = Transmitter(seed)
                reference = ReferenceDemodulator(tail_rotation=tail_rotation, zero_head=zero_head)
                for index, eps in enumerate(DRIFT):
                    _, _, frames = received_frames(channel, transmitter)
                    result = reference.demodulate_frames(frames)
                    wrong = result["trial"] != nearest_trial(eps)
                    if clear[index]:
                        wrong_clear += wrong
                    else:
                        wrong_near += wrong
                    residuals.append(abs(eps - TRIAL_OFFSETS[result["trial"]]))
            print("  %-14s %-11s %9d/%-4d %9d/%-4d %16.3f"
                  % ("yes" if tail_rotation else "no",
                     {"tail": "strong tail", True: "always", False: "never"}[zero_head],
                     wrong_clear, trials * sum(clear), wrong_near,
                     trials * (len(DRIFT) - sum(clear)), np.mean(residuals)))
    print("  Clear blocks lie within 1/16 of a trial offset. The smallest possible mean")
    print("  residual is %.3f." % best)
    print()


# ----------------------------------------------------------------------
# Study 4: bit-exact chain against the floating-point reference
# ----------------------------------------------------------------------

def symbol_errors(estimates, sent):
    errors = 0
    for estimate, symbol in zip(estimates, sent):
        errors += (estimate.real > 0) != (symbol.real > 0) or (estimate.imag > 0) != (symbol.imag > 0)
    return errors


def chain_quality(blocks=5):
    print("Study 4: output EVM and symbol errors, %d blocks, 4 paths up to 20 samples, "
          "offset +0.14" % blocks)
    print("  %-5s %12s %12s %14s %10s %10s" % ("SNR", "EVM float", "EVM model", "model-float",
                                              "SER float", "SER model"))
    for snr_db in (5.0, 10.0, 15.0, 20.0, 25.0, 30.0):
        rng = random.Random(400)
        paths = [random_paths(rng, 4, max_delay=20) for _ in range(HYDROPHONES)]
        channel = Channel(paths, 0.14, snr_db, 7)
        transmitter = Transmitter(7)
        beats = []
        sent = []
        for _ in range(blocks):
            block, received, _ = received_frames(channel, transmitter)
            beats.extend(block_beats(received))
            sent.append(np.array(block["spectrum"])[DATA] / PILOT_LEVEL)

        float_results = ReferenceDemodulator().demodulate(beats)
        _, model_blocks = demodulate(beats)

        error_float = error_model = error_between = power = 0.0
        errors_float = errors_model = 0
        for index in range(1, blocks):
            reference_symbols = float_results[index]["symbols"][DATA]
            model_symbols = np.array([complex(i, q) for _, q, i in model_blocks[index]["symbols"]])
            model_symbols = model_symbols[DATA] / 4096.0
            error_float += np.sum(np.abs(reference_symbols - sent[index]) ** 2)
            error_model += np.sum(np.abs(model_symbols - sent[index]) ** 2)
            error_between += np.sum(np.abs(model_symbols - reference_symbols) ** 2)
            power += np.sum(np.abs(sent[index]) ** 2)
            errors_float += symbol_errors(reference_symbols, sent[index])
            errors_model += symbol_errors(model_symbols, sent[index])
        count = (blocks - 1) * len(DATA)
        print("  %-5.0f %12.1f %12.1f %14.1f %10.4f %10.4f"
              % (snr_db, decibels(error_float / power), decibels(error_model / power),
                 decibels(error_between / power), errors_float / count, errors_model / count))
    print("  The first block is left out, because it is added without tail rotation.")
    print()


# ----------------------------------------------------------------------
# Study 5: noise-term bias from residual leakage
# ----------------------------------------------------------------------

def leakage_bias(residual):
    """Mean outer-null energy from the other carriers, relative to P^2."""
    total = 0.0
    for k in OUTER_NULLS:
        for carrier in range(CARRIERS):
            if carrier_kind(carrier) != "null":
                distance = (k - carrier + CARRIERS // 2) % CARRIERS - CARRIERS // 2
                total += abs(leakage(residual - distance)) ** 2
    return total / len(OUTER_NULLS)


def noise_bias(trials=4):
    print("Study 5: noise-term bias from residual leakage, no noise, steady state")
    print("  %-9s %16s %16s %18s" % ("residual", "predicted (dB)", "measured (dB)",
                                     "ratio at 25 dB"))
    for residual in (0.0, 1.0 / 32, 1.0 / 16, 3.0 / 32, 1.0 / 8):
        measured = []
        for seed in range(trials):
            rng = random.Random(500 + seed)
            paths = [random_paths(rng, 4, max_delay=20) for _ in range(HYDROPHONES)]
            channel = Channel(paths, TRIAL_OFFSETS[2] + residual, None, seed)
            transmitter = Transmitter(seed)
            reference = ReferenceDemodulator()
            for _ in range(2):
                _, _, frames = received_frames(channel, transmitter)
                result = reference.demodulate_frames(frames, trial=2)
            measured.append(result["noise"] / PILOT_LEVEL ** 2)
        predicted = leakage_bias(residual)
        noise_25 = 10.0 ** (-25.0 / 10.0)
        print("  %-9.4f %16.1f %16.1f %18.2f" % (residual, decibels(predicted),
                                                  decibels(np.mean(measured)),
                                                  np.mean(measured) / noise_25))
    print("  dB relative to P^2 (one carrier at unit channel gain). The last column is the")
    print("  measured bias over the noise term of a 25 dB channel.")
    print()


# ----------------------------------------------------------------------
# Study 6: offset search on clean blocks
# ----------------------------------------------------------------------

def clean_metrics(buffers, zero_head):
    """Null metric of every trial, bit-exact, for four equal frames."""
    assert all(buffer == buffers[0] for buffer in buffers)
    return [HYDROPHONES * fft.null_energy([fft.spectrum(buffers[0], trial, zero_head)])
            for trial in range(len(TRIAL_EIGHTHS))]


def clean_search(blocks=500):
    print("Study 6: offset search on clean blocks, %d blocks at each trial offset, random QPSK and"
          " phase, flat channel, no noise, bit-exact model" % blocks)
    print("  %-12s %7s %7s %7s %7s %11s %22s" % ("zero 0..31", "-3/8", "-1/8", "+1/8", "+3/8", "wrong",
                                                "runner-up / chosen"))
    settings = ("strong tail", "always", "never", "0..63 always")
    wrong = {setting: [0] * len(TRIAL_EIGHTHS) for setting in settings}
    smallest = {setting: math.inf for setting in settings}
    strong = 0
    rng = random.Random(600)

    for trial, eighths in enumerate(TRIAL_EIGHTHS):
        for number in range(blocks):
            block = {"seed": 6000 + blocks * trial + number, "eighths": eighths,
                     "phase": rng.uniform(0.0, 2.0)}
            handed = ingress.run(block_beats(clean_samples(block)))["blocks"][0]
            strong += handed["tail_strong"]

            # the rule gives one of the other two settings, so each is run once
            metrics = {zero_head: clean_metrics(handed["buffers"], zero_head) for zero_head in (True, False)}

            # words 0 to 63 zeroed, the window that the rule replaced
            head64 = [[(0, 0)] * 64 + buffer[64:] for buffer in handed["buffers"]]
            metrics["64"] = clean_metrics(head64, False)
            for setting, zero_head in zip(settings, (handed["tail_strong"], True, False, "64")):
                ranked = sorted(metrics[zero_head])
                chosen = choose_offset(metrics[zero_head])
                wrong[setting][trial] += chosen != trial
                smallest[setting] = min(smallest[setting], ranked[1] / ranked[0] if ranked[0] else math.inf)

    total = blocks * len(TRIAL_EIGHTHS)
    for setting in settings:
        print("  %-12s %7d %7d %7d %7d %6d/%-4d %22.6g"
              % ((setting,) + tuple(wrong[setting]) + (sum(wrong[setting]), total, smallest[setting])))
    print("  %d of %d tails were strong. Every hydrophone carries the same samples, so one" % (strong, total))
    print("  frame per trial gives the null metric, four times over.")
    print()


STUDIES = {"1": interpolation_error, "2": neighbor_ratio_error, "3": offset_search,
           "4": chain_quality, "5": noise_bias, "6": clean_search}


def main():
    parser = argparse.ArgumentParser(description="Run the model studies.")
    parser.add_argument("numbers", nargs="*", help="studies to run (default: all)")
    args = parser.parse_args()
    unknown = [number for number in args.numbers if number not in STUDIES]
    if unknown:
        parser.error("no study %s" % " ".join(unknown))
    for number in args.numbers or sorted(STUDIES):
        STUDIES[number]()


if __name__ == "__main__":
    main()
