#!/usr/bin/env python3
# Exact distribution of the plan's M12 reframe time on a clean stream
#
# Stream: F-bits and the M-bits 0, 1, 1 fixed, every other bit (payload, C, X) an independent fair
# bit. The hunt starts at a byte boundary at a uniformly random bit of the frame. Each attempt (from
# a first pass) depends only on the frame offset u of its first bit, so the time is a renewal
# process over u, computed per attempt and then over restarts, in bytes.
import argparse
import json
import math
import sys
import time

import numpy as np

WINDOW = 147
FRAME = 1176
FAIR = 145
MAX_WINDOWS = 160
PRUNE = 1e-17


def next_byte(position):
    return (position // 8 + 1) * 8


def bit_type(u, x):
    """Fixed value of attempt bit x for an attempt that starts at frame offset u, or None if random."""
    offset = (u + x) % FRAME
    subframe, rest = divmod(offset, 294)
    block, bit = divmod(rest, 49)
    if bit:
        return None
    if block == 2:
        return 0
    if block == 5:
        return 1
    if block == 0 and subframe < 3:
        return (0, 1, 1)[subframe]
    return None


def expected(window, order):
    """Value expected in check window k (k from 1)."""
    return ((window - 1) & 1) ^ order


def survival(u, phase, window, order):
    value = bit_type(u, WINDOW * window + phase)
    if value is None:
        return 0.5
    return 1.0 if value == expected(window, order) else 0.0


def thinning_matrix():
    """T[b, c] = P(c of b fair phases survive one window)."""
    matrix = np.zeros((FAIR + 1, FAIR + 1))
    for b in range(FAIR + 1):
        for c in range(b + 1):
            matrix[b, c] = math.comb(b, c) * 0.5 ** b
    return matrix


THIN = thinning_matrix()
ALL_DEAD = np.array([(1 - 0.5 ** k) ** FAIR for k in range(MAX_WINDOWS + 2)])


def search(u, lock, first_block, search_f):
    """Outcomes of the M-bit search from the F-bit at attempt position lock.

    Return a list of (kind, position, probability) with kind 'lost' or 'entry'."""
    states = {(0, 0, False, 0, 0): 1.0}
    block = first_block
    position = lock
    out = []
    while states:
        if block == 5:
            block = 0
            turn = True
        else:
            block += 1
            turn = False
        position += 49
        value = bit_type(u, position)
        new = {}

        def add(state, probability):
            if probability > PRUNE:
                new[state] = new.get(state, 0.0) + probability

        for (history, seen, verifying, subframe, wraps), probability in states.items():
            if turn and verifying:
                subframe = (subframe + 1) & 3
            state = (history, seen, verifying, subframe, wraps)
            if block in (2, 5):
                if verifying or search_f:
                    want = 1 if block == 5 else 0
                    if value is None:
                        out.append(("lost", position, probability / 2))
                        add(state, probability / 2)
                    elif value == want:
                        add(state, probability)
                    else:
                        out.append(("lost", position, probability))
                else:
                    add(state, probability)
                continue
            if block != 0:
                add(state, probability)
                continue
            branches = [(value, 1.0)] if value is not None else [(0, 0.5), (1, 0.5)]
            for bit, weight in branches:
                share = probability * weight
                if not verifying:
                    if seen >= 2 and history & 3 == 1 and bit:
                        add((history, seen, True, 2, 0), share)
                        continue
                    recorded = ((history << 1) | bit) & 3
                    if seen + 1 == 8:
                        out.append(("lost", position, share))
                    else:
                        add((recorded, seen + 1, False, 0, 0), share)
                    continue
                if subframe != 3 and bit != (subframe != 0):
                    out.append(("lost", position, share))
                    continue
                if subframe == 0:
                    if wraps + 1 == 2:
                        out.append(("entry", position, share))
                    else:
                        add((history, seen, True, subframe, wraps + 1), share)
                else:
                    add(state, share)
        states = new
    return out


def true_entry(u, lock):
    """Entry position of the search on the true phase from the F-bit at lock."""
    to_m0 = FRAME - (u + lock) % FRAME
    return next_byte(lock + to_m0 + 2 * FRAME)


def lock_points(first_frame_end, hunt_frames):
    frame_end = first_frame_end + 8 * (hunt_frames - 1)
    while frame_end <= MAX_WINDOWS:
        yield frame_end
        frame_end += 8


def attempt(u, hunt_frames, lock_check, search_f, cache):
    """Outcomes of one attempt from frame offset u: dict (kind, duration in bits) -> probability."""
    q = (98 - u) % WINDOW
    m = (-u) % WINDOW
    outcomes = {}

    def add(kind, duration, probability):
        key = (kind, duration)
        outcomes[key] = outcomes.get(key, 0.0) + probability

    def right_order_locks(start_window, order, weight):
        """True phase alive in the right order from after window start_window, all phases alive then."""
        first = 8 * (start_window // 8 + 1)
        m_alive = 1.0
        before = 0.0
        window = start_window
        for point in lock_points(first, hunt_frames):
            while window < point:
                window += 1
                m_alive *= survival(u, m, window, order)
            dead = ALL_DEAD[point - start_window] * (1 - m_alive)
            if dead - before > 0:
                add("entry", true_entry(u, WINDOW * (point + 1) + q), weight * (dead - before))
            before = dead
        if 1 - before > 1e-15:
            add("horizon", 0, weight * (1 - before))

    right = bit_type(u, WINDOW + q) == expected(1, 0)
    if right:
        right_order_locks(0, 0, 1.0)
        return outcomes

    # Wrong order: fair count B and the M/C phase a, until a window leaves none or a false lock
    vector = np.zeros((2, FAIR + 1))
    vector[1, FAIR] = 1.0
    points = set(lock_points(8, hunt_frames))
    for window in range(1, MAX_WINDOWS + 1):
        vector = vector @ THIN
        s = survival(u, m, window, 0)
        vector[0] += vector[1] * (1 - s)
        vector[1] *= s
        flip = vector[0, 0]
        vector[0, 0] = 0.0
        if flip > 0:
            right_order_locks(window, 1, flip)
        if window in points:
            for survivor, probability in ((None, vector[0, 1]), (m, vector[1, 0])):
                if probability <= 0:
                    continue
                phases = [p for p in range(WINDOW) if p not in (q, m)] if survivor is None else [m]
                share = probability / len(phases)
                e = expected(window + 1, 0)
                for phase in phases:
                    lock = WINDOW * (window + 1) + phase
                    bit = bit_type(u, lock)
                    match = 0.5 if bit is None else float(bit == e)
                    searched = share
                    if lock_check:
                        add("restart", next_byte(WINDOW * (window + 2) - 1), share * (1 - match))
                        searched = share * match
                    if searched <= 0:
                        continue
                    key = ((u + lock) % FRAME, e)
                    if key not in cache:
                        cache[key] = search(u, lock, 5 if e else 2, search_f)
                        cache[key] = [(kind, position - lock, p) for kind, position, p in cache[key]]
                    for kind, offset, p in cache[key]:
                        if kind == "lost":
                            add("restart", next_byte(lock + offset), searched * p)
                        else:
                            add("false entry", next_byte(lock + offset), searched * p)
            vector[0, 1] = 0.0
            vector[1, 0] = 0.0
        if vector.sum() < 1e-15:
            break
    left = vector.sum()
    if left > 1e-15:
        add("horizon", 0, left)
    return outcomes


def distribution(hunt_frames, lock_check, search_f, horizon_frames, rounds):
    horizon = horizon_frames * FRAME // 8
    cache = {}
    entry_lists = []
    restart_lists = []
    lost = 0.0
    false_entry = 0.0
    started = time.time()
    for u in range(FRAME):
        outcomes = attempt(u, hunt_frames, lock_check, search_f, cache)
        restarts = []
        entered = []
        for (kind, duration), probability in outcomes.items():
            if kind in ("entry", "false entry"):
                if kind == "false entry":
                    false_entry += probability / FRAME
                entered.append((duration // 8, probability))
            elif kind == "restart":
                restarts.append((duration // 8, probability))
            else:
                lost += probability / FRAME
        restart_lists.append(restarts)
        entry_lists.append(entered)
        if u % 147 == 146:
            print(f"exact: attempts from {u + 1} of {FRAME} offsets, {time.time() - started:.0f} s", file=sys.stderr, flush=True)

    # Renewal over restarts, with the attempt start time t in bytes and offset u
    starts = np.zeros((FRAME, horizon))
    starts[:, 0] = 1.0 / FRAME
    entries = np.zeros(horizon)
    restart_mass = []
    for round_number in range(rounds):
        for u in range(FRAME):
            row = starts[u]
            if not row.any():
                continue
            last = np.flatnonzero(row)[-1] + 1
            for step, probability in entry_lists[u]:
                end = min(horizon, step + last)
                if end > step:
                    entries[step:end] += probability * row[:end - step]
                lost += probability * row[max(0, end - step):last].sum()
        new = np.zeros((FRAME, horizon))
        for u in range(FRAME):
            row = starts[u]
            if not row.any():
                continue
            last = np.flatnonzero(row)[-1] + 1
            for step, probability in restart_lists[u]:
                if step >= horizon:
                    lost += probability * row.sum()
                    continue
                target = (u + 8 * step) % FRAME
                end = min(horizon, step + last)
                new[target, step:end] += probability * row[:end - step]
                lost += probability * row[end - step:last].sum()
        starts = new
        mass = starts.sum()
        restart_mass.append(mass)
        print(f"exact: round {round_number + 1}, mass still restarting {mass:.3e}", file=sys.stderr, flush=True)
        if mass < 1e-13:
            break
    lost += starts.sum()
    return entries, lost, false_entry, restart_mass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hunt-frames", type=int, default=1)
    parser.add_argument("--reading", default="plan", choices=["plan", "built"])
    parser.add_argument("--horizon-frames", type=int, default=40)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--out")
    args = parser.parse_args()
    lock_check = args.reading == "built"
    entries, lost, false_entry, restart_mass = distribution(args.hunt_frames, lock_check, True, args.horizon_frames, args.rounds)
    total = entries.sum()
    bytes_axis = np.arange(len(entries)) * 8
    cumulative = np.cumsum(entries)

    def exceed(frames):
        return 1 - cumulative[np.searchsorted(bytes_axis, frames * FRAME, side="right") - 1]

    def percentile(fraction):
        return bytes_axis[np.searchsorted(cumulative, fraction)] / FRAME

    summary = {
        "reading": args.reading, "hunt_frames": args.hunt_frames, "mass": total, "beyond_horizon": lost,
        "false_entry": false_entry, "mean": float((entries * bytes_axis).sum() / total / FRAME),
        "p99.9": percentile(0.999), "p99.999": percentile(0.99999),
        "exceed": {k: exceed(k) for k in (4, 5, 6, 7, 8, 9, 10, 12, 15)},
        "restart_mass": restart_mass[:6],
    }
    print(json.dumps(summary, indent=1))
    if args.out:
        np.save(args.out, entries)


if __name__ == "__main__":
    main()
