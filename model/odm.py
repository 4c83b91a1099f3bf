#!/usr/bin/env python3
# ----------------------------------------------------------------------
# odm.py
# Bit-exact top-level model of the demodulator
# ----------------------------------------------------------------------

import argparse
import os
import sys

import estimator
import fft
import ingress
import ldl
import sequencer as sq
from carriers import DATA, TRIAL_EIGHTHS

STATUS_BLOCK_DONE = 0x1
STATUS_FRAMING_ERROR = 0x2
REG_RESET = 0x0040
LAST_DATA_CARRIER = DATA[-1]


# ----------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------

def format_beat(beat):
    tid, last, i, q = beat
    word = (int(last) << 36) | (tid << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)
    return "%010x" % word


def parse_beat(text):
    word = int(text, 16)
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return ((word >> 32) & 0x3, bool((word >> 36) & 1), i - ((i & 0x8000) << 1),
            q - ((q & 0x8000) << 1))


def format_symbol(last, data):
    return "%014x" % ((int(last) << 48) | data)


def mem_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def pack_symbol(reliability, q, i):
    return ((reliability & 0xFFFF) << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# ----------------------------------------------------------------------
# Egress
# ----------------------------------------------------------------------

def egress(symbols):
    """Data carriers of one block as (tlast, tdata) beats."""
    data_carriers = set(DATA)
    beats = []
    for carrier, (reliability, q, i) in enumerate(symbols):
        if carrier in data_carriers:
            beats.append((carrier == LAST_DATA_CARRIER, pack_symbol(reliability, q, i)))
    return beats


# ----------------------------------------------------------------------
# Block chain
# ----------------------------------------------------------------------

def signed16(value):
    return value - ((value & 0x8000) << 1)


def demodulate_block(buffers, tails, sequencer, reg_value, guard=False):
    """Search, final transform, estimate and solve for one handed-over block."""
    energies = [fft.transform(buffers, tails, trial, False)[1] for trial in range(len(TRIAL_EIGHTHS))]
    offset = sequencer.block(energies)

    banks, _ = fft.transform(buffers, tails, offset, True)
    spectra = fft.spectra_from_banks(banks)
    rows = estimator.estimate(spectra)
    solution = ldl.solve(rows["nm0"], rows["nm1"], reg_value, guard)

    symbols = []
    for symbol in solution["symbols"]:
        word = ldl.symbol_word(symbol)
        symbols.append((signed16(word >> 32), signed16((word >> 16) & 0xFFFF), signed16(word & 0xFFFF)))
    # pivot before the 16-bit saturation, for the overflow cases
    unsaturated = [(step["ar"] - step["leak"]) >> ldl.AR_FRACTION for step in solution["trace"]]
    return {"offset": offset, "null_energy": energies, "spectra": spectra, "rows": rows,
            "pivots": solution["pivot"], "unsaturated": unsaturated, "symbols": symbols,
            "guarded": solution["guarded"]}


def demodulate(beats, reg_value=REG_RESET, guard=False):
    """Run a beat stream through the chain with ENABLE set throughout.

    beats holds (tid, last, i, q) tuples. Returns the output beats as
    (tlast, tdata) pairs and one dict per block in stream order, handed
    over or dropped. guard selects the pivot guard of revision A1.
    """
    unit = ingress.Ingress()
    sequencer = sq.Sequencer()
    outputs = []
    blocks = []
    open_block = False
    error = False

    for tid, last, i, q in beats:
        if not open_block:
            open_block = True
            error = False
        handed_over = False

        for event in unit.push(tid, last, i, q):
            if event == "error":
                error = True
                continue
            handed_over = True
            result = demodulate_block(event[1], event[2], sequencer, reg_value, guard)
            unit.set_prev(sequencer.prev_offset)
            outputs.extend(egress(result["symbols"]))
            result.update({"dropped": False, "framing_error": error})
            blocks.append(result)

        if unit.state == "idle":
            if not handed_over:
                blocks.append({"dropped": True, "framing_error": error, "offset": None})
            open_block = False

    return outputs, blocks


# ----------------------------------------------------------------------
# Case check
# ----------------------------------------------------------------------

def check_case(folder, reg_value, guard=False):
    beats = [parse_beat(line) for line in mem_lines(os.path.join(folder, "stream_in.mem"))]
    expected = [int(line, 16) for line in mem_lines(os.path.join(folder, "symbols_out.mem"))]
    expected_offsets = [int(line, 16) for line in mem_lines(os.path.join(folder, "offsets.mem"))]

    outputs, blocks = demodulate(beats, reg_value, guard)
    words = [int(format_symbol(last, data), 16) for last, data in outputs]
    offsets = [block["offset"] for block in blocks if not block["dropped"]]

    failures = []
    if len(words) != len(expected):
        failures.append("%d symbols, expected %d" % (len(words), len(expected)))
    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            failures.append("symbol %d (block %d) %014x, expected %014x"
                            % (index, index // len(DATA), got, want))
            break
    if offsets != expected_offsets:
        failures.append("offsets %s, expected %s" % (offsets, expected_offsets))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the model on test cases and compare.")
    parser.add_argument("cases", nargs="+", help="case folders (tests/cases/NAME)")
    parser.add_argument("--reg", type=lambda text: int(text, 0), default=REG_RESET)
    parser.add_argument("--a1", action="store_true", help="revision A1, with the pivot guard")
    args = parser.parse_args()

    failed = 0
    for folder in args.cases:
        failures = check_case(folder, args.reg, args.a1)
        print("%-32s %s" % (folder, "PASS" if not failures else "FAIL " + "; ".join(failures)))
        failed += bool(failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
