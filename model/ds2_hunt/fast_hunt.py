#!/usr/bin/env python3
# The same hunt as spec_hunt.reframe, a window at a time on bit masks, for the Monte Carlo
import random

from spec_hunt import Reading, WINDOW, FRAME, next_byte

MASK = (1 << WINDOW) - 1


def frame_masks():
    """Fixed overhead bits of one M12 frame, and the C-bit positions of each subframe, MSB first."""
    fixed_mask = 0
    fixed_value = 0
    c_masks = [0, 0, 0, 0]
    for position in range(FRAME):
        subframe, rest = divmod(position, 294)
        block, offset = divmod(rest, 49)
        if offset:
            continue
        bit = 1 << (FRAME - 1 - position)
        if block == 0 and subframe < 3:
            fixed_mask |= bit
            fixed_value |= bit if subframe else 0
        elif block == 2:
            fixed_mask |= bit
        elif block == 5:
            fixed_mask |= bit
            fixed_value |= bit
        elif block in (1, 3, 4):
            c_masks[subframe] |= bit
    return fixed_mask, fixed_value, c_masks


FIXED_MASK, FIXED_VALUE, C_MASKS = frame_masks()


def clean_stream(rng, start, frames, iid=False):
    """Clean M12 bits from bit start of a frame: random payload and X, and each subframe's C-bits equal
    and random (or every C-bit random on its own with iid)."""
    value = 0
    for _ in range(frames):
        frame = rng.getrandbits(FRAME)
        frame = (frame & ~FIXED_MASK) | FIXED_VALUE
        for subframe in range(0 if iid else 4):
            frame &= ~C_MASKS[subframe]
            if rng.getrandbits(1):
                frame |= C_MASKS[subframe]
        value = (value << FRAME) | frame
    count = frames * FRAME - start
    return value & ((1 << count) - 1), count


class Stream:
    def __init__(self, value, count):
        self.value = value
        self.count = count

    def window(self, i):
        if i + WINDOW > self.count:
            raise IndexError
        return (self.value >> (self.count - i - WINDOW)) & MASK

    def bit(self, i):
        if i >= self.count:
            raise IndexError
        return (self.value >> (self.count - 1 - i)) & 1

    def bits(self):
        return [self.bit(i) for i in range(self.count)]


def reframe_fast(stream, hunt_frames, reading=Reading(), true_phase=None):
    """Return (entry, false locks, restarts, flips)."""
    false_locks = restarts = flips = 0
    order = 0
    i = 0
    restart_order = reading.restart_order
    while True:
        i += WINDOW
        alive = MASK
        window = 0
        left = hunt_frames
        while True:
            word = stream.window(i)
            if ((window & 1) ^ order):
                alive &= word
            else:
                alive &= ~word & MASK
            i += WINDOW
            if not alive:
                order ^= 1
                alive = MASK
                left = hunt_frames
                flips += 1
            elif window == 7:
                if left > 1:
                    left -= 1
                elif alive & (alive - 1) == 0:
                    window = 0
                    break
            window = (window + 1) & 7

        phase = WINDOW - alive.bit_length()
        position = i + phase
        expected = order
        if true_phase is not None and (position - true_phase) % WINDOW:
            false_locks += 1
        if reading.lock_check and stream.bit(position) != expected:
            i = next_byte(i + WINDOW - 1)
            restarts += 1
            order = 0 if restart_order == "zero" else order if restart_order == "keep" else order ^ 1
            continue

        block = 5 if expected else 2
        history = 0
        seen = 0
        verifying = False
        subframe = 0
        wraps = 0
        search_f = reading.search_f
        while True:
            if block == 5:
                subframe = (subframe + 1) & 3
                block = 0
            else:
                block += 1
            position += 49
            bit = stream.bit(position)
            if block == 2 or block == 5:
                if (verifying or search_f) and bit != (block == 5):
                    break
                continue
            if block != 0:
                continue
            if not verifying:
                if seen >= 2 and history & 3 == 1 and bit:
                    verifying = True
                    subframe = 2
                    continue
                history = (history << 1) | bit
                seen += 1
                if seen == 8:
                    break
                continue
            if subframe != 3 and bit != (subframe != 0):
                break
            if subframe == 0:
                wraps += 1
                if wraps == 2:
                    return next_byte(position), false_locks, restarts, flips
        i = next_byte(position)
        restarts += 1
        order = 0 if restart_order == "zero" else order if restart_order == "keep" else order ^ 1


def one_hunt(seed, hunt_frames, reading=Reading(), frames=24, iid=False):
    """One hunt from a random frame position. Return (entry, false locks, restarts, flips, start).

    A hunt that runs past the stream is run again on a longer stream from the same seed, whose
    first frames are the same bits."""
    while True:
        rng = random.Random(seed)
        start = rng.randrange(FRAME)
        value, count = clean_stream(rng, start, frames, iid)
        stream = Stream(value, count)
        try:
            return reframe_fast(stream, hunt_frames, reading, (98 - start) % WINDOW) + (start,)
        except IndexError:
            frames *= 2
