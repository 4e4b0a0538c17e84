#!/usr/bin/env python3
# M13 receive path reference model

import argparse
import sys
from pathlib import Path

LINES = 12
MODE_M23, MODE_CBIT, MODE_E3, MODE_RESERVED = 0, 1, 2, 3

ID_VALUE = 0x4D133001
HUNT_RESET = 0x0000102C
COUNTER_MAX = 0xFFFF

LINE_COUNTERS = {0x30: "F_ERRORS", 0x40: "P_ERRORS", 0x50: "CP_ERRORS", 0x60: "FEBE", 0x70: "DS2_F_ERRORS"}

FAS = (1, 1, 1, 1, 0, 1, 0, 0, 0, 0)
FAS_WORD = 0b1111010000
E3_ALARM = 10
X_SECOND = 680

HUNT, VERIFY, IN_FRAME = "hunt", "verify", "in frame"

# Bit codes of the frame tables. Codes below 16 are tributary bits: the low
# nibble is the tributary, and bit 3 marks a stuff opportunity.
OPPORTUNITY = 8
F_ZERO, F_ONE, M_ZERO, M_ONE, X_BIT, P_BIT, SERVICE = 16, 17, 18, 19, 20, 21, 22
C_BIT = 32
FAS_BIT = 64
ALIGNMENT_VALUES = {F_ZERO: 0, F_ONE: 1, M_ZERO: 0, M_ONE: 1}


def ds3_table():
    table = []
    for position in range(4760):
        subframe, rest = divmod(position, 680)
        block, offset = divmod(rest, 85)
        if offset:
            ds2 = (offset - 1) % 7
            stuff = block == 7 and offset == subframe + 1
            table.append(ds2 | (OPPORTUNITY if stuff else 0))
        elif block == 0:
            table.append(X_BIT if subframe < 2 else P_BIT if subframe < 4 else
                         M_ONE if subframe == 5 else M_ZERO)
        elif block in (1, 7):
            table.append(F_ONE)
        elif block in (3, 5):
            table.append(F_ZERO)
        else:
            table.append(C_BIT + subframe)
    return table


def m12_table():
    table = []
    for position in range(1176):
        subframe, rest = divmod(position, 294)
        block, offset = divmod(rest, 49)
        if offset:
            ds1 = (offset - 1) % 4
            stuff = block == 5 and offset == subframe + 1
            table.append(ds1 | (OPPORTUNITY if stuff else 0))
        elif block == 0:
            table.append((M_ZERO, M_ONE, M_ONE, X_BIT)[subframe])
        elif block == 2:
            table.append(F_ZERO)
        elif block == 5:
            table.append(F_ONE)
        else:
            table.append(C_BIT + subframe)
    return table


def g75x_table(set_bits):
    table = []
    for position in range(4 * set_bits):
        frame_set, offset = divmod(position, set_bits)
        if frame_set == 0:
            if offset < 10:
                table.append(FAS_BIT + offset)
            elif offset < 12:
                table.append(SERVICE)
            else:
                table.append((offset - 12) % 4)
        elif offset < 4:
            table.append(C_BIT + offset)
        elif frame_set == 3 and offset < 8:
            table.append(OPPORTUNITY | (offset - 4))
        else:
            first = 8 if frame_set == 3 else 4
            table.append((offset - first) % 4)
    return table


DS3_TABLE = ds3_table()
M12_TABLE = m12_table()
E3_TABLE = g75x_table(384)
E2_TABLE = g75x_table(212)


class Packer:
    """DS1 (or E1) byte packing, bit 7 first."""

    def __init__(self, model, tributary, invert):
        self.model = model
        self.tributary = tributary
        self.invert = invert
        self.value = 0
        self.count = 0

    def restart(self):
        self.value = 0
        self.count = 0
        output = self.model.ds1_bytes[self.tributary]
        self.model.ds1_restarts[self.tributary].append(len(output))

    def bit(self, bit):
        self.value = (self.value << 1) | (bit ^ self.invert)
        self.count += 1
        if self.count == 8:
            self.model.ds1_bytes[self.tributary].append(self.value)
            self.value = 0
            self.count = 0


