#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fft.py
# Bit-exact model of the two-lane FFT unit
# ----------------------------------------------------------------------

import math
import sys

from carriers import CARRIERS, HYDROPHONES, NULLS, PHASE_STEPS, TAIL_WORDS, TRIAL_EIGHTHS
from ingress import rotate_tail

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

ONE = 1 << 16
OCTANT_STEPS = PHASE_STEPS // 8
FRAMES_PER_LANE = 2

# radix-2 stages that end with a shift right by one
SHIFT_STAGES = (2, 4, 6)

# products are floored to 4 bits below the output LSB before they are summed
PRODUCT_DROP = 12
FRACTION = 16 - PRODUCT_DROP

# rotation and radix-4 pass divide by two, three radix-2 stages by two
SPECTRUM_DIVIDER = 16

NULL_ENERGY_BITS = 40


# ----------------------------------------------------------------------
# Phase table
# ----------------------------------------------------------------------

def _table_entry(index):
    angle = 2.0 * math.pi * index / PHASE_STEPS
    return int(math.floor(ONE * math.cos(angle) + 0.5)), int(math.floor(ONE * math.sin(angle) + 0.5))


TABLE = [_table_entry(index) for index in range(OCTANT_STEPS + 1)]


def cos_sin(phase):
    """cos and sin of 2*pi*phase/2048, 1.0 = 65536, from the octant table."""
    octant = (phase >> 8) & 7
    step = phase & (OCTANT_STEPS - 1)
    if octant & 1:
        step = OCTANT_STEPS - step
    c, s = TABLE[step]

    # octants 1, 2, 5 and 6 swap; 2 to 5 negate the cosine, 4 to 7 the sine
    if ((octant >> 1) ^ octant) & 1:
        c, s = s, c
    if ((octant >> 2) ^ (octant >> 1)) & 1:
        c = -c
    if octant & 4:
        s = -s
    return c, s


def rotation_phase(offset, n):
    return (-TRIAL_EIGHTHS[offset] * n) % PHASE_STEPS


def twiddle_phase(k):
    return (-8 * k) % PHASE_STEPS


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def sat16(x):
    return max(-32768, min(32767, x))


def rotate(x, factor):
    """x (c + j s) in units of 1/16 output LSB, each product floored."""
    re, im = x
    c, s = factor
    return ((re * c) >> PRODUCT_DROP) - ((im * s) >> PRODUCT_DROP), \
        ((re * s) >> PRODUCT_DROP) + ((im * c) >> PRODUCT_DROP)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


# (-j)^e applied to a complex pair
def times_minus_j(x, e):
    re, im = x
    return ((re, im), (im, -re), (-re, -im), (-im, re))[e & 3]


# ----------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------

def buffer_word(buffer, tail, offset, n):
    """Word n as the transform reads it. The stored tail is added to words
    0 to 31, rotated for this transform's own offset."""
    if n >= TAIL_WORDS:
        return buffer[n]
    rotated_i, rotated_q = rotate_tail(tail[n][0], tail[n][1], offset, True)
    return sat16(buffer[n][0] + rotated_i), sat16(buffer[n][1] + rotated_q)


