#!/usr/bin/env python3
# DS3 and E3 line generator

import argparse
import json
import random
import sys
from fractions import Fraction
from pathlib import Path

DS1_RATE = 1_544_000
DS2_RATE = 6_312_000
DS3_RATE = 44_736_000
E1_RATE = 2_048_000
E2_RATE = 8_448_000
E3_RATE = 34_368_000

FAS = (1, 1, 1, 1, 0, 1, 0, 0, 0, 0)

# PRBS 2^23-1 of ITU-T O.150, x^23 + x^18 + 1
PRBS_MASK = (1 << 23) - 1
PRBS_SEED = PRBS_MASK

# Each tributary starts PRBS_STRIDE bits further along the one sequence, so no two
# tributaries share a stretch of bits and a misrouted byte can never match.
PRBS_STRIDE = 1 << 14
TRIBUTARIES = 336


def prbs_step(state):
    out = ((state >> 22) ^ (state >> 17)) & 1
    return ((state << 1) | out) & PRBS_MASK


def apply_matrix(columns, vector):
    result = 0
    index = 0
    while vector:
        if vector & 1:
            result ^= columns[index]
        vector >>= 1
        index += 1
    return result


def matrix_power(columns, exponent):
    result = [1 << index for index in range(23)]
    while exponent:
        if exponent & 1:
            result = [apply_matrix(columns, column) for column in result]
        columns = [apply_matrix(columns, column) for column in columns]
        exponent >>= 1
    return result


def tributary_seeds():
    step = [prbs_step(1 << index) for index in range(23)]
    jump = matrix_power(step, PRBS_STRIDE)
    seeds = [PRBS_SEED]
    for _ in range(TRIBUTARIES - 1):
        seeds.append(apply_matrix(jump, seeds[-1]))
    return seeds


SEEDS = tributary_seeds()


class PrbsSource:
    def __init__(self, tributary, corrupt=()):
        self.tributary = tributary
        self.state = SEEDS[tributary]
        self.sent = []
        self.corrupt = set(corrupt)

    def take(self, count):
        state = self.state
        bits = []
        for _ in range(count):
            state = prbs_step(state)
            bits.append(state & 1)
        self.state = state
        start = len(self.sent)
        self.sent.extend(bits)
        if len(self.sent) > PRBS_STRIDE:
            raise RuntimeError(f"tributary {self.tributary} ran past its PRBS stretch")

        # flip bits on the wire only, the record keeps the true sequence
        for index in self.corrupt:
            if start <= index < start + count:
                bits[index - start] ^= 1
        return bits


class Justifier:
    """Stuffing by a phase accumulator of the bits that the tributary is owed."""

    def __init__(self, tributary_rate, aggregate_rate, frame_bits, fixed_bits, phase):
        self.increment = Fraction(tributary_rate) * frame_bits / Fraction(aggregate_rate)
        self.fixed = fixed_bits
        if not fixed_bits <= self.increment <= fixed_bits + 1:
            raise ValueError(f"tributary rate out of range ({float(self.increment):.3f} bits a frame)")
        self.phase = Fraction(phase).limit_denominator(1000)

    def stuffed(self):
        self.phase += self.increment
        if self.phase >= self.fixed + 1:
            self.phase -= self.fixed + 1
            return False
        self.phase -= self.fixed
        return True


class Always:
    """C-bit parity stuffs every DS2 in every M-frame."""

    def stuffed(self):
        return True


def offset_rate(rate, ppm):
    return Fraction(rate) * (1_000_000 + Fraction(ppm)) / 1_000_000


def frame_pattern(control, default):
    """Overhead bits of each frame from a callable, a list of [frame, bits...] steps, or the default."""
    if control is None:
        return lambda frame: default
    if callable(control):
        def call(frame):
            values = control(frame)
            return tuple(values) if isinstance(values, (list, tuple)) else (values,)
        return call

    steps = sorted((step[0], tuple(step[1:])) for step in control)
    for _, values in steps:
        if len(values) != len(default) or any(value not in (0, 1) for value in values):
            raise ValueError(f"pattern step {list(values)} does not hold {len(default)} bits")

    def lookup(frame):
        values = default
        for first, step_values in steps:
            if first > frame:
                break
            values = step_values
        return values
    return lookup


# Frame layouts, one (kind, argument) pair a bit