F_SEQUENCES = {}


class PatternHunt:
    """Hunt and verify of the DS3 M-frame and the M12 frame.

    The model searches exhaustively for the alignment that agrees with every
    F-bit and M-bit held in the hunt buffer and prefers the longest agreement.
    """

    spacing = 0
    f_pattern = ()
    lead = 0
    m_pattern = ()
    table = ()

    def reset_hunt(self):
        self.state = HUNT
        self.buffer = []
        self.hunt_count = 0

    def hunt(self, bit):
        self.buffer.append(bit)
        self.hunt_count += 1
        subframe_bits = self.spacing * len(self.f_pattern)
        frame_bits = subframe_bits * len(self.m_pattern)
        window = subframe_bits * self.passes()
        if self.hunt_count % subframe_bits or self.hunt_count < window:
            return
        keep = max(window, 2 * frame_bits)
        if len(self.buffer) > keep:
            del self.buffer[:len(self.buffer) - keep]
        position = self.search(window)
        if position is not None:
            self.state = VERIFY
            self.position = position
            self.checking = False

    def expected_f_bits(self, phase, count):
        key = (type(self), phase, count)
        if key not in F_SEQUENCES:
            period = len(self.f_pattern)
            F_SEQUENCES[key] = [self.f_pattern[(phase + index) % period] for index in range(count)]
        return F_SEQUENCES[key]

    def search(self, window):
        """Position of the next bit in the frame, or None."""
        buffer = self.buffer
        count = len(buffer)
        period = len(self.f_pattern)
        subframe_bits = self.spacing * period
        frame_bits = subframe_bits * len(self.m_pattern)
        needed = {index for index, value in enumerate(self.m_pattern) if value is not None}
        best = None
        for offset in range(self.spacing):
            first = count - window + offset
            f_bits = buffer[first::self.spacing]
            for phase in range(period):
                if f_bits != self.expected_f_bits(phase, len(f_bits)):
                    continue

                # extend the agreement back through the buffer
                history = len(f_bits)
                position = first - self.spacing
                index = phase - 1
                while position >= 0 and buffer[position] == self.f_pattern[index % period]:
                    history += 1
                    position -= self.spacing
                    index -= 1
                oldest = position + self.spacing
                f_first = oldest + self.spacing * (-(index + 1) % period)

                # the M-bit phase must agree with every M-bit in that stretch
                m_positions = [f_bit - self.lead for f_bit in range(f_first, count, subframe_bits)
                               if f_bit >= self.lead]
                for m_phase in range(len(self.m_pattern)):
                    covered = set()
                    for number, m_position in enumerate(m_positions):
                        slot = (m_phase + number) % len(self.m_pattern)
                        expected = self.m_pattern[slot]
                        if expected is None:
                            continue
                        if buffer[m_position] != expected:
                            break
                        covered.add(slot)
                    else:
                        if covered == needed:
                            start = m_positions[0] - subframe_bits * m_phase
                            candidate = (history, (count - start) % frame_bits)
                            best = max(best, candidate) if best else candidate
        return best[1] if best else None

    def verify(self, bit):
        self.buffer.append(bit)
        self.hunt_count += 1
        position = self.position
        frame_bits = len(self.table)
        if position == 0:
            self.checking = True
        if self.checking:
            expected = ALIGNMENT_VALUES.get(self.table[position])
            if expected is not None and bit != expected:
                self.state = HUNT
                return
        position += 1
        if position == frame_bits:
            position = 0
            if self.checking:
                self.position = 0
                self.buffer = []
                self.start_tracking()
                return
        self.position = position


