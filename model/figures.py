#!/usr/bin/env python3
# Throughput and accumulator figures

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import line_gen  # noqa: E402
import m13_model  # noqa: E402

CLOCK = 80_000_000
LINES = 12
UPD_BITS = 8


def throughput():
    line_rate = LINES * line_gen.DS3_RATE
    line_load = Fraction(line_rate, UPD_BITS * CLOCK)

    # DS2 bits and DS1 bits carried, with every stuff opportunity full and at nominal stuffing
    ds2_full = Fraction(4704, 4760)
    ds1_full = Fraction(1152, 1176)
    ds2_nominal = 7 * Fraction(line_gen.DS2_RATE * 4760, line_gen.DS3_RATE) / 4760
    ds1_nominal = 4 * Fraction(line_gen.DS1_RATE * 1176, line_gen.DS2_RATE) / 1176

    rows = [
        ("Line input and DS3 engine", line_load, 1),
        ("DS2 engine", line_load * ds2_full, ds2_full),
        ("Buffer stage", line_load * ds2_full * ds1_full, ds2_full * ds1_full),
        ("DS1 output", Fraction(LINES * 28 * line_gen.DS1_RATE, 8 * CLOCK), ds2_full * ds1_full),
    ]
    print(f"Throughput at {CLOCK / 1e6:.0f} MHz, UPD_BITS = {UPD_BITS}, items a cycle")
    print(f"  {'Stage':28s} {'12 DS3 ({:.1f} Mb/s)'.format(line_rate / 1e6):>22s} {'one line byte a cycle':>22s}")
    for name, twelve, saturated in rows:
        print(f"  {name:28s} {float(twelve):22.3f} {float(saturated):22.3f}")
    print(f"  line rate of {LINES} DS3 lines: {line_rate / 1e6:.3f} Mb/s")
    print(f"  one line byte a cycle: {UPD_BITS * CLOCK / 1e6:.0f} Mb/s of line")
    print(f"  DS1 output at one line byte a cycle with nominal stuffing: {float(ds2_nominal * ds1_nominal):.3f}")
    print(f"  DS2 bytes at 12 DS3 with nominal stuffing: {float(line_load * ds2_nominal):.3f}")


class LineState:
    """One DS3 line of the accumulator simulation."""

    def __init__(self, rng, cbit):
        self.position = rng.randrange(595) * 8
        self.cbit = cbit
        self.justifiers = [line_gen.Justifier(line_gen.DS2_RATE, line_gen.DS3_RATE, 4760, 671, rng.random())
                           for _ in range(7)]
        self.stuffed = self.decide()
        self.fill = [0] * 7
        self.last_send = [-1000] * 7

    def decide(self):
        if self.cbit:
            return [True] * 7
        return [justifier.stuffed() for justifier in self.justifiers]

    def add_byte(self):
        table = m13_model.DS3_TABLE
        for _ in range(UPD_BITS):
            code = table[self.position]
            if code < 16:
                ds2 = code & 7
                if not (code & m13_model.OPPORTUNITY and self.stuffed[ds2]):
                    self.fill[ds2] += 1
            self.position += 1
            if self.position == 4760:
                self.position = 0
                self.stuffed = self.decide()


def accumulators(cycles, spacing, seed):
    """Return (sends, peak after the add, peak held, minimum spacing, next-cycle sends, close sends)."""
    rng = random.Random(seed)
    lines = [LineState(rng, line % 2 == 1) for line in range(LINES)]
    bursts = [1, 1, 1, 2, 3, 4, 8, 16, 64, 595]
    sends = 0
    peak_added = 0
    peak_held = 0
    minimum = None
    next_cycle = 0
    close = 0
    cycle = 0
    while cycle < cycles:
        line = lines[rng.randrange(LINES)]
        for _ in range(rng.choice(bursts)):
            line.add_byte()
            peak_added = max(peak_added, max(line.fill))

            # send from the fullest accumulator with a whole byte
            best = None
            for ds2 in range(7):
                if line.fill[ds2] < 8 or cycle - line.last_send[ds2] <= spacing:
                    continue
                if best is None or line.fill[ds2] > line.fill[best]:
                    best = ds2
            if best is not None:
                gap = cycle - line.last_send[best]
                minimum = gap if minimum is None else min(minimum, gap)
                next_cycle += gap == 1
                close += gap <= 3
                line.fill[best] -= 8
                line.last_send[best] = cycle
                sends += 1
            peak_held = max(peak_held, max(line.fill))
            cycle += 1
    return sends, peak_added, peak_held, minimum, next_cycle, close


def main():
    parser = argparse.ArgumentParser(description="Print the throughput table and the accumulator figures")
    parser.add_argument("--cycles", type=int, default=300_000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    throughput()
    print()
    print(f"Accumulators at one line byte a cycle, {args.cycles} cycles, same-line bursts up to 595 bytes")
    print(f"  {'Rule':40s} {'sends':>8s} {'peak':>6s} {'held':>6s} {'spacing':>8s} {'next':>6s} {'within 3':>9s}")
    for name, spacing in (("fullest", 0), ("fullest, skip if sent in last 3 cycles", 3)):
        print(f"  running '{name}'", flush=True)
        sends, added, held, minimum, next_cycle, close = accumulators(args.cycles, spacing, args.seed)
        print(f"  {name:40s} {sends:8d} {added:6d} {held:6d} {minimum:8d} {next_cycle:6d} {close:9d}")
    print("  peak: bits after a byte is added, held: bits left after the send, spacing: cycles between")
    print("  two bytes of one DS2, next: bytes of one DS2 in consecutive cycles, within 3: bytes of one DS2")
    print("  at most 3 cycles after its previous one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
