#!/usr/bin/env python3
# M12 hunt as the plan states it, bit by bit
#
# Readings where the plan is silent are options, and the defaults are the ones the frozen RTL takes:
#   lock_check    the sole survivor's bit in the lock window must match, or the phase dies there and
#                 the hunt restarts after that window (False: the lock byte starts the search whatever
#                 the bit, as the plan's sentence reads)
#   search_f      the M-bit search also checks the F-bits it passes (False: F-bits are checked only
#                 from the frame after 0, 1, 1 on)
#   restart_order the phase order after a restart: "zero", "keep" or "flip"
from dataclasses import dataclass, field

WINDOW = 147
FRAME = 1176


@dataclass
class Reading:
    lock_check: bool = True
    search_f: bool = True
    restart_order: str = "zero"


@dataclass
class Result:
    entry: int = -1
    events: list = field(default_factory=list)
    false_locks: int = 0
    restarts: int = 0
    flips: int = 0


def next_byte(position):
    """First bit of the byte after the one that holds position (bytes start at bit 0 of the hunt)."""
    return (position // 8 + 1) * 8


def reframe(bits, hunt_frames, reading=Reading(), true_phase=None, log=False):
    """Run the hunt on bits (bit 0 is the first bit after the start). Return a Result."""
    result = Result()

    def note(position, text):
        if log:
            result.events.append((position, text))

    order = 0
    i = 0
    while True:
        # First pass, one window, every phase alive after it
        note(i, "first pass")
        i += WINDOW
        alive = [True] * WINDOW
        window = 0
        left = hunt_frames
        note(i, f"check, order {order}")

        # Check windows until one survivor at a frame end with no frames left
        while True:
            expected = (window & 1) ^ order
            for phase in range(WINDOW):
                if alive[phase] and bits[i + phase] != expected:
                    alive[phase] = False
            count = sum(alive)
            end = i + WINDOW - 1
            i += WINDOW
            if count == 0:
                order ^= 1
                alive = [True] * WINDOW
                left = hunt_frames
                result.flips += 1
                note(end, f"window {window} leaves no survivor, order now {order}")
            elif window == 7:
                if left > 1:
                    left -= 1
                    note(end, f"frame end, {count} alive, {left} frames left")
                elif count == 1:
                    note(end, "frame end, one survivor")
                    window = (window + 1) & 7
                    break
                else:
                    note(end, f"frame end, {count} alive, one more frame")
            window = (window + 1) & 7

        # Lock on the survivor in the next window
        phase = alive.index(True)
        position = i + phase
        expected = (window & 1) ^ order
        is_false = true_phase is not None and (position - true_phase) % WINDOW != 0
        if is_false:
            result.false_locks += 1
        note(position, f"lock on phase {phase}" + (" (false)" if is_false else ""))
        if reading.lock_check and bits[position] != expected:
            restart = next_byte(i + WINDOW - 1)
            note(i + WINDOW - 1, "survivor fails in the lock window, hunt restarts")
            i = restart
            result.restarts += 1
            order = {"zero": 0, "keep": order, "flip": order ^ 1}[reading.restart_order]
            continue

        # M-bit search from the F-bit at position: F = 1 is block 5, F = 0 block 2
        block = 5 if expected else 2
        history = []
        verifying = False
        subframe = 0
        wraps = 0
        lost_at = None
        while lost_at is None:
            if block == 5:
                subframe = (subframe + 1) & 3
            position += 49
            block = 0 if block == 5 else block + 1
            bit = bits[position]
            if block in (2, 5) and (verifying or reading.search_f) and bit != (block == 5):
                lost_at = position
                note(position, "F-bit error")
                break
            if block != 0:
                continue
            if not verifying:
                if len(history) >= 2 and history[-2:] == [0, 1] and bit == 1:
                    verifying = True
                    subframe = 2
                    note(position, f"M-bits 0, 1, 1 after {len(history) + 1} M-bits, verify")
                    continue
                history.append(bit)
                if len(history) == 8:
                    lost_at = position
                    note(position, "eight M-bits without 0, 1, 1")
                continue
            if subframe != 3 and bit != (subframe != 0):
                lost_at = position
                note(position, "M-bit error")
                break
            if subframe == 0:
                wraps += 1
                if wraps == 2:
                    result.entry = next_byte(position)
                    note(position, "in frame")
                    return result
        i = next_byte(lost_at)
        result.restarts += 1
        order = {"zero": 0, "keep": order, "flip": order ^ 1}[reading.restart_order]