class Ds2Framer:
    """Common part of the M12 and G.742 framers: the DS2 frame period and AIS."""

    period_bits = 0

    def __init__(self, line, index):
        self.line = line
        self.index = index
        self.model = line.model
        base = 28 * line.index + 4 * index
        self.packers = [self.packer(base + ds1, ds1) for ds1 in range(4)]
        self.ais = False
        self.restart()

    def packer(self, tributary, ds1):
        return Packer(self.model, tributary, 0)

    def restart(self):
        """Lose frame and start the DS2 period afresh, as after the line enters frame."""
        self.reset_hunt()
        self.received = 0
        self.period_zeros = 0
        self.period_fill = 0

    def bit(self, bit):
        self.received += 1
        self.period_zeros += bit ^ 1
        self.period_fill += 1
        if self.state == IN_FRAME:
            self.track(bit)
        elif self.state == VERIFY:
            self.verify(bit)
        else:
            self.hunt(bit)

        # end of a DS2 frame period, counted in whole DS2 bytes
        if self.period_fill == self.period_bits:
            if self.state != IN_FRAME:
                self.set_ais(self.period_zeros < 3)
            self.period_zeros = 0
            self.period_fill = 0

    def set_ais(self, value):
        if value != self.ais:
            self.ais = value
            self.line.event(f"DS2_AIS{self.index}", int(value))

    def enter_frame(self):
        self.state = IN_FRAME
        self.set_ais(False)
        for packer in self.packers:
            packer.restart()
        self.line.event(f"DS2_OOF{self.index}", 0, self.received)

    def lose_frame(self):
        self.reset_hunt()
        self.line.event(f"DS2_OOF{self.index}", 1)

    def count_errors(self, errors):
        self.line.count("DS2_F_ERRORS", errors)


class M12Framer(PatternHunt, Ds2Framer):
    period_bits = 1176
    spacing = 147
    f_pattern = (0, 1)
    lead = 98
    m_pattern = (0, 1, 1, None)
    table = M12_TABLE

    def passes(self):
        return 4 * max(1, (self.model.hunt >> 4) & 0xF)

    def packer(self, tributary, ds1):
        return Packer(self.model, tributary, ds1 & 1)

    def start_tracking(self):
        self.f_window = []
        self.votes = [0, 0, 0, 0]
        self.enter_frame()

    def track(self, bit):
        position = self.position
        code = M12_TABLE[position]
        if code < 16:
            ds1 = code & 3
            if not (code & OPPORTUNITY and self.votes[ds1] >= 2):
                self.packers[ds1].bit(bit)
        elif code >= C_BIT:
            self.votes[code - C_BIT] += bit
        elif code in (F_ZERO, F_ONE):
            error = int(bit != (code == F_ONE))
            self.count_errors(error)
            window = self.f_window
            window.append(error)
            if len(window) > 4:
                del window[0]
            if sum(window) >= 2:
                self.lose_frame()
                return
        position += 1
        if position == 1176:
            position = 0
            self.votes = [0, 0, 0, 0]
        self.position = position


class G75xFramer:
    """Frame alignment and justification of G.751 (E3) and G.742 (E2)."""

    def __init__(self, table, counter):
        self.table = table
        self.frame_bits = len(table)
        self.counter = counter

    def reset_hunt(self):
        self.shift = 0
        self.seen = 0
        self.matches = {}

    def hunt_bit(self, bit):
        """Return True when the alignment signal has been found in 3 consecutive frames."""
        self.shift = ((self.shift << 1) | bit) & 0x3FF
        self.seen += 1
        if self.seen < 10 or self.shift != FAS_WORD:
            return False
        seen = self.seen
        count = self.matches.pop(seen - self.frame_bits, 0) + 1
        if count == 3:
            self.position = 10
            self.votes = [0, 0, 0, 0]
            self.fas_errors = 0
            self.bad_frames = 0
            return True
        self.matches[seen] = count
        if len(self.matches) > 64:
            self.matches = {key: value for key, value in self.matches.items()
                            if key > seen - self.frame_bits}
        return False

    def track_bit(self, bit, outputs):
        """Return True when the frame is lost."""
        position = self.position
        code = self.table[position]
        lost = False
        if code < 16:
            tributary = code & 3
            if not (code & OPPORTUNITY and self.votes[tributary] >= 2):
                outputs[tributary].bit(bit)
        elif code >= FAS_BIT:
            self.fas_errors += bit != FAS[code - FAS_BIT]
            if code == FAS_BIT + 9:
                if self.fas_errors:
                    self.counter(self.fas_errors)
                    self.bad_frames += 1
                    lost = self.bad_frames >= 4
                else:
                    self.bad_frames = 0
                self.fas_errors = 0
        elif code >= C_BIT:
            self.votes[code - C_BIT] += bit
        position += 1
        if position == self.frame_bits:
            position = 0
            self.votes = [0, 0, 0, 0]
        self.position = position
        return lost


