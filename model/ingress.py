# ----------------------------------------------------------------------
# ingress.py
# Sample framing, tail store and overlap-add
# ----------------------------------------------------------------------

from carriers import BLOCK_SAMPLES, CARRIERS, HYDROPHONES, TAIL_WORDS

TAIL_ROTATION_SCALE = 181          # 1/sqrt(2) in units of 1/256
STORED_TAIL_END = CARRIERS + TAIL_WORDS
LAST_HYDROPHONE = HYDROPHONES - 1

# Rotation by exp(-j*2*pi*eps), eps = -3/8, -1/8, +1/8, +3/8, before the
# 1/sqrt(2) scale: (sign of I, sign of Q) for the real and imaginary parts
ROTATION_SIGNS = (
    ((-1, -1), (1, -1)),
    ((1, -1), (1, 1)),
    ((1, 1), (-1, 1)),
    ((-1, 1), (-1, -1)),
)


def saturate16(value):
    return max(-32768, min(32767, value))


def scale_tail(value):
    return (value * TAIL_ROTATION_SCALE + 128) >> 8


def rotate_tail(i, q, prev_offset, prev_valid):
    if not prev_valid:
        return i, q
    (real_i, real_q), (imag_i, imag_q) = ROTATION_SIGNS[prev_offset]
    real = scale_tail(real_i * i + real_q * q)
    imag = scale_tail(imag_i * i + imag_q * q)
    return real, imag


# ----------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------

class Ingress:
    """Beat-level model. push() takes one accepted beat and returns the
    events that it raises: 'error' and, at a hand-over, ('block', buffers,
    tails). Tail word i of a hydrophone is its sample 256 + i as received."""

    def __init__(self):
        self.buffers = [[(0, 0)] * CARRIERS for _ in range(HYDROPHONES)]
        self.tails = [[(0, 0)] * TAIL_WORDS for _ in range(HYDROPHONES)]
        self.prev_offset = 0
        self.prev_valid = False
        self.reset()

    def reset(self):
        self.state = "idle"
        self.count = [0] * HYDROPHONES
        self.ended = [False] * HYDROPHONES
        self.prev_valid = False

    def set_prev(self, offset):
        self.prev_offset = offset
        self.prev_valid = True

    def _start_block(self):
        self.state = "block"
        self.count = [0] * HYDROPHONES
        self.ended = [False] * HYDROPHONES
        self.tails = [[(0, 0)] * TAIL_WORDS for _ in range(HYDROPHONES)]

    def _store(self, tid, i, q):
        n = self.count[tid]

        # Samples 256 to 287 are kept raw, because each transform rotates
        # them for its own offset. The later ones take the last choice.
        if n < CARRIERS:
            self.buffers[tid][n] = (i, q)
        elif n < STORED_TAIL_END:
            self.tails[tid][n - CARRIERS] = (i, q)
        else:
            word = n - CARRIERS
            rotated_i, rotated_q = rotate_tail(i, q, self.prev_offset, self.prev_valid)
            head_i, head_q = self.buffers[tid][word]
            self.buffers[tid][word] = (saturate16(head_i + rotated_i), saturate16(head_q + rotated_q))

    def _hand_over(self):
        error = False
        for tid in range(HYDROPHONES):
            if not self.ended[tid]:
                error = True
            for word in range(self.count[tid], CARRIERS):
                self.buffers[tid][word] = (0, 0)
        self.state = "idle"
        return error, [list(buffer) for buffer in self.buffers], [list(tail) for tail in self.tails]

    def closes_on(self, tid):
        """A beat of hydrophone 0 after its TLAST ends the open or discarded
        block as hydrophone 3's TLAST would."""
        return self.state in ("block", "discard") and tid == 0 and self.ended[0]

    def push(self, tid, last, i, q):
        events = []
        block_end = tid == LAST_HYDROPHONE and last

        if self.closes_on(tid):
            if self.state == "block":
                _, buffers, tails = self._hand_over()
                events += ["error", ("block", buffers, tails)]
            self.state = "idle"

        if self.state == "idle":
            if tid != 0:
                events.append("error")
                if not block_end:
                    self._start_block()
                    self.state = "discard"
                return events
            self._start_block()

        if self.state == "discard":
            if block_end:
                self.state = "idle"
            elif last:
                self.ended[tid] = True
            return events

        if self.ended[tid]:
            events.append("error")
            self.state = "idle" if block_end else "discard"
            return events

        # beats past the 320th are dropped until TLAST
        n = self.count[tid]
        error = False
        if n < BLOCK_SAMPLES:
            self._store(tid, i, q)
            self.count[tid] = n + 1
            if last and n + 1 < BLOCK_SAMPLES:
                error = True
        elif n == BLOCK_SAMPLES:
            error = True
            self.count[tid] = n + 1
        if last:
            self.ended[tid] = True

        if block_end:
            missing, buffers, tails = self._hand_over()
            error = error or missing
            if error:
                events.append("error")
            events.append(("block", buffers, tails))
        elif error:
            events.append("error")
        return events


# ----------------------------------------------------------------------
# Whole stream
# ----------------------------------------------------------------------

def run(beats, chosen_offsets=(), resets=()):
    """beats: list of (tid, last, i, q). chosen_offsets[k] is the offset that
    the search picks for handed-over block k, which rotates tail samples 288
    to 319 of the next block. resets: beat positions before which a core
    reset occurs. Returns the handed-over blocks with their buffers and
    tails, the ordered events ('error', position) and ('done', block
    number), and the positions of the first and last beat of every dropped
    block."""
    unit = Ingress()
    blocks = []
    events = []
    dropped = []
    block_start = None
    reset_positions = set(resets)

    for position, (tid, last, i, q) in enumerate(beats):
        if position in reset_positions:
            if block_start is not None:
                dropped.append((block_start, position - 1))
            unit.reset()
            block_start = None

        if unit.closes_on(tid):
            if unit.state == "discard":
                dropped.append((block_start, position - 1))
            block_start = None

        if block_start is None:
            block_start = position
        handed_over = False

        for event in unit.push(tid, last, i, q):
            if event == "error":
                events.append(("error", position))
                continue
            handed_over = True
            events.append(("done", len(blocks)))
            blocks.append({
                "buffers": event[1],
                "tails": event[2],
                "prev_valid": unit.prev_valid,
                "prev_offset": unit.prev_offset if unit.prev_valid else None,
            })
            if len(blocks) <= len(chosen_offsets):
                unit.set_prev(chosen_offsets[len(blocks) - 1])

        if unit.state == "idle":
            if not handed_over:
                dropped.append((block_start, position))
            block_start = None

    return {"blocks": blocks, "events": events, "dropped": dropped}
