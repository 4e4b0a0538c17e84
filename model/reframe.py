#!/usr/bin/env python3
# Reframe time bounds

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import line_gen  # noqa: E402

DS3_BITS = 4760
SUBFRAME = 680
M12_BITS = 1176
WINDOW = 147
E3_BITS = 1536
E2_BITS = 848
FAS = line_gen.FAS

# The signal is known only to the byte in which a decision falls
BYTE_ROUNDING = 7


class Signal:
    """A clean signal as one integer, bit t of it sent at time t, built a frame at a time."""

    def __init__(self, frame_bits, make_frame):
        self.frame_bits = frame_bits
        self.make_frame = make_frame
        self.bits = 0
        self.length = 0

    def need(self, end):
        while self.length < end:
            self.bits |= self.make_frame() << self.length
            self.length += self.frame_bits

    def get(self, time, width):
        self.need(time + width)
        return (self.bits >> time) & ((1 << width) - 1)

    def bit(self, time):
        return self.get(time, 1)


def mask_of(positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return value


def lowest(value):
    return (value & -value).bit_length() - 1


# DS3 M-frame layout
def ds3_overhead(subframe, block):
    return SUBFRAME * subframe + 85 * block


DS3_OVERHEAD = mask_of(ds3_overhead(s, b) for s in range(7) for b in range(8))
DS3_FIXED = (mask_of(ds3_overhead(s, b) for s in range(7) for b in (1, 7))
             | mask_of(ds3_overhead(s, 0) for s in (0, 1, 5)))
DS3_P = mask_of(ds3_overhead(s, 0) for s in (2, 3))
DS3_C = [mask_of(ds3_overhead(s, b) for b in (2, 4, 6)) for s in range(7)]
DS3_CBIT_FIXED = (mask_of([ds3_overhead(0, 2), ds3_overhead(0, 6)]) | DS3_C[3]
                  | mask_of(ds3_overhead(s, 4) for s in (4, 5, 6)))


def ds3_signal(rng, cbit):
    justifiers = [line_gen.Justifier(line_gen.DS2_RATE, line_gen.DS3_RATE, DS3_BITS, 671, rng.random())
                  for _ in range(7)]

    def frame():
        value = (rng.getrandbits(DS3_BITS) & ~DS3_OVERHEAD) | DS3_FIXED
        parity = rng.getrandbits(1)
        if parity:
            value |= DS3_P
        if cbit:
            value |= DS3_CBIT_FIXED | (DS3_C[2] if parity else 0)
        else:
            for ds2 in range(7):
                if justifiers[ds2].stuffed():
                    value |= DS3_C[ds2]
        return value

    return Signal(DS3_BITS, frame)


def ds3_verify(signal, candidate):
    """Verify and confirm a candidate F-bit; returns (entered, time of the decision)."""
    pattern = None
    xpm = []
    f_index = 1
    xpm_time = None
    while True:
        f_time = candidate + 170 * f_index
        if xpm_time is not None and xpm_time < f_time:
            xpm.append(signal.bit(xpm_time))
            if len(xpm) >= 3 and xpm[-3:] == [0, 1, 0]:
                break
            if len(xpm) == 10:
                return False, xpm_time
            xpm_time += SUBFRAME
            continue
        value = signal.bit(f_time)
        if pattern is None:
            # a 1 here means that the candidate was the F-bit of block 8
            pattern = (1, 0, 0, 1) if value else (0, 0, 1, 1)
            xpm_time = candidate + (85 if value else SUBFRAME - 85) + (SUBFRAME if value else 0)
        elif value != pattern[(f_index - 1) % 4]:
            return False, f_time
        f_index += 1

    # confirm every F-bit and M-bit to the last F-bit of the next M-frame
    m2 = xpm_time
    last_f = m2 + SUBFRAME + 4675
    checks = [(m2 + SUBFRAME * (1 + subframe), value) for subframe, value in ((4, 0), (5, 1), (6, 0))]
    while candidate + 170 * f_index <= last_f:
        checks.append((candidate + 170 * f_index, pattern[(f_index - 1) % 4]))
        f_index += 1
    for time, value in sorted(checks):
        if signal.bit(time) != value:
            return False, time
    return True, last_f


def ds3_hunt(signal, start, passes, only_f=False):
    """Bits from the start of the hunt to the in-frame decision."""
    full = (1 << SUBFRAME) - 1
    stored = signal.get(start, SUBFRAME)
    failed = 0
    if only_f:
        f_positions = mask_of((ds3_overhead(0, b) - start) % SUBFRAME for b in (1, 3, 5, 7))
        failed = full & ~f_positions
    for k in range(1, passes + 1):
        row = signal.get(start + SUBFRAME * k, SUBFRAME)
        failed |= row ^ stored
        stored = row
    cycle = start + SUBFRAME * passes
    while True:
        survivors = stored & ~failed & full
        if survivors == 0:
            # start again with a first pass once the next pass has passed
            return (cycle + 2 * SUBFRAME - start) + ds3_hunt(signal, cycle + 2 * SUBFRAME, passes, only_f)
        position = lowest(survivors)
        entered, decided = ds3_verify(signal, cycle + SUBFRAME + position)
        if entered:
            return decided - start + 1
        failed |= 1 << position

        # back to the last pass, comparing the rest of this slot cycle first
        index = (decided - start) // SUBFRAME
        rest_from = 8 * (((decided - start) % SUBFRAME) // 8 + 1)
        if rest_from < SUBFRAME:
            part = full & ~((1 << rest_from) - 1)
            row = signal.get(start + SUBFRAME * index, SUBFRAME)
            failed |= (row ^ stored) & part
            stored = (stored & ~part) | (row & part)
        cycle = start + SUBFRAME * (index + 1)
        row = signal.get(cycle, SUBFRAME)
        failed |= row ^ stored
        stored = row


# E3 frame layout
def g75x_layout(frame_bits):
    set_bits = frame_bits // 4
    control = mask_of(set_bits * s + e for s in (1, 2, 3) for e in range(4))
    fixed = mask_of(i for i, value in enumerate(FAS) if value) | (1 << 11)
    overhead = mask_of(range(12)) | control | mask_of(3 * set_bits + 4 + e for e in range(4))
    lanes = [mask_of(set_bits * s + e for s in (1, 2, 3)) for e in range(4)]
    return overhead, fixed, lanes


E3_OVERHEAD, E3_FIXED, E3_LANES = g75x_layout(E3_BITS)
E2_OVERHEAD, E2_FIXED, E2_LANES = g75x_layout(E2_BITS)


def g75x_signal(rng, frame_bits, justifiers):
    overhead, fixed, lanes = (E3_OVERHEAD, E3_FIXED, E3_LANES) if frame_bits == E3_BITS else (E2_OVERHEAD, E2_FIXED, E2_LANES)

    def frame():
        value = (rng.getrandbits(frame_bits) & ~overhead) | fixed | (rng.getrandbits(4) << (3 * frame_bits // 4 + 4))
        for lane in range(4):
            if justifiers[lane].stuffed():
                value |= lanes[lane]
        return value

    return Signal(frame_bits, frame)


def e3_signal(rng):
    return g75x_signal(rng, E3_BITS, [line_gen.Justifier(line_gen.E2_RATE, line_gen.E3_RATE, E3_BITS, 377, rng.random())
                                      for _ in range(4)])


def e2_signal(rng):
    return g75x_signal(rng, E2_BITS, [line_gen.Justifier(line_gen.E1_RATE, line_gen.E2_RATE, E2_BITS, 205, rng.random())
                                      for _ in range(4)])


def fas_ends(signal, first, count):
    """Bit k set where the alignment signal ends at time first + k."""
    signal.need(first + count)
    matches = (1 << count) - 1
    for k, value in enumerate(FAS):
        shifted = signal.get(first - 9 + k, count)
        matches &= shifted if value else ~shifted
    return matches & ((1 << count) - 1)


def e3_flags(signal, start, frame, first_slot, last_slot):
    first = start + E3_BITS * frame + 8 * first_slot
    flags = fas_ends(signal, first, 8 * (last_slot - first_slot + 1))

    # A LINE_CFG write clears the line's bit history, so no signal that began before the start is seen
    hidden = start + 9 - first
    if hidden > 0:
        flags &= ~((1 << hidden) - 1)
    return first, flags


def e3_hunt(signal, start, only_true=False):
    """Bits from the start of the hunt to the in-frame decision."""
    parts = ((0, 127), (128, 191))
    part = 0
    frame = 0
    true_end = None
    if only_true:
        true_end = (9 - start) % E3_BITS
    while True:
        first_slot, last_slot = parts[part]
        width = 8 * (last_slot - first_slot + 1)
        _, stored = e3_flags(signal, start, frame, first_slot, last_slot)
        _, row = e3_flags(signal, start, frame + 1, first_slot, last_slot)
        stored &= row
        if only_true:
            offset = true_end - 8 * first_slot
            stored &= (1 << offset) if 0 <= offset < width else 0
        frame += 2
        while stored:
            position = lowest(stored)
            time = start + E3_BITS * frame + 8 * first_slot + position
            if fas_ends(signal, time, 1):
                return time - start + 1

            # compare the rest of the part in this frame, else wait a frame
            rest = 8 * (position // 8 + 1)
            stored &= ~((1 << rest) - 1)
            if rest < width:
                _, row = e3_flags(signal, start, frame, first_slot, last_slot)
                stored &= row | ((1 << rest) - 1)
            frame += 1
        frame += 1
        part = 1 - part


def ds2_signal(rng):
    justifiers = [line_gen.Justifier(line_gen.DS1_RATE, line_gen.DS2_RATE, M12_BITS, 287, rng.random())
                  for _ in range(4)]
    overhead = mask_of(294 * s + 49 * b for s in range(4) for b in range(6))
    fixed = mask_of(294 * s + 49 * 5 for s in range(4)) | mask_of([294, 588])
    c_bits = [mask_of(294 * s + 49 * b for b in (1, 3, 4)) for s in range(4)]

    def frame():
        value = (rng.getrandbits(M12_BITS) & ~overhead) | fixed | (rng.getrandbits(1) * (1 << 882))
        for ds1 in range(4):
            if justifiers[ds1].stuffed():
                value |= c_bits[ds1]
        return value

    return Signal(M12_BITS, frame)


def ds2_hunt(signal, start, frames, only_true=False):
    """Bits from the start of the hunt to the in-frame decision."""
    all_phases = (1 << WINDOW) - 1
    origin = start
    while True:
        # first pass over one window, then windows checked against the alternating F-bits
        alive = all_phases
        order = 0
        left = frames
        window = 1
        true_phase = (2 * 49 - start) % WINDOW
        while True:
            row = signal.get(start + WINDOW * window, WINDOW)
            expected = (window & 1) ^ order
            alive &= row if expected else ~row
            alive &= all_phases
            if only_true:
                alive &= 1 << true_phase
            if alive == 0:
                order ^= 1
                alive = all_phases
                left = frames
            elif window % 8 == 0:
                if left > 1:
                    left -= 1
                elif alive & (alive - 1) == 0:
                    break
            window += 1

        # M-bit search from the next byte that holds the phase, whatever its bit
        phase = lowest(alive)
        lock = start + WINDOW * (window + 1) + phase
        one = ((window + 1) & 1) ^ order
        m_time = lock + (49 if one else 196)
        f_time = lock + WINDOW
        f_value = 1 - one
        seen = []
        failed_at = None
        while failed_at is None:
            # check the F-bits ahead of the next M-bit
            while f_time < m_time:
                if signal.bit(f_time) != f_value:
                    failed_at = f_time
                    break
                f_time += WINDOW
                f_value ^= 1
            if failed_at is not None:
                break

            seen.append(signal.bit(m_time))
            if len(seen) >= 3 and seen[-3:] == [0, 1, 1]:
                break
            if len(seen) == 8:
                failed_at = m_time
                break
            m_time += 294
        if failed_at is None:
            # every F-bit and M-bit to the end of the next M12 frame
            checks = [(m_time + 98 + WINDOW * k, k & 1) for k in range(12)]
            checks += [(m_time + 294 * k, value) for k, value in ((2, 0), (3, 1), (4, 1))]
            for time, value in sorted(checks):
                if signal.bit(time) != value:
                    failed_at = time
                    break
        if failed_at is None:
            return m_time + 1764 - origin + 1
        start = failed_at - (failed_at - start) % 8 + 8


def e2_hunt(signal, start, only_true=False):
    """Bits from the start of the hunt to the in-frame decision."""
    search_from = start + 9
    true_end = (9 - start) % E2_BITS
    while True:
        matches = fas_ends(signal, search_from, 2 * E2_BITS)
        if only_true:
            keep = 0
            for k in range(2 * E2_BITS):
                if (search_from + k - start - true_end) % E2_BITS == 0:
                    keep |= 1 << k
            matches &= keep
        if matches == 0:
            search_from += 2 * E2_BITS
            continue

        # the last match in the byte is the candidate
        position = lowest(matches)
        time = search_from + position
        byte_end = start + 8 * ((time - start) // 8 + 1)
        in_byte = matches >> position & ((1 << (byte_end - time)) - 1)
        time += in_byte.bit_length() - 1
        missed = None
        for k in (1, 2):
            if not fas_ends(signal, time + E2_BITS * k, 1):
                missed = time + E2_BITS * k
                break
        if missed is None:
            return time + 2 * E2_BITS - start + 1
        search_from = start + 8 * ((missed - start) // 8 + 1)


# Tails of the hunts that random payload can hold up
def binomial(n, p):
    return [math.comb(n, k) * p ** k * (1 - p) ** (n - k) for k in range(n + 1)]


def smallest_with_tail(distribution, eps):
    """Smallest x with P(X > x) below eps, and that probability."""
    total = sum(distribution.values())
    running = 0.0
    for x in sorted(distribution):
        running += distribution[x]
        if total - running < eps:
            return x, max(total - running, 0.0)
    raise ValueError("tail not reached")


def ds3_extra_passes(passes, ahead):
    """Distribution of the passes that false candidates add."""
    # a false candidate fails at its second F-bit or later, and costs its slot cycle, the rest of
    # that cycle and one more pass
    cost = {}
    for j in range(2, 60):
        k = 2 + (509 + 170 * j) // SUBFRAME
        cost[k] = cost.get(k, 0.0) + 2.0 ** -(j - 1)
    rounds = {}
    state = binomial(ahead, 2.0 ** -(passes + 1))
    r = 0
    while sum(state) > 1e-15:
        rounds[r] = state[0]
        after = [0.0] * len(state)
        for n in range(1, len(state)):
            if state[n] == 0.0:
                continue
            for k, p in enumerate(binomial(n - 1, 0.5)):
                after[k] += state[n] * p
        state = after
        r += 1
    extra = {}
    spread = {0: 1.0}
    for r in range(max(rounds) + 1):
        for total, p in spread.items():
            extra[total] = extra.get(total, 0.0) + p * rounds.get(r, 0.0)
        nxt = {}
        for total, p in spread.items():
            for k, q in cost.items():
                if p * q > 1e-18:
                    nxt[total + k] = nxt.get(total + k, 0.0) + p * q
        spread = nxt
    return extra


def ds2_attempt(frames, order_right, phases=146, windows=400):
    """Chance that a hunt locks at the end of each window, on the true phase and on a false one."""
    rows = [binomial(n, 0.5) for n in range(phases + 1)]
    state = {(order_right, phases, frames): 1.0}
    true_lock = [0.0] * (windows + 1)
    false_lock = [0.0] * (windows + 1)
    for window in range(1, windows + 1):
        after = {}
        for (right, alive, left), p in state.items():
            for k, q in enumerate(rows[alive]):
                mass = p * q
                if mass < 1e-20:
                    continue
                total = k + right
                if total == 0:
                    key = (True, phases, frames)
                elif window % 8 == 0 and left > 1:
                    key = (right, k, left - 1)
                elif window % 8 == 0 and total == 1:
                    if right:
                        true_lock[window] += mass
                    else:
                        false_lock[window] += mass
                    continue
                elif window % 8 == 0:
                    key = (right, k, 1)
                else:
                    key = (right, k, left)
                after[key] = after.get(key, 0.0) + mass
        state = after
    return true_lock, false_lock


def ds2_times(frames, first_right, limit=1000):
    """Distribution of the windows to the in-frame decision, the first hunt in a given phase order."""
    # A false lock is charged until its first F-bit error after the lock bit, which the search and the
    # verify frames both check. Giving up after eight M-bits, an M-bit error or a false entry can only
    # come sooner, so each is counted as that F-bit error. Every time is rounded up to whole windows.
    false_cost = {}
    for g in range(1, 60):
        units = 1 + math.ceil((WINDOW - 1 + WINDOW * g + 8) / WINDOW)
        false_cost[units] = false_cost.get(units, 0.0) + 2.0 ** -g
    true_cost = 1 + math.ceil((WINDOW - 1 + 1764 + 1764) / WINDOW)
    outcomes = {}
    for right in (False, True):
        true_lock, false_lock = ds2_attempt(frames, right)
        ends = {}
        restarts = {}
        for window in range(1, len(true_lock)):
            if true_lock[window] > 0.0:
                ends[window + true_cost] = ends.get(window + true_cost, 0.0) + true_lock[window]
            for units, c in false_cost.items():
                if false_lock[window] * c > 1e-20:
                    restarts[window + units] = restarts.get(window + units, 0.0) + false_lock[window] * c
        outcomes[right] = (ends, restarts)

    done = {}
    pending = {0: 1.0}
    orders = [(first_right, 1.0)]
    while pending:
        after = {}
        for start, p in pending.items():
            for right, q in orders:
                ends, restarts = outcomes[right]
                for units, r in ends.items():
                    end = min(start + units, limit)
                    done[end] = done.get(end, 0.0) + p * q * r
                for units, r in restarts.items():
                    mass = p * q * r
                    if mass < 1e-18:
                        continue
                    if start + units >= limit:
                        done[limit] = done.get(limit, 0.0) + mass
                    else:
                        after[start + units] = after.get(start + units, 0.0) + mass
        pending = after
        orders = [(False, 0.5), (True, 0.5)]
    return done


def poisson_binomial_tail(positions, p, k):
    """P(at least k chance matches among the positions), by the union bound."""
    return math.comb(positions, k) * p ** k


# Monte Carlo runs
def run(name, hunts, hunt):
    times = sorted(hunt() for _ in range(hunts))
    print(f"  {name}: {hunts} hunts, median {times[hunts // 2]}, 99.9% {times[int(hunts * 0.999)]}, longest {times[-1]} bits",
          flush=True)
    return times


def above(times, limit):
    return sum(1 for t in times if t > limit) / len(times)


def main():
    parser = argparse.ArgumentParser(description="Reframe time bounds of the specified hunts")
    parser.add_argument("--hunts", type=int, default=100_000, help="Monte Carlo hunts per signal and threshold")
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--eps", type=float, default=1e-6, help="chance per hunt left out of a bound")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    rows = []

    print("DS3: worst start phase without false candidates", flush=True)
    ds3_det = {}
    for passes in (12, 2):
        signal = ds3_signal(random.Random(1), False)
        ds3_det[passes] = max(ds3_hunt(signal, DS3_BITS + phase, passes, only_f=True) for phase in range(DS3_BITS))
        print(f"  DS3_HUNT = {passes}: {ds3_det[passes]} bits", flush=True)
    print("E3: worst start phase without false survivors", flush=True)
    signal = e3_signal(random.Random(1))
    e3_det = max(e3_hunt(signal, E3_BITS + phase, only_true=True) for phase in range(0, E3_BITS))
    print(f"  {e3_det} bits", flush=True)
    print("DS2: worst start phase without false phases", flush=True)
    ds2_det = {}
    for frames in (2, 1):
        signal = ds2_signal(random.Random(1))
        ds2_det[frames] = max(ds2_hunt(signal, M12_BITS + phase, frames, only_true=True) for phase in range(M12_BITS))
        print(f"  DS2_HUNT = {frames}: {ds2_det[frames]} bits", flush=True)
    print("E2: worst start phase without false matches", flush=True)
    signal = e2_signal(random.Random(1))
    e2_det = max(e2_hunt(signal, E2_BITS + phase, only_true=True) for phase in range(E2_BITS))
    print(f"  {e2_det} bits", flush=True)

    print("Monte Carlo of the specified hunts", flush=True)
    mc = {}
    for passes in (12, 2):
        mc[f"DS3 {passes}"] = run(f"DS3, DS3_HUNT = {passes}", args.hunts, lambda: ds3_hunt(
            ds3_signal(rng, rng.random() < 0.5), DS3_BITS + rng.randrange(DS3_BITS), passes))
    mc["E3"] = run("E3", args.hunts, lambda: e3_hunt(e3_signal(rng), E3_BITS + rng.randrange(E3_BITS)))
    for frames in (2, 1):
        mc[f"DS2 {frames}"] = run(f"DS2, DS2_HUNT = {frames}", args.hunts, lambda: ds2_hunt(
            ds2_signal(rng), M12_BITS + rng.randrange(M12_BITS), frames))
    mc["E2"] = run("E2", args.hunts, lambda: e2_hunt(e2_signal(rng), E2_BITS + rng.randrange(E2_BITS)))

    print("Tails", flush=True)
    for passes, label in ((12, "DS3_HUNT = 12"), (2, "DS3_HUNT = 2")):
        extra = ds3_extra_passes(passes, 509)
        passes_out, left = smallest_with_tail(extra, args.eps)
        times = mc[f"DS3 {passes}"]

        def tail(limit, extra=extra, det=ds3_det[passes]):
            return sum(p for k, p in extra.items() if det + SUBFRAME * k > limit)

        print(f"  DS3 {label}: false candidates add at most {passes_out} passes, P = {left:.1e}", flush=True)
        rows.append(("DS3", label, ds3_det[passes], ds3_det[passes] + SUBFRAME * passes_out + BYTE_ROUNDING, DS3_BITS,
                     left, times, tail))

    # each false survivor costs one frame
    for extra in range(0, 4):
        left = poisson_binomial_tail(E3_BITS, 2.0 ** -20, extra + 1)
        if left < args.eps:
            break
    print(f"  E3: at most {extra} false survivors, P = {left:.1e}", flush=True)
    rows.append(("E3", "any", e3_det, e3_det + E3_BITS * extra + BYTE_ROUNDING, E3_BITS, left, mc["E3"],
                 lambda limit: min(1.0, poisson_binomial_tail(E3_BITS, 2.0 ** -20, max(0, math.ceil((limit - e3_det + 1) / E3_BITS))))))

    for frames, label in ((2, "DS2_HUNT = 2"), (1, "DS2_HUNT = 1")):
        worst = None
        for first_right in (False, True):
            distribution = ds2_times(frames, first_right)
            units, left = smallest_with_tail(distribution, args.eps)
            if worst is None or units > worst[0]:
                worst = (units, left, distribution)
        print(f"  DS2 {label}: {worst[0]} windows, P = {worst[1]:.1e}", flush=True)
        rows.append(("DS2", label, ds2_det[frames], WINDOW * worst[0] + BYTE_ROUNDING, M12_BITS, worst[1], mc[f"DS2 {frames}"],
                     lambda limit, d=worst[2]: sum(p for units, p in d.items() if WINDOW * units > limit)))

    # each false match costs one frame, and the worst start searches 857 positions ahead of the signal
    search = e2_det - 2 * E2_BITS
    for extra in range(0, 20):
        left = poisson_binomial_tail(search + 8 * extra, 2.0 ** -10, extra + 1)
        if left < args.eps:
            break
    print(f"  E2: at most {extra} false matches, P = {left:.1e}", flush=True)

    def e2_tail(limit):
        k = max(0, math.ceil((limit - e2_det + 1) / E2_BITS))
        return min(1.0, poisson_binomial_tail(search + 8 * k, 2.0 ** -10, k)) if k else 1.0

    rows.append(("E2", "any", e2_det, e2_det + E2_BITS * extra + BYTE_ROUNDING, E2_BITS, left, mc["E2"], e2_tail))

    print()
    print(f"{'Signal':6s} {'Thresholds':14s} {'Worst phase':>12s} {'Latest':>8s} {'Frames':>7s} {'Left out':>9s} "
          f"{'Longest':>8s}  Check level: Monte Carlo and derivation")
    for kind, label, det, bound, frame_bits, left, times, tail in rows:
        level = max(times[int(len(times) * 0.999)], det)
        print(f"{kind:6s} {label:14s} {det:12d} {bound:8d} {bound / frame_bits:7.2f} {left:9.1e} {times[-1]:8d}  "
              f"above {level}: {above(times, level):.1e} and at most {tail(level):.1e}")
    print("Bits from the start of the hunt. Worst phase: the latest without chance survivors. Left out: the chance per hunt")
    print("that the derivation leaves out. Check level: the Monte Carlo's 99.9% point, or the worst phase if that is later.")


if __name__ == "__main__":
    main()