class E2Framer(Ds2Framer):
    period_bits = 848

    def __init__(self, line, index):
        self.g75x = G75xFramer(E2_TABLE, self.count_errors)
        super().__init__(line, index)

    def reset_hunt(self):
        self.state = HUNT
        self.g75x.reset_hunt()

    def hunt(self, bit):
        if self.g75x.hunt_bit(bit):
            self.enter_frame()

    def track(self, bit):
        if self.g75x.track_bit(bit, self.packers):
            self.lose_frame()


class Ds3Framer(PatternHunt):
    spacing = 170
    f_pattern = (1, 0, 0, 1)
    lead = 85
    m_pattern = (None, None, None, None, 0, 1, 0)
    table = DS3_TABLE

    def __init__(self, line):
        self.line = line
        self.restart()

    def restart(self):
        self.reset_hunt()
        self.received = 0

    def passes(self):
        return max(2, self.line.model.hunt & 0xF)

    def bit(self, bit):
        self.received += 1
        if self.state == IN_FRAME:
            self.track(bit)
        elif self.state == VERIFY:
            self.verify(bit)
        else:
            self.hunt(bit)

    def start_tracking(self):
        self.state = IN_FRAME
        self.f_window = []
        self.m_error = False
        self.m_bad_frames = 0
        self.parity = 0
        self.previous_parity = None
        self.votes = [0] * 7
        self.p_bits = []
        self.x_first = None
        self.line.enter_frame()

    def track(self, bit):
        position = self.position
        code = DS3_TABLE[position]
        if code < 16:
            self.parity ^= bit
            ds2 = code & 7
            if not (code & OPPORTUNITY and (self.line.mode == MODE_CBIT or self.votes[ds2] >= 2)):
                self.line.ds2[ds2].bit(bit)
        elif code >= C_BIT:
            self.c_bit(code - C_BIT, position, bit)
        elif code in (F_ZERO, F_ONE):
            error = int(bit != (code == F_ONE))
            self.line.count("F_ERRORS", error)
            window = self.f_window
            window.append(error)
            if len(window) > 8:
                del window[0]
            if sum(window) >= 3:
                self.lose_frame()
                return
        elif code in (M_ZERO, M_ONE):
            self.m_error |= bit != (code == M_ONE)
            if position == 6 * 680:
                self.m_bad_frames = self.m_bad_frames + 1 if self.m_error else 0
                self.m_error = False
                if self.m_bad_frames >= 3:
                    self.lose_frame()
                    return
        elif code == X_BIT:
            self.x_bit(position, bit)
        elif code == P_BIT:
            self.p_bits.append(bit)
            if len(self.p_bits) == 2:
                if self.previous_parity is not None and self.p_bits != [self.previous_parity] * 2:
                    self.line.count("P_ERRORS", 1)
                self.p_bits = []
        position += 1
        if position == 4760:
            position = 0
            self.previous_parity = self.parity
            self.parity = 0
            self.votes = [0] * 7
        self.position = position

    def x_bit(self, position, bit):
        if position != X_SECOND:
            self.x_first = bit
            return

        # judge the M-frame at its second X-bit if the first was taken in frame
        if self.x_first == bit:
            self.line.set_rdi(not bit)
        self.x_first = None

    def c_bit(self, subframe, position, bit):
        self.votes[subframe] += bit
        if self.line.mode != MODE_CBIT:
            return

        # act on the third C-bit of subframes 3 and 4
        if position % 680 != 6 * 85:
            return
        if subframe == 2 and self.previous_parity is not None:
            if int(self.votes[2] >= 2) != self.previous_parity:
                self.line.count("CP_ERRORS", 1)
        elif subframe == 3 and self.votes[3] != 3:
            self.line.count("FEBE", 1)

    def lose_frame(self):
        self.reset_hunt()
        self.received = 0
        self.line.lose_frame()


