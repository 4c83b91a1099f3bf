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
from carriers import (CARRIERS, DATA, HYDROPHONES, OUTER_NULLS, PILOTS, TAIL_WORDS, TRIAL_EIGHTHS,
                      carrier_kind, pilot_sign)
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
    print("  %-14s %-12s %14s %14s %16s" % ("tail rotation", "tail 256..287", "wrong (clear)",
                                           "wrong (near)", "mean |residual|"))
    clear = [abs(eps - TRIAL_OFFSETS[nearest_trial(eps)]) <= CLEAR_MARGIN for eps in DRIFT]
    best = np.mean([abs(eps - TRIAL_OFFSETS[nearest_trial(eps)]) for eps in DRIFT])

    received = []
    for seed in range(trials):
        channel = Channel(dominant32_paths(300 + seed), list(DRIFT), 25.0, seed)
        transmitter = Transmitter(seed)
        received.append([received_frames(channel, transmitter)[2] for _ in DRIFT])

    for tail_rotation in (True, False):
        for trial_tail in (True, False):
            wrong_clear = wrong_near = 0
            residuals = []
            for blocks in received:
                reference = ReferenceDemodulator(tail_rotation=tail_rotation, trial_tail=trial_tail)
                for index, (eps, frames) in enumerate(zip(DRIFT, blocks)):
                    result = reference.demodulate_frames(frames)
                    wrong = result["trial"] != nearest_trial(eps)
                    if clear[index]:
                        wrong_clear += wrong
                    else:
                        wrong_near += wrong
                    residuals.append(abs(eps - TRIAL_OFFSETS[result["trial"]]))
            print("  %-14s %-13s %9d/%-4d %9d/%-4d %16.3f"
                  % ("yes" if tail_rotation else "no", "per trial" if trial_tail else "last choice",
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
    print("  The first block is left out, because its samples 288 to 319 are added unrotated.")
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

SILENT_TAILS = [[(0, 0)] * TAIL_WORDS for _ in range(HYDROPHONES)]
METRICS = ("per trial", "zeroed if strong")


def null_metrics(buffers, tails):
    """Null metric of every trial, bit-exact. Four equal frames are
    transformed once and the metric taken four times over."""
    if all(buffer == buffers[0] for buffer in buffers) and all(tail == tails[0] for tail in tails):
        return [HYDROPHONES * fft.null_energy([fft.spectrum(buffers[0], tails[0], trial)])
                for trial in range(len(TRIAL_EIGHTHS))]
    return fft.search(buffers, tails)[1]


def zeroed_metrics(frames, handed):
    """Null metrics with the whole tail added for the last choice, and words
    0 to 31 left out of every trial when 32 times the tail level |I| + |Q|
    exceeds the head level. Returns the metrics and whether the tail is strong."""
    head_level = sum(abs(i) + abs(q) for frame in frames for i, q in frame[:CARRIERS])
    tail_level = sum(abs(i) + abs(q) for frame in frames for i, q in frame[CARRIERS:])
    strong = 32 * tail_level > head_level
    buffers = []
    for buffer, tail in zip(handed["buffers"], handed["tails"]):
        head = [(0, 0)] * TAIL_WORDS
        if not strong:
            head = []
            for (head_i, head_q), (i, q) in zip(buffer, tail):
                rotated_i, rotated_q = ingress.rotate_tail(i, q, handed["prev_offset"], handed["prev_valid"])
                head.append((ingress.saturate16(head_i + rotated_i), ingress.saturate16(head_q + rotated_q)))
        buffers.append(head + buffer[TAIL_WORDS:])
    return null_metrics(buffers, SILENT_TAILS), strong


def margin(metrics):
    ranked = sorted(metrics)
    return ranked[1] / ranked[0] if ranked[0] else math.inf


def clean_search(blocks=500):
    print("Study 6: offset search on clean blocks, %d blocks at each trial offset, random QPSK and"
          " phase, flat channel, no noise, bit-exact model" % blocks)
    print("  %-17s %7s %7s %7s %7s %11s %22s" % ("metric", "-3/8", "-1/8", "+1/8", "+3/8", "wrong",
                                                "runner-up / chosen"))
    wrong = {metric: [0] * len(TRIAL_EIGHTHS) for metric in METRICS}
    smallest = {metric: math.inf for metric in METRICS}
    strong = 0
    rng = random.Random(600)

    for trial, eighths in enumerate(TRIAL_EIGHTHS):
        for number in range(blocks):
            block = {"seed": 6000 + blocks * trial + number, "eighths": eighths,
                     "phase": rng.uniform(0.0, 2.0)}
            frames = clean_samples(block)
            handed = ingress.run(block_beats(frames))["blocks"][0]
            zeroed, tail_strong = zeroed_metrics(frames, handed)
            strong += tail_strong
            for metric, metrics in zip(METRICS, (null_metrics(handed["buffers"], handed["tails"]), zeroed)):
                wrong[metric][trial] += choose_offset(metrics) != trial
                smallest[metric] = min(smallest[metric], margin(metrics))

    total = blocks * len(TRIAL_EIGHTHS)
    for metric in METRICS:
        print("  %-17s %7d %7d %7d %7d %6d/%-4d %22.6g"
              % ((metric,) + tuple(wrong[metric]) + (sum(wrong[metric]), total, smallest[metric])))
    print("  %d of %d tails were strong. Every hydrophone carries the same samples, so one" % (strong, total))
    print("  frame per trial gives the null metric, four times over.")
    print()


# ----------------------------------------------------------------------
# Study 7: offset search on blocks with strong tails
# ----------------------------------------------------------------------

ECHO_DELAYS = (16, 32)
ECHO_GAINS = (0.3, 0.4, 0.5)


def echo_pair(rng, number, delay, gain, own_phase):
    """Samples of a flat block and of a block through gain * x[n] + x[n - delay]
    on the same trial, and that trial. With own_phase the delayed path takes
    a phase of its own on every hydrophone."""
    trial = rng.randrange(len(TRIAL_EIGHTHS))
    flat = {"seed": 2 * number, "eighths": TRIAL_EIGHTHS[trial], "phase": rng.uniform(0.0, 2.0)}
    echo = {"seed": 2 * number + 1, "eighths": TRIAL_EIGHTHS[trial], "phase": rng.uniform(0.0, 2.0)}
    phases = [rng.uniform(-math.pi, math.pi) if own_phase else 0.0 for _ in range(HYDROPHONES)]
    frames = [clean_samples(dict(echo, paths=[(0, gain), (delay, cmath.rect(1.0, phase))]))[0]
              for phase in phases]
    return clean_samples(flat), frames, trial


def strong_tails(blocks=100):
    print("Study 7: offset search on strong tails, %d blocks per row, each after a flat block on the"
          " same trial, random QPSK, trial and phase, no noise, bit-exact model" % blocks)
    print("  %-6s %-5s %-6s %20s %20s %10s" % ("delay", "gain", "phase", "wrong, per trial",
                                               "wrong, zeroed", "strong"))
    rng = random.Random(700)
    number = 7000
    total = {metric: 0 for metric in METRICS}
    smallest = {metric: math.inf for metric in METRICS}
    flat_wrong = 0

    for delay in ECHO_DELAYS:
        for gain in ECHO_GAINS:
            for own_phase in (False, True):
                wrong = {metric: 0 for metric in METRICS}
                row = {metric: math.inf for metric in METRICS}
                strong = 0
                for _ in range(blocks):
                    flat, frames, trial = echo_pair(rng, number, delay, gain, own_phase)
                    number += 1
                    first = ingress.run(block_beats(flat))["blocks"][0]
                    chosen = choose_offset(null_metrics(first["buffers"], first["tails"]))
                    flat_wrong += chosen != trial

                    handed = ingress.run(block_beats(flat) + block_beats(frames), [chosen])["blocks"][1]
                    zeroed, tail_strong = zeroed_metrics(frames, handed)
                    strong += tail_strong
                    for metric, metrics in zip(METRICS, (null_metrics(handed["buffers"], handed["tails"]),
                                                         zeroed)):
                        wrong[metric] += choose_offset(metrics) != trial
                        row[metric] = min(row[metric], margin(metrics))
                for metric in METRICS:
                    total[metric] += wrong[metric]
                    smallest[metric] = min(smallest[metric], row[metric])
                print("  %-6d %-5.1f %-6s %6d/%-4d %8.4g %6d/%-4d %8.4g %5d/%-4d"
                      % (delay, gain, "own" if own_phase else "same", wrong[METRICS[0]], blocks,
                         row[METRICS[0]], wrong[METRICS[1]], blocks, row[METRICS[1]], strong, blocks))

    count = blocks * len(ECHO_DELAYS) * len(ECHO_GAINS) * 2
    for metric in METRICS:
        print("  %-17s wrong %d/%d, smallest runner-up / chosen %.4g"
              % (metric, total[metric], count, smallest[metric]))
    print("  The flat blocks chose another trial %d times. Each row gives the wrong choices and" % flat_wrong)
    print("  the smallest runner-up / chosen of both metrics, and the number of strong tails.")
    print()


STUDIES = {"1": interpolation_error, "2": neighbor_ratio_error, "3": offset_search,
           "4": chain_quality, "5": noise_bias, "6": clean_search, "7": strong_tails}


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
