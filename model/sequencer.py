# ----------------------------------------------------------------------
# sequencer.py
# Best-offset choice and previous-offset state
# ----------------------------------------------------------------------

from carriers import TRIAL_EIGHTHS

NULL_ENERGY_MAX = (1 << 40) - 1


def choose_offset(null_energies):
    """Trial index with the smallest null energy, ties to the lowest index."""
    assert len(null_energies) == len(TRIAL_EIGHTHS)
    best = 0
    for trial, energy in enumerate(null_energies):
        assert 0 <= energy <= NULL_ENERGY_MAX
        if energy < null_energies[best]:
            best = trial
    return best


class Sequencer:
    """Offset state across blocks. prev_* rotates the tails of the next
    block that ingress receives, offset_* is what STATUS shows."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.prev_offset = 0
        self.prev_valid = False
        self.offset_index = 0
        self.offset_valid = False

    def block(self, null_energies):
        best = choose_offset(null_energies)
        self.offset_index = best
        self.offset_valid = True
        self.prev_offset = best
        self.prev_valid = True
        return best