class E3Framer:
    def __init__(self, line):
        self.line = line
        self.g75x = G75xFramer(E3_TABLE, lambda errors: line.count("F_ERRORS", errors))
        self.restart()

    def restart(self):
        self.state = HUNT
        self.received = 0
        self.g75x.reset_hunt()

    def bit(self, bit):
        self.received += 1
        if self.state == IN_FRAME:
            if self.g75x.position == E3_ALARM:
                self.line.set_rdi(bool(bit))
            if self.g75x.track_bit(bit, self.line.ds2):
                self.state = HUNT
                self.received = 0
                self.g75x.reset_hunt()
                self.line.lose_frame()
        elif self.g75x.hunt_bit(bit):
            self.state = IN_FRAME
            self.line.enter_frame()


class Line:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.counters = dict.fromkeys(LINE_COUNTERS.values(), 0)
        self.configure(0)

    def configure(self, value):
        """A LINE_CFG write: every state of the line returns to its reset value."""
        self.config = value & 7
        self.mode = value & 3
        self.enabled = bool(value & 4) and self.mode != MODE_RESERVED
        self.e3 = self.mode == MODE_E3
        self.oof = True
        self.lof = False
        self.ais = False
        self.rdi = False
        self.period_bytes = 192 if self.e3 else 595
        self.period_fill = 0
        self.period_zeros = 0
        self.oof_periods = 0
        self.in_frame_periods = 0
        self.oof_whole = True
        self.in_frame_whole = False
        self.bits = 0
        self.framer = E3Framer(self) if self.e3 else Ds3Framer(self)
        self.ds2 = [E2Framer(self, index) if self.e3 else M12Framer(self, index)
                    for index in range(4 if self.e3 else 7)]

    def event(self, name, value, detail=None):
        self.model.events.append((self.index, self.bits, name, value, detail))

    def count(self, name, amount):
        if amount:
            self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def enter_frame(self):
        # Entering frame restarts the DS2s, which clears their AIS as a LINE_CFG write does
        self.oof = False
        self.oof_whole = False
        for ds2 in self.ds2:
            ds2.set_ais(False)
            ds2.restart()
        self.event("OOF", 0, self.framer.received)

    def lose_frame(self):
        self.oof = True
        self.in_frame_whole = False
        for ds2 in self.ds2:
            if ds2.state == IN_FRAME:
                ds2.lose_frame()
            ds2.restart()
        self.event("OOF", 1)
        self.set_rdi(False)

    def byte(self, data):
        framer = self.framer
        for shift in range(7, -1, -1):
            bit = (data >> shift) & 1
            self.bits += 1
            framer.bit(bit)
            self.period_zeros += bit ^ 1

        # end of a line frame period
        self.period_fill += 1
        if self.period_fill < self.period_bytes:
            return
        self.set_ais(self.period_zeros < 3)
        lof_set = max(1, (self.model.hunt >> 8) & 0xFF)
        self.oof_periods = self.oof_periods + 1 if self.oof_whole else 0
        self.in_frame_periods = self.in_frame_periods + 1 if self.in_frame_whole else 0
        if not self.lof and self.oof_periods >= lof_set:
            self.lof = True
            self.event("LOF", 1)
        elif self.lof and self.in_frame_periods >= lof_set:
            self.lof = False
            self.event("LOF", 0)
        self.period_fill = 0
        self.period_zeros = 0
        self.oof_whole = self.oof
        self.in_frame_whole = not self.oof

    def set_ais(self, value):
        if value != self.ais:
            self.ais = value
            self.event("AIS", int(value))

    def set_rdi(self, value):
        if value != self.rdi:
            self.rdi = value
            self.event("RDI", int(value))

    def alarms(self):
        states = {"OOF": int(self.oof), "LOF": int(self.lof), "AIS": int(self.ais), "RDI": int(self.rdi)}
        for index, ds2 in enumerate(self.ds2):
            states[f"DS2_OOF{index}"] = int(self.oof or ds2.state != IN_FRAME)
            states[f"DS2_AIS{index}"] = int(ds2.ais)
        return states

    def status(self):
        value = int(self.oof) | int(self.lof) << 1 | int(self.ais) << 2 | int(self.rdi) << 3
        for index, ds2 in enumerate(self.ds2):
            value |= int(self.oof or ds2.state != IN_FRAME) << (4 + index)
            value |= int(ds2.ais) << (11 + index)
        return value


