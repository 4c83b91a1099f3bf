# ----------------------------------------------------------------------
# carriers.py
# Carrier map, pilot signs and trial offsets
# ----------------------------------------------------------------------

CARRIERS = 256
BLOCK_SAMPLES = 320
TAIL_SAMPLES = 64
TAIL_WORDS = 32
HYDROPHONES = 4

PILOT_SIGNS = 0xA3C59E2B71D40F68

# trial index 0..3 gives eps = -3/8, -1/8, +1/8, +3/8 of a carrier spacing
TRIAL_EIGHTHS = (-3, -1, 1, 3)

PHASE_STEPS = 2048


def carrier_kind(k):
    c = k % 16
    if c % 4 == 0:
        return "pilot"
    if c in (6, 7, 9, 10):
        return "null"
    return "data"


PILOTS = [k for k in range(CARRIERS) if carrier_kind(k) == "pilot"]
NULLS = [k for k in range(CARRIERS) if carrier_kind(k) == "null"]
DATA = [k for k in range(CARRIERS) if carrier_kind(k) == "data"]
INNER_NULLS_BELOW = [16 * m + 7 for m in range(16)]
INNER_NULLS_ABOVE = [16 * m + 9 for m in range(16)]
OUTER_NULLS = sorted([16 * m + 6 for m in range(16)] + [16 * m + 10 for m in range(16)])


def pilot_sign(i):
    return -1 if (PILOT_SIGNS >> i) & 1 else 1


def trial_phase_index(trial, n):
    return (-TRIAL_EIGHTHS[trial] * n) % PHASE_STEPS


assert len(PILOTS) == 64 and len(NULLS) == 64 and len(DATA) == 128