def rotation_pass(buffer, tail, offset):
    """Rotation and the first two stages, in place order."""
    points = [None] * CARRIERS
    half = 1 << FRACTION
    for m in range(CARRIERS // 4):
        rotated = []
        for i in range(4):
            n = m + 64 * i
            x = buffer_word(buffer, tail, offset, n)
            rotated.append(rotate(x, cos_sin(rotation_phase(offset, n))))
        p = bit_reverse(m, 8)
        for q in range(4):
            re, im = half, half
            for i in range(4):
                term = times_minus_j(rotated[i], q * i)
                re += term[0]
                im += term[1]
            points[p + q] = (sat16(re >> (FRACTION + 1)), sat16(im >> (FRACTION + 1)))
    return points


def butterfly(a, b, phase, shift):
    t = rotate(b, cos_sin(phase))
    if shift:
        base = ((a[0] + 1) << FRACTION, (a[1] + 1) << FRACTION)
        width = FRACTION + 1
    else:
        base = ((a[0] << FRACTION) + (1 << (FRACTION - 1)), (a[1] << FRACTION) + (1 << (FRACTION - 1)))
        width = FRACTION
    upper = (sat16((base[0] + t[0]) >> width), sat16((base[1] + t[1]) >> width))
    lower = (sat16((base[0] - t[0]) >> width), sat16((base[1] - t[1]) >> width))
    return upper, lower


def radix2_stage(points, stage):
    span = 1 << stage
    shift = stage in SHIFT_STAGES
    for b in range(CARRIERS // 2):
        low = b & (span - 1)
        p = ((b >> stage) << (stage + 1)) | low
        q = p + span
        k = low << (7 - stage)
        points[p], points[q] = butterfly(points[p], points[q], twiddle_phase(k), shift)


def spectrum(buffer, tail, offset):
    """One frame transformed as the unit does it, natural carrier order."""
    points = rotation_pass(buffer, tail, offset)
    for stage in range(2, 8):
        radix2_stage(points, stage)
    return points


# ----------------------------------------------------------------------
# Unit function
# ----------------------------------------------------------------------

def pack(x):
    return ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)


def unpack(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)


def bank_location(hydrophone, k):
    """Bank index and address of carrier k of a hydrophone."""
    lane, frame = divmod(hydrophone, FRAMES_PER_LANE)
    return 2 * lane + parity(k), (frame << 7) | (k >> 1)


def null_energy(spectra):
    return sum(re * re + im * im for spectrum_ in spectra for re, im in (spectrum_[k] for k in NULLS))


def transform(buffers, tails, offset, final):
    """Run one transform.

    buffers holds four lists of 256 (I, Q) pairs and tails the four tail
    stores of 32 (I, Q) pairs from ingress. offset is the trial index
    0..3, or the chosen one in a final transform, and final selects the
    final transform. Returns the four banks as lists of 256 packed {Q, I}
    words and the null energy (None for a final transform).
    """
    for frame in buffers + tails:
        assert all(-32768 <= x <= 32767 for sample in frame for x in sample)
    assert [len(tail) for tail in tails] == [TAIL_WORDS] * HYDROPHONES
    spectra = [spectrum(buffer, tail, offset) for buffer, tail in zip(buffers, tails)]
    banks = [[0] * CARRIERS for _ in range(4)]
    for h in range(HYDROPHONES):
        for k in range(CARRIERS):
            bank, address = bank_location(h, k)
            banks[bank][address] = pack(spectra[h][k])
    energy = None if final else null_energy(spectra)
    assert energy is None or energy < (1 << NULL_ENERGY_BITS)
    return banks, energy


def spectra_from_banks(banks):
    """The four spectra in natural order, as lists of (I, Q)."""
    spectra = []
    for h in range(HYDROPHONES):
        spectra.append([])
        for k in range(CARRIERS):
            bank, address = bank_location(h, k)
            spectra[h].append(unpack(banks[bank][address]))
    return spectra


def search(buffers, tails):
    """Null energy of every trial and the chosen offset, ties to the lowest."""
    energies = [transform(buffers, tails, offset, False)[1] for offset in range(len(TRIAL_EIGHTHS))]
    best = min(range(len(energies)), key=lambda t: (energies[t], t))
    return best, energies


# ----------------------------------------------------------------------
# Phase table source
# ----------------------------------------------------------------------

def phase_rom_source():
    lines = []
    lines.append("// ----------------------------------------------------------------------")
    lines.append("// odm_phase_rom.sv")
    lines.append("// Cosine and sine table over 2048 phase steps")
    lines.append("// ----------------------------------------------------------------------")
    lines.append("// Generated by model/fft.py (python3 model/fft.py --phase-rom), do not edit.")
    lines.append("")
    lines.append("module odm_phase_rom (")
    lines.append("  input  logic               clk,")
    lines.append("  input  logic [10:0]        phase,")
    lines.append("  output logic signed [17:0] cosine,")
    lines.append("  output logic signed [17:0] sine")
    lines.append(");")
    lines.append("")
    lines.append("  logic [2:0]  fold_octant;")
    lines.append("  logic [8:0]  fold_step;")
    lines.append("  logic [2:0]  entry_octant;")
    lines.append("  logic [16:0] entry_cos;")
    lines.append("  logic [15:0] entry_sin;")
    lines.append("  logic [16:0] swap_cos;")
    lines.append("  logic [16:0] swap_sin;")
    lines.append("  logic        negate_cos;")
    lines.append("  logic        negate_sin;")
    lines.append("")
    lines.append("  // Octant fold")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    fold_octant <= phase[10:8];")
    lines.append("    fold_step   <= phase[8] ? 9'd256 - {1'b0, phase[7:0]} : {1'b0, phase[7:0]};")
    lines.append("  end")
    lines.append("")
    lines.append("  // First octant, 1.0 = 65536")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    entry_octant <= fold_octant;")
    lines.append("    case (fold_step)")
    for index, (c, s) in enumerate(TABLE):
        lines.append("      9'd%-3d: {entry_cos, entry_sin} <= {17'd%-5d, 16'd%-5d};" % (index, c, s))
    lines.append("      default: {entry_cos, entry_sin} <= {17'd0, 16'd0};")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  // Octant symmetry")
    lines.append("  always_comb begin")
    lines.append("    swap_cos   = (entry_octant[1] ^ entry_octant[0]) ? {1'b0, entry_sin} : entry_cos;")
    lines.append("    swap_sin   = (entry_octant[1] ^ entry_octant[0]) ? entry_cos : {1'b0, entry_sin};")
    lines.append("    negate_cos = entry_octant[2] ^ entry_octant[1];")
    lines.append("    negate_sin = entry_octant[2];")
    lines.append("  end")
    lines.append("")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    cosine <= negate_cos ? -{1'b0, swap_cos} : {1'b0, swap_cos};")
    lines.append("    sine   <= negate_sin ? -{1'b0, swap_sin} : {1'b0, swap_sin};")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if sys.argv[1:] == ["--phase-rom"]:
        sys.stdout.write(phase_rom_source())
    else:
        sys.stderr.write("usage: fft.py --phase-rom\n")
        sys.exit(2)