class M13Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.hunt = HUNT_RESET
        self.scratch = 0
        self.dropped = 0
        self.ds1_bytes = [[] for _ in range(28 * LINES)]
        self.ds1_restarts = [[] for _ in range(28 * LINES)]
        self.events = []
        self.lines = [Line(self, index) for index in range(LINES)]

    def line_byte(self, channel, data):
        if channel >= LINES:
            self.dropped = min(COUNTER_MAX, self.dropped + 1)
            return
        line = self.lines[channel]
        if line.enabled:
            line.byte(data)

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == 0x0001:
            self.scratch = value
        elif address == 0x0002:
            self.hunt = value & 0xFFFF
        elif 0x0010 <= address < 0x0010 + LINES:
            line = self.lines[address - 0x0010]
            before = line.alarms()
            line.configure(value)
            line.event("CONFIG", value & 7)
            after = line.alarms()
            for name, state in after.items():
                if before.get(name, state) != state:
                    line.event(name, state)
        elif not self.readable(address):
            return "NO_REGISTER"
        return "OK"

    def readable(self, address):
        group, index = address & ~0xF, address & 0xF
        if address in (0x0000, 0x0001, 0x0002, 0x0080, 0x0081):
            return True
        return group in (0x10, 0x20, *LINE_COUNTERS) and index < LINES

    def read(self, address):
        """Return (status, data). Counter reads clear the counter."""
        if not self.readable(address):
            return "NO_REGISTER", 0
        group, index = address & ~0xF, address & 0xF
        if address == 0x0000:
            return "OK", ID_VALUE
        if address == 0x0001:
            return "OK", self.scratch
        if address == 0x0002:
            return "OK", self.hunt
        if address == 0x0080:
            value, self.dropped = self.dropped, 0
            return "OK", value
        if address == 0x0081:
            return "OK", 0
        line = self.lines[index]
        if group == 0x10:
            return "OK", line.config
        if group == 0x20:
            return "OK", line.status()
        name = LINE_COUNTERS[group]
        value, line.counters[name] = line.counters[name], 0
        return "OK", value


def main():
    parser = argparse.ArgumentParser(description="Run one line's bytes through the model")
    parser.add_argument("input", help="file of line bytes")
    parser.add_argument("--mode", type=int, default=MODE_M23, help="LINE_CFG.MODE")
    parser.add_argument("--line", type=int, default=0)
    parser.add_argument("--dump", help="write 'tributary byte' lines here")
    args = parser.parse_args()

    model = M13Model()
    model.write(0x0010 + args.line, 4 | args.mode)
    data = Path(args.input).read_bytes()
    print(f"m13_model: {len(data)} bytes on line {args.line}, mode {args.mode}")
    for value in data:
        model.line_byte(args.line, value)

    for line, bit, name, value, _ in model.events:
        print(f"m13_model: line {line} bit {bit}: {name} = {value}")
    line = model.lines[args.line]
    print(f"m13_model: LINE_STATUS 0x{line.status():05X}")
    for name, value in line.counters.items():
        print(f"m13_model: {name} {value}")
    total = sum(len(output) for output in model.ds1_bytes)
    print(f"m13_model: {total} tributary bytes")
    if args.dump:
        with open(args.dump, "w") as handle:
            for tributary, output in enumerate(model.ds1_bytes):
                for value in output:
                    handle.write(f"{tributary} {value:02x}\n")
        print(f"m13_model: wrote {args.dump}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