def ds3_layout():
    layout = []
    for subframe in range(7):
        for block in range(8):
            if block == 0:
                if subframe < 2:
                    layout.append(("X", subframe))
                elif subframe < 4:
                    layout.append(("P", subframe - 2))
                else:
                    layout.append(("M", subframe - 4))
            elif block % 2 == 1:
                layout.append(("F", 4 * subframe + block // 2))
            else:
                layout.append(("C", 3 * subframe + block // 2 - 1))
            for bit in range(84):
                kind = "stuff" if block == 7 and bit == subframe else "info"
                layout.append((kind, bit % 7))
    return layout


def m12_layout():
    overhead = ["M", "C", "F", "C", "C", "F"]
    layout = []
    for subframe in range(4):
        c_index = 0
        f_index = 0
        for block in range(6):
            kind = overhead[block]
            if kind == "M":
                layout.append(("M", subframe))
            elif kind == "C":
                layout.append(("C", 3 * subframe + c_index))
                c_index += 1
            else:
                layout.append(("F", 2 * subframe + f_index))
                f_index += 1
            for bit in range(48):
                kind = "stuff" if block == 5 and bit == subframe else "info"
                layout.append((kind, bit % 4))
    return layout


def g75x_layout(set_bits):
    layout = [("FAS", index) for index in range(10)]
    layout += [("service", 0), ("service", 1)]
    layout += [("info", index % 4) for index in range(set_bits - 12)]
    for control_set in range(2):
        layout += [("C", 4 * control_set + tributary) for tributary in range(4)]
        layout += [("info", index % 4) for index in range(set_bits - 4)]
    layout += [("C", 8 + tributary) for tributary in range(4)]
    layout += [("stuff", tributary) for tributary in range(4)]
    layout += [("info", index % 4) for index in range(set_bits - 8)]
    return layout


DS3_LAYOUT = ds3_layout()
M12_LAYOUT = m12_layout()
E3_LAYOUT = g75x_layout(384)
E2_LAYOUT = g75x_layout(212)


def slots(layout, kind):
    found = {}
    for position, (slot_kind, argument) in enumerate(layout):
        if slot_kind == kind:
            found[argument] = position
    return [found[key] for key in sorted(found)]


class Multiplexer:
    """One frame format fed by four or seven tributaries that are pulled bit by bit."""

    layout = None
    frame_bits = 0
    tributary_count = 0

    def __init__(self, tributaries, justifiers, rng, errors):
        self.tributaries = tributaries
        self.justifiers = justifiers
        self.rng = rng
        self.errors = {}
        self.ais = [error for error in errors if error[0].endswith("AIS")]
        for error in errors:
            if error not in self.ais:
                self.errors.setdefault(error[1], []).append(error)
        self.frame_count = 0
        self.start_bit = 0
        self.pending = []
        self.owners = []
        self.frame_owners = []
        self.stuffing = [0] * self.tributary_count
        self.slot = {kind: slots(self.layout, kind) for kind in ("F", "M", "P", "C", "X", "FAS", "service")}
        self.marks = []

    def take(self, count):
        while len(self.pending) < count:
            skip = self.start_bit if self.frame_count == 0 else 0
            self.pending.extend(self.frame()[skip:])
            self.owners.extend(self.frame_owners[skip:])
        bits = self.pending[:count]
        del self.pending[:count]
        del self.owners[:count]
        return bits

    def waiting(self, tributary):
        """Bits of a tributary that are framed here but not yet taken."""
        return self.owners.count(tributary)

    def frame(self):
        stuffed = [justifier.stuffed() for justifier in self.justifiers]
        for index, flag in enumerate(stuffed):
            self.stuffing[index] += flag
        payload = self.payload_bits()
        chunks = [iter(source.take(payload - flag)) for source, flag in zip(self.tributaries, stuffed)]
        bits = []
        owners = []
        parity = 0
        for kind, argument in self.layout:
            owner = -1
            if kind == "info" or kind == "stuff" and not stuffed[argument]:
                bit = next(chunks[argument])
                parity ^= bit
                owner = argument
            elif kind == "stuff":
                bit = self.rng.getrandbits(1)
                parity ^= bit
            else:
                bit = self.overhead(kind, argument, stuffed)
            bits.append(bit)
            owners.append(owner)
        self.frame_owners = owners
        self.end_of_frame(parity)

        # inject the errors of this frame
        number = self.frame_count
        self.frame_count += 1
        errors = self.errors.get(number, ())
        for error in errors:
            self.inject(bits, error)
        for error in self.ais:
            if error[1] <= number <= error[2]:
                bits = self.all_ones(len(bits), error[3] if len(error) > 3 else 0)
        self.record_marks(bits, errors)
        return bits

    def mark_slots(self):
        return []

    def record_marks(self, bits, errors):
        """Keep where the far end's alarm bits went and what they carry, as (offset, bit) pairs."""
        offsets = []
        for offset in self.mark_slots():
            for error in errors:
                if error[0] == "SLIP" and offset is not None:
                    offset = offset - 1 if error[2] < offset else None if error[2] == offset else offset
            offsets.append(offset)
        self.marks = [(offset, None if offset is None else bits[offset]) for offset in offsets]

        # invert on the wire only, after the record was taken
        for error in errors:
            if error[0] == "CORRUPT_RDI" and offsets[error[2]] is not None:
                bits[offsets[error[2]]] ^= 1

    @staticmethod
    def all_ones(count, zeros):
        """AIS, with a few zeros left at the same places in every frame to test the 3-zero rule."""
        bits = [1] * count
        for index in range(zeros):
            bits[100 + index * (count // 4)] = 0
        return bits

    def payload_bits(self):
        raise NotImplementedError

    def overhead(self, kind, argument, stuffed):
        raise NotImplementedError

    def end_of_frame(self, parity):
        pass

    def flip(self, bits, kind, indexes):
        for index in indexes:
            bits[self.slot[kind][index]] ^= 1

    def inject(self, bits, error):
        raise ValueError(f"unknown error {error}")


class Ds3Mux(Multiplexer):
    layout = DS3_LAYOUT
    frame_bits = 4760
    tributary_count = 7

    def __init__(self, tributaries, justifiers, rng, errors, cbit, x_bits=None):
        super().__init__(tributaries, justifiers, rng, errors)
        self.cbit = cbit
        self.parity = 0
        self.x_bits = frame_pattern(x_bits, (1, 1))

    def mark_slots(self):
        return self.slot["X"]

    def payload_bits(self):
        return 672

    def overhead(self, kind, argument, stuffed):
        if kind == "F":
            return (1, 0, 0, 1)[argument % 4]
        if kind == "M":
            return (0, 1, 0)[argument]
        if kind == "X":
            return self.x_bits(self.frame_count)[argument]
        if kind == "P":
            return self.parity
        subframe = argument // 3
        if not self.cbit:
            return int(stuffed[subframe])
        if subframe == 2:
            return self.parity
        if subframe == 3:
            return 1

        # fill the C-bits that C-bit parity leaves unchecked with noise
        return self.rng.getrandbits(1)

    def end_of_frame(self, parity):
        self.parity = parity

    def inject(self, bits, error):
        kind = error[0]
        if kind in ("F", "M", "X"):
            self.flip(bits, kind, [error[2]])
        elif kind == "P":
            self.flip(bits, "P", [0, 1] if error[2] == 2 else [error[2]])
        elif kind == "CP":
            self.flip(bits, "C", [6 + index for index in range(error[2])])
        elif kind == "FEBE":
            self.flip(bits, "C", [9 + index for index in range(error[2])])
        elif kind == "C":
            self.flip(bits, "C", [3 * error[2] + error[3]])
        elif kind == "SLIP":
            del bits[error[2]]
        elif kind not in ("CORRUPT", "CORRUPT_RDI"):
            super().inject(bits, error)


class M12Mux(Multiplexer):
    layout = M12_LAYOUT
    frame_bits = 1176
    tributary_count = 4

    def payload_bits(self):
        return 288

    def overhead(self, kind, argument, stuffed):
        if kind == "F":
            return argument % 2
        if kind == "M":
            return (0, 1, 1, 1)[argument]
        return int(stuffed[argument // 3])

    def inject(self, bits, error):
        kind = error[0]
        if kind == "DS2_F":
            self.flip(bits, "F", [error[3]])
        elif kind == "DS2_M":
            self.flip(bits, "M", [error[3]])
        elif kind == "DS2_C":
            self.flip(bits, "C", [3 * error[3] + error[4]])
        else:
            super().inject(bits, error)


class InvertingSource:
    """DS1 1 and DS1 3 travel inverted in the M12 frame."""

    def __init__(self, source):
        self.source = source

    def take(self, count):
        return [bit ^ 1 for bit in self.source.take(count)]


class G75xMux(Multiplexer):
    tributary_count = 4

    def overhead(self, kind, argument, stuffed):
        if kind == "FAS":
            return FAS[argument]
        if kind == "service":
            return argument
        return int(stuffed[argument % 4])

    def inject(self, bits, error):
        kind = error[0]
        if kind in ("FAS", "E2_FAS"):
            self.flip(bits, "FAS", range(error[-1]))
        elif kind == "CTRL":
            self.flip(bits, "C", [4 * error[3] + error[2]])
        elif kind == "E2_CTRL":
            self.flip(bits, "C", [4 * error[4] + error[3]])
        elif kind == "SLIP":
            del bits[error[2]]
        elif kind not in ("CORRUPT", "CORRUPT_RDI"):
            super().inject(bits, error)


class E3Mux(G75xMux):
    layout = E3_LAYOUT
    frame_bits = 1536

    def __init__(self, tributaries, justifiers, rng, errors, alarm_bits=None):
        super().__init__(tributaries, justifiers, rng, errors)
        self.alarm_bits = frame_pattern(alarm_bits, (0,))

    def mark_slots(self):
        return self.slot["service"][:1]

    def overhead(self, kind, argument, stuffed):
        if kind == "service" and argument == 0:
            return self.alarm_bits(self.frame_count)[0]
        return super().overhead(kind, argument, stuffed)

    def payload_bits(self):
        return 378


class E2Mux(G75xMux):
    layout = E2_LAYOUT
    frame_bits = 848

    def payload_bits(self):
        return 206


class LineGenerator:
    """One line with all its tributaries and the errors to inject.

    Line errors are (kind, line frame, ...), tributary errors (DS2_* and E2_*)
    are (kind, ds2, ds2 frame, ...), and CORRUPT is (kind, ds1, ds1 bit).
    """

    def __init__(self, line=0, mode="m23", seed=1, start_bit=None, ds1_ppm=None, ds2_ppm=None,
                 errors=(), ds2_aligned=False, x_bits=None, alarm_bits=None):
        self.line = line
        self.mode = mode
        self.rng = random.Random(seed)
        rng = self.rng
        self.errors = [tuple(error) for error in errors]
        known = {"F", "M", "X", "P", "CP", "FEBE", "C", "FAS", "CTRL", "AIS", "SLIP", "CORRUPT", "CORRUPT_RDI",
                 "DS2_F", "DS2_M", "DS2_C", "DS2_AIS", "E2_FAS", "E2_CTRL", "E2_AIS"}
        unknown = [error for error in self.errors if error[0] not in known]
        if unknown:
            raise ValueError(f"unknown errors {unknown}")
        line_errors = [error for error in self.errors
                       if error[0] != "CORRUPT" and not error[0].startswith(("DS2_", "E2_"))]
        corrupt = {}
        for error in self.errors:
            if error[0] == "CORRUPT":
                corrupt.setdefault(error[1], []).append(error[2])

        e3 = mode == "e3"
        ds2_count = 4 if e3 else 7
        ds1_ppm = ds1_ppm or [0] * (4 * ds2_count)
        ds2_ppm = ds2_ppm or [0] * ds2_count
        self.sources = []
        self.ds2 = []
        for ds2 in range(ds2_count):
            sources = []
            for ds1 in range(4):
                index = 4 * ds2 + ds1
                source = PrbsSource(28 * line + index, corrupt.get(index, ()))
                self.sources.append(source)
                sources.append(source)
            errors = [tributary_error(error) for error in self.errors
                      if error[0].startswith(("DS2_", "E2_")) and error[1] == ds2]
            if e3:
                rate = offset_rate(E2_RATE, ds2_ppm[ds2])
                justifiers = [Justifier(offset_rate(E1_RATE, ds1_ppm[4 * ds2 + ds1]), rate, 848, 205,
                                        rng.random()) for ds1 in range(4)]
                self.ds2.append(E2Mux(sources, justifiers, rng, errors))
            else:
                if mode == "cbit":
                    rate = Fraction(DS3_RATE) * 671 / 4760
                else:
                    rate = offset_rate(DS2_RATE, ds2_ppm[ds2])
                justifiers = [Justifier(offset_rate(DS1_RATE, ds1_ppm[4 * ds2 + ds1]), rate, 1176, 287,
                                        rng.random()) for ds1 in range(4)]
                sources = [sources[0], InvertingSource(sources[1]), sources[2], InvertingSource(sources[3])]
                self.ds2.append(M12Mux(sources, justifiers, rng, errors))

        if e3:
            justifiers = [Justifier(offset_rate(E2_RATE, ds2_ppm[ds2]), E3_RATE, 1536, 377, rng.random())
                          for ds2 in range(4)]
            self.mux = E3Mux(self.ds2, justifiers, rng, line_errors, alarm_bits)
        elif mode in ("m23", "cbit"):
            if mode == "cbit":
                justifiers = [Always() for _ in range(7)]
            else:
                justifiers = [Justifier(offset_rate(DS2_RATE, ds2_ppm[ds2]), DS3_RATE, 4760, 671,
                                        rng.random()) for ds2 in range(7)]
            self.mux = Ds3Mux(self.ds2, justifiers, rng, line_errors, mode == "cbit", x_bits)
        else:
            raise ValueError(f"unknown mode {mode}")

        # start each DS2 (or E2) at a random bit of its frame unless they share one phase
        if not ds2_aligned:
            for ds2 in self.ds2:
                ds2.start_bit = rng.randrange(ds2.frame_bits)

        self.frame_bits = self.mux.frame_bits
        self.start_bit = rng.randrange(self.frame_bits) if start_bit is None else start_bit
        self.bits = []
        self.frames = 0
        self.line_bits = 0
        self.far_end = []

    def generate(self, frames):
        """Return the line bytes of the next frames, bit 7 first."""
        for _ in range(frames):
            bits = self.mux.frame()
            skip = self.start_bit if self.frames == 0 else 0
            self.note_far_end(skip)
            bits = bits[skip:]
            self.bits.extend(bits)
            self.line_bits += len(bits)
            self.frames += 1
        whole = len(self.bits) // 8 * 8
        data = bytearray()
        bits = self.bits
        for index in range(0, whole, 8):
            byte = 0
            for bit in bits[index:index + 8]:
                byte = (byte << 1) | bit
            data.append(byte)
        self.bits = bits[whole:]
        return bytes(data)

    def note_far_end(self, skip):
        """Record the X-bits (or the E3 alarm bit) of the frame just made, as line bit indexes and values."""
        marks = self.mux.marks
        if any(offset is None or offset < skip for offset, _ in marks):
            return
        indexes = tuple(self.line_bits + offset - skip for offset, _ in marks)
        self.far_end.append((indexes, tuple(value for _, value in marks)))

    def sent(self, index):
        return self.sources[index].sent

    def placed(self, index):
        """Bits of a DS1 (or E1) that have been put on the line so far."""
        return len(self.sources[index].sent) - self.ds2[index // 4].waiting(index % 4)


def tributary_error(error):
    # reorder to (kind, frame, ds2, ...) so that the tributary mux keys on its own frame
    if error[0].endswith("AIS"):
        return (error[0], error[2], error[3]) + error[4:]
    return (error[0], error[2], error[1]) + error[3:]


def main():
    parser = argparse.ArgumentParser(description="Write the bytes of one generated line")
    parser.add_argument("--mode", choices=["m23", "cbit", "e3"], default="m23")
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--line", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-bit", type=int)
    parser.add_argument("--errors", default="[]", help='JSON list of error tuples, e.g. [["F", 12, 3]]')
    parser.add_argument("--x-bits", help='JSON list of [frame, x1, x2] steps, e.g. [[10, 0, 0], [20, 1, 1]]')
    parser.add_argument("--alarm-bits", help="JSON list of [frame, bit] steps of the E3 alarm bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = LineGenerator(args.line, args.mode, args.seed, args.start_bit, errors=json.loads(args.errors),
                              x_bits=json.loads(args.x_bits) if args.x_bits else None,
                              alarm_bits=json.loads(args.alarm_bits) if args.alarm_bits else None)
    print(f"line_gen: {args.mode} line {args.line}, {args.frames} frames, start bit {generator.start_bit}")
    data = generator.generate(args.frames)
    Path(args.out).write_bytes(data)

    # report the stuffing that the accumulators chose
    frames = generator.mux.frame_count
    line_ratio = " ".join(f"{count / frames:.3f}" for count in generator.mux.stuffing)
    print(f"line_gen: DS2 (E2) stuff ratio {line_ratio}")
    for index, ds2 in enumerate(generator.ds2):
        ratio = " ".join(f"{count / ds2.frame_count:.3f}" for count in ds2.stuffing)
        print(f"line_gen: DS2 (E2) {index} DS1 (E1) stuff ratio {ratio}")
    print(f"line_gen: wrote {len(data)} bytes to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
