#!/usr/bin/env python3
# Reference model self-test

import argparse
import json
import math
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import line_gen  # noqa: E402
import m13_model  # noqa: E402

MODES = {"m23": m13_model.MODE_M23, "cbit": m13_model.MODE_CBIT, "e3": m13_model.MODE_E3}
COUNTERS = ["F_ERRORS", "P_ERRORS", "CP_ERRORS", "FEBE", "DS2_F_ERRORS"]

# Latest in-frame times at the default thresholds, in bits of the signal being framed
LINE_BOUND = {"m23": 27037, "cbit": 27037, "e3": 15376}
DS2_BOUND = {"m23": 12943, "cbit": 12943, "e3": 10192}

# Bytes a tributary may carry from a misaligned frame before its line is
# declared out of frame, used only where a case slips a bit.
GARBAGE_BYTES = 128

# DS2 alarms of a line that loses frame once and finds it again
LOST = [["DS2_OOF", 0], ["DS2_OOF", 1], ["DS2_OOF", 0]]

# Line alarms with a short LOF_SET, which the first hunt after reset already exceeds
AIS_LOF = [["LOF", 1], ["OOF", 0], ["LOF", 0], ["OOF", 1], ["AIS", 1], ["LOF", 1], ["AIS", 0], ["OOF", 0],
           ["LOF", 0]]

CASES = [
    {"name": "m23_clean", "lines": [{"mode": "m23", "seed": 1, "frames": 30}]},
    {"name": "m23_one_phase", "lines": [{"mode": "m23", "seed": 26, "frames": 30, "ds2_aligned": True}]},
    {"name": "cbit_clean", "lines": [{"mode": "cbit", "seed": 2, "frames": 30}]},
    {"name": "e3_clean", "lines": [{"mode": "e3", "seed": 3, "frames": 100}]},
    {"name": "m23_offsets", "lines": [{"mode": "m23", "seed": 4, "frames": 30, "ppm": 50}]},
    {"name": "cbit_offsets", "lines": [{"mode": "cbit", "seed": 5, "frames": 30, "ppm": 50}]},
    {"name": "e3_offsets", "lines": [{"mode": "e3", "seed": 6, "frames": 100, "ppm": 50}]},
    {"name": "m23_errors", "lines": [{
        "mode": "m23", "seed": 7, "frames": 34,
        "errors": [["F", 10, 3], ["F", 12, 20], ["F", 12, 27], ["M", 11, 0], ["M", 12, 2], ["M", 14, 1],
                   ["X", 13, 0], ["P", 15, 0], ["P", 17, 2], ["C", 16, 3, 1], ["C", 18, 6, 0],
                   ["C", 19, 0, 2], ["DS2_F", 2, 15, 3], ["DS2_F", 5, 16, 0], ["DS2_F", 2, 17, 6],
                   ["DS2_M", 4, 15, 1], ["DS2_C", 1, 15, 2, 0], ["DS2_C", 6, 16, 0, 1]]}]},
    {"name": "cbit_errors", "lines": [{
        "mode": "cbit", "seed": 8, "frames": 34,
        "errors": [["F", 10, 5], ["P", 11, 0], ["CP", 12, 2], ["CP", 13, 1], ["CP", 14, 3],
                   ["FEBE", 15, 1], ["FEBE", 16, 3], ["P", 17, 2], ["C", 18, 0, 1],
                   ["DS2_F", 0, 15, 1], ["DS2_F", 6, 16, 4], ["DS2_C", 3, 15, 3, 2]]}]},
    {"name": "e3_errors", "lines": [{
        "mode": "e3", "seed": 9, "frames": 110,
        "errors": [["FAS", 25, 1], ["FAS", 26, 2], ["FAS", 27, 3], ["FAS", 30, 10],
                   ["CTRL", 31, 2, 0], ["CTRL", 32, 1, 2], ["CTRL", 33, 3, 1],
                   ["E2_FAS", 1, 34, 1], ["E2_FAS", 1, 35, 1], ["E2_FAS", 3, 36, 2],
                   ["E2_CTRL", 0, 34, 2, 1], ["E2_CTRL", 2, 35, 1, 0]]}]},
    {"name": "m23_oof_f", "lines": [{
        "mode": "m23", "seed": 10, "frames": 48,
        "errors": [["F", 12, 0], ["F", 12, 6], ["F", 24, 1], ["F", 24, 2], ["F", 24, 5]],
        "segments": 2,
        "ds2_events": LOST, "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]]}]},
    {"name": "m23_oof_m", "lines": [{
        "mode": "m23", "seed": 11, "frames": 48,
        "errors": [["M", 10, 0], ["M", 11, 2], ["M", 13, 1], ["M", 24, 0], ["M", 25, 1], ["M", 26, 2]],
        "segments": 2,
        "ds2_events": LOST, "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]]}]},
    {"name": "e3_oof", "lines": [{
        "mode": "e3", "seed": 12, "frames": 140,
        "errors": [["FAS", 66, 1], ["FAS", 67, 1], ["FAS", 68, 2], ["FAS", 69, 1]],
        "segments": 2,
        "ds2_events": LOST, "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]]}]},
    {"name": "ds2_oof", "lines": [{
        "mode": "m23", "seed": 13, "frames": 46,
        "errors": [["DS2_F", 3, 15, 0], ["DS2_F", 3, 15, 3], ["DS2_F", 5, 15, 0], ["DS2_F", 5, 15, 4]],
        "segments": {"3": 2},
        "events": [["OOF", 0], ["DS2_OOF3", 0], ["DS2_OOF3", 1], ["DS2_OOF3", 0], ["DS2_OOF5", 0]]}]},
    {"name": "e2_oof_ais", "lines": [{
        "mode": "e3", "seed": 14, "frames": 150,
        "errors": [["E2_FAS", 2, 32, 1], ["E2_FAS", 2, 33, 1], ["E2_FAS", 2, 34, 3], ["E2_FAS", 2, 35, 1],
                   ["E2_AIS", 0, 32, 40], ["E2_AIS", 3, 32, 40, 3]],
        "segments": {"0": 2, "2": 2, "3": 2}, "garbage": True,
        "counters": {"DS2_F_ERRORS": 46},
        "events": [["OOF", 0], ["DS2_OOF0", 0], ["DS2_OOF2", 0], ["DS2_OOF2", 1], ["DS2_OOF0", 1],
                   ["DS2_AIS0", 1], ["DS2_OOF2", 0], ["DS2_AIS0", 0], ["DS2_OOF0", 0], ["DS2_OOF3", 0],
                   ["DS2_OOF3", 1], ["DS2_OOF3", 0]]}]},
    {"name": "ds2_ais", "lines": [{
        "mode": "m23", "seed": 15, "frames": 54,
        "errors": [["DS2_AIS", 4, 15, 18, 2]],
        "segments": {"4": 2}, "garbage": True,
        "counters": {"DS2_F_ERRORS": 2},
        "events": [["OOF", 0], ["DS2_OOF4", 0], ["DS2_OOF4", 1], ["DS2_AIS4", 1], ["DS2_AIS4", 0],
                   ["DS2_OOF4", 0]]}]},
    # A DS2 in AIS when its line loses frame: the AIS stays set while the line is out of frame, clears when the
    # line enters frame again and restarts its DS2s, and shows again at the end of the DS2's first frame period
    {"name": "ds2_ais_lof", "lines": [{
        "mode": "m23", "seed": 29, "frames": 60,
        "errors": [["DS2_AIS", 4, 8, 20], ["F", 22, 0], ["F", 22, 2], ["F", 22, 4]],
        "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False,
        "counters": {"F_ERRORS": 3, "DS2_F_ERRORS": None},
        "events": [["OOF", 0], ["DS2_OOF4", 0], ["DS2_OOF4", 1], ["DS2_AIS4", 1], ["OOF", 1], ["DS2_AIS4", 0],
                   ["OOF", 0], ["DS2_AIS4", 1], ["DS2_AIS4", 0], ["DS2_OOF4", 0]]}]},
    {"name": "m23_slip", "lines": [{
        "mode": "m23", "seed": 16, "frames": 48,
        "errors": [["SLIP", 24, 1000]], "segments": 2,
        "ds2_events": LOST, "garbage": True,
        "counters": {"F_ERRORS": [3, 28], "P_ERRORS": [0, 2], "DS2_F_ERRORS": None},
        "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]]}]},
    # After the slip the framer takes the national bit (1) for the alarm bit until it loses frame
    {"name": "e3_slip", "lines": [{
        "mode": "e3", "seed": 17, "frames": 140,
        "errors": [["SLIP", 66, 500]], "segments": 2,
        "ds2_events": LOST, "garbage": True,
        "counters": {"F_ERRORS": 12, "DS2_F_ERRORS": None},
        "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]], "rdi": [1, 0]}]},
    {"name": "m23_ais_lof", "hunt": 0x022C, "lines": [{
        "mode": "m23", "seed": 18, "frames": 58,
        "errors": [["AIS", 23, 33]], "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False,
        "counters": {"F_ERRORS": 3, "DS2_F_ERRORS": [0, 14]}, "events": AIS_LOF}]},
    {"name": "m23_ais_two_zeros", "lines": [{
        "mode": "m23", "seed": 27, "frames": 58,
        "errors": [["AIS", 23, 33, 2]], "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False,
        "counters": {"F_ERRORS": 3, "DS2_F_ERRORS": [0, 14]},
        "events": [["OOF", 0], ["OOF", 1], ["AIS", 1], ["AIS", 0], ["OOF", 0]]}]},
    # An all-ones E3 signal carries the alarm bit at 1, so RDI sets in the three frames before the loss of frame
    {"name": "e3_ais_three_zeros", "lines": [{
        "mode": "e3", "seed": 28, "frames": 150,
        "errors": [["AIS", 66, 76, 3]], "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False,
        "counters": {"F_ERRORS": 20, "DS2_F_ERRORS": [0, 40]},
        "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]], "rdi": [1, 0]}]},
    {"name": "e3_ais", "lines": [{
        "mode": "e3", "seed": 19, "frames": 150,
        "errors": [["AIS", 66, 76]], "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False,
        "counters": {"F_ERRORS": 20, "DS2_F_ERRORS": [0, 40]},
        "events": [["OOF", 0], ["AIS", 1], ["OOF", 1], ["AIS", 0], ["OOF", 0]], "rdi": [1, 0]}]},
    {"name": "short_hunt", "hunt": 0x0001, "lines": [{
        "mode": "m23", "seed": 20, "frames": 40,
        "errors": [["AIS", 23, 26]], "segments": 2, "garbage": True,
        "ds2_events": LOST, "rehunt_bound": False, "bound": False,
        "counters": {"F_ERRORS": 3, "DS2_F_ERRORS": [0, 14]}, "events": AIS_LOF}]},
    # X-bits set, hold and clear, then stay 0 while the line is out of frame and differ after it re-enters
    {"name": "m23_rdi", "lines": [{
        "mode": "m23", "seed": 30, "frames": 34,
        "x_bits": [[10, 0, 0], [11, 1, 0], [12, 0, 1], [13, 1, 1], [14, 0, 1], [15, 1, 0], [16, 0, 0],
                   *[[frame, frame % 2, 1 - frame % 2] for frame in range(23, 30)], [30, 0, 0], [31, 1, 1]],
        "errors": [["F", 19, 24], ["F", 19, 25], ["F", 19, 26]], "segments": 2, "ds2_events": LOST,
        "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]], "rdi": [1, 0, 1, 0, 1, 0]}]},
    # M-frame 17 loses frame at its third F-bit, between its X-bits, so its X-bits at 0 are not judged
    {"name": "cbit_rdi", "lines": [{
        "mode": "cbit", "seed": 31, "frames": 34,
        "x_bits": [[9, 0, 0], [10, 0, 1], [11, 1, 1], [12, 1, 0], [13, 0, 0], [14, 1, 1], [15, 0, 0], [16, 1, 1],
                   [17, 0, 0], *[[frame, 1 - frame % 2, frame % 2] for frame in range(19, 29)], [29, 0, 0],
                   [30, 1, 1]],
        "errors": [["F", 17, 0], ["F", 17, 1], ["F", 17, 2]], "segments": 2, "ds2_events": LOST,
        "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]], "rdi": [1, 0, 1, 0, 1, 0, 1, 0]}]},
    # The alarm bit is 1 during both hunts, so the frame of each entry sets RDI
    {"name": "e3_rdi", "lines": [{
        "mode": "e3", "seed": 32, "frames": 80,
        "alarm_bits": [[0, 1], [40, 0], [42, 1], [43, 0], [44, 1], [70, 0]],
        "errors": [["FAS", 50, 1], ["FAS", 51, 1], ["FAS", 52, 2], ["FAS", 53, 1]], "segments": 2,
        "ds2_events": LOST, "events": [["OOF", 0], ["OOF", 1], ["OOF", 0]], "rdi": [1, 0, 1, 0, 1, 0, 1, 0]}]},
    # Each line its own RDI (line 4's X-bits always differ), and a LINE_CFG write on line 6 while its RDI is set
    {"name": "rdi_lines", "write_at": [6, 8000], "lines": [
        {"line": 1, "mode": "m23", "seed": 33, "frames": 30, "x_bits": [[8, 0, 0], [16, 1, 1]], "rdi": [1, 0]},
        {"line": 6, "mode": "cbit", "seed": 34, "frames": 40, "x_bits": [[8, 0, 0], [30, 1, 1]],
         "segments": 2, "ds2_events": LOST, "events": [["OOF", 0], ["CONFIG", 5], ["OOF", 1], ["OOF", 0]],
         "rdi": [1, 0, 1, 0]},
        {"line": 9, "mode": "e3", "seed": 35, "frames": 90, "alarm_bits": [[30, 1], [60, 0]], "rdi": [1, 0]},
        {"line": 4, "mode": "m23", "seed": 36, "frames": 24, "x_bits": [[0, 0, 1]]}]},
    {"name": "mixed", "write_at": [3, 14000], "lines": [
        {"line": 0, "mode": "m23", "seed": 21, "frames": 30},
        {"line": 3, "mode": "cbit", "seed": 22, "frames": 50, "segments": 2, "ds2_events": LOST,
         "events": [["OOF", 0], ["CONFIG", 5], ["OOF", 1], ["OOF", 0]]},
        {"line": 7, "mode": "e3", "seed": 23, "frames": 95},
        {"line": 11, "mode": "m23", "seed": 24, "frames": 30, "ppm": 40},
        {"line": 5, "mode": "m23", "seed": 25, "frames": 4, "disabled": True}]},
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"  {'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def bit_string(values):
    return "".join(f"{value:08b}" for value in values)


def check_tributary(sent, placed, output, restarts, garbage):
    """Return an error text, or '' when the bytes are the sent stream in order."""
    if not output:
        return "no bytes"
    if not restarts or restarts[0] != 0:
        return "bytes before the first in-frame state"
    sent_bits = "".join(map(str, sent))
    bounds = restarts + [len(output)]
    previous_end = 0
    for index in range(len(restarts)):
        bits = bit_string(output[bounds[index]:bounds[index + 1]])
        if not bits:
            continue
        offset = sent_bits.find(bits[:48], previous_end)
        if offset < 0:
            return f"segment {index} not found in the sent stream"
        last = index == len(restarts) - 1
        for position, bit in enumerate(bits):
            if sent_bits[offset + position:offset + position + 1] != bit:
                if garbage and not last and len(bits) - position <= 8 * GARBAGE_BYTES:
                    break
                return f"segment {index} differs at bit {position} of {len(bits)}"
        previous_end = offset + position
        if last:
            missing = placed - (offset + len(bits))
            if not 0 <= missing <= 8:
                return f"{missing} bits missing at the end"
    return ""


def expected_counters(errors):
    counts = dict.fromkeys(COUNTERS, 0)
    for error in errors:
        kind = error[0]
        if kind == "F":
            counts["F_ERRORS"] += 1
        elif kind == "FAS":
            counts["F_ERRORS"] += error[2]
        elif kind == "P":
            counts["P_ERRORS"] += 1
        elif kind == "CP":
            counts["CP_ERRORS"] += error[2] >= 2
        elif kind == "FEBE":
            counts["FEBE"] += 1
        elif kind == "DS2_F":
            counts["DS2_F_ERRORS"] += 1
        elif kind == "E2_FAS":
            counts["DS2_F_ERRORS"] += error[3]
    return counts


def interleave(streams, rng):
    """Merge (channel, bytes) streams in random same-channel bursts."""
    positions = [0] * len(streams)
    merged = []
    while True:
        open_streams = [index for index, (_, data) in enumerate(streams) if positions[index] < len(data)]
        if not open_streams:
            return merged
        index = rng.choice(open_streams)
        channel, data = streams[index]
        burst = rng.choice([1, 1, 2, 3, 8, 40])
        for value in data[positions[index]:positions[index] + burst]:
            merged.append((channel, value))
        positions[index] += burst


def run_case(case, results):
    name = case["name"]
    started = time.time()
    print(f"case {name}", flush=True)
    model = m13_model.M13Model()
    if "hunt" in case:
        model.write(0x0002, case["hunt"])

    # generate every line and enable the ones in use
    generators = []
    streams = []
    for spec in case["lines"]:
        line = spec.get("line", 0)
        ppm = spec.get("ppm", 0)
        rng = random.Random(spec["seed"])
        count = 16 if spec["mode"] == "e3" else 28
        generator = line_gen.LineGenerator(
            line=line, mode=spec["mode"], seed=spec["seed"],
            ds1_ppm=[rng.uniform(-ppm, ppm) for _ in range(count)] if ppm else None,
            ds2_ppm=[rng.uniform(-ppm, ppm) for _ in range(count // 4)] if ppm else None,
            errors=spec.get("errors", ()), ds2_aligned=spec.get("ds2_aligned", False),
            x_bits=spec.get("x_bits"), alarm_bits=spec.get("alarm_bits"))
        generators.append(generator)
        streams.append((line, generator.generate(spec["frames"])))
        enable = 0 if spec.get("disabled") else 4
        model.write(0x0010 + line, enable | MODES[spec["mode"]])
    model.events.clear()
    rng = random.Random(sum(spec["seed"] for spec in case["lines"]))
    if len(streams) > 1:
        streams += [(12 + index, bytes(rng.getrandbits(8) for _ in range(50))) for index in range(4)]
        traffic = interleave(streams, rng)
    else:
        traffic = [(streams[0][0], value) for value in streams[0][1]]

    # run the model, with a LINE_CFG rewrite where the case asks for one
    write_line, write_byte = case.get("write_at", (None, None))
    line_bytes = [0] * 16
    samples = {spec.get("line", 0): [] for spec in case["lines"] if "x_bits" in spec or "alarm_bits" in spec}
    for channel, value in traffic:
        if channel == write_line and line_bytes[channel] == write_byte:
            model.write(0x0010 + channel, model.read(0x0010 + channel)[1])
            sample_status(model, channel, 8 * write_byte, samples)
        line_bytes[channel] += 1
        model.line_byte(channel, value)
        sample_status(model, channel, 8 * line_bytes[channel], samples)

    used = set()
    rewrites = {write_line: 8 * write_byte} if write_line is not None else {}
    for spec, generator in zip(case["lines"], generators):
        check_line(name, spec, generator, model, results, used)
        if not spec.get("disabled"):
            check_rdi(name, spec, generator, model, results, rewrites.get(spec.get("line", 0), 0),
                      samples.get(spec.get("line", 0)))
    stray = [tributary for tributary, output in enumerate(model.ds1_bytes) if output and tributary not in used]
    results.check(f"{name} no bytes on unused tributaries", not stray, f"tributaries {stray[:8]}")
    if len(streams) > 1:
        dropped = model.read(0x0080)[1]
        results.check(f"{name} DROPPED", dropped == 200, f"{dropped}, expected 200")
    print(f"  {sum(len(data) for _, data in streams)} line bytes in {time.time() - started:.1f} s", flush=True)


def check_line(name, spec, generator, model, results, used):
    line = spec.get("line", 0)
    mode = spec["mode"]
    label = f"{name} line {line}"
    events = [event for event in model.events if event[0] == line]

    if spec.get("disabled"):
        status = model.read(0x0020 + line)[1]
        results.check(f"{label} disabled", not events and status == 0x7F1, f"LINE_STATUS 0x{status:X}")
        return

    # frame bounds
    entries = [event for event in events if event[2] == "OOF" and event[3] == 0]
    if spec.get("bound", True):
        checked = entries if spec.get("rehunt_bound", True) else entries[:1]
        late = [event[4] for event in checked if event[4] > LINE_BOUND[mode]]
        results.check(f"{label} in frame within bound", entries and not late,
                      f"entries {[event[4] for event in entries]}, bound {LINE_BOUND[mode]}")
        late = []
        found = 0
        for position, event in enumerate(events):
            if event[2] != "OOF" or event[3] != 0:
                continue
            seen = set()
            for later in events[position + 1:]:
                if later[2] in ("OOF", "CONFIG"):
                    break
                if later[2].startswith("DS2_OOF") and later[3] == 0 and later[2] not in seen:
                    seen.add(later[2])
                    found += 1
                    if later[4] > DS2_BOUND[mode]:
                        late.append((later[2], later[4]))
        results.check(f"{label} DS2 in frame within bound", found and not late,
                      f"{found} entries, late {late[:4]}, bound {DS2_BOUND[mode]}")

    # payload
    ds2_count = 4 if mode == "e3" else 7
    segments = spec.get("segments", 1)
    problems = []
    for index in range(4 * ds2_count):
        tributary = 28 * line + index
        used.add(tributary)
        wanted = segments.get(str(index // 4), 1) if isinstance(segments, dict) else segments
        restarts = model.ds1_restarts[tributary]
        if len(restarts) != wanted:
            problems.append(f"tributary {tributary} has {len(restarts)} segments, expected {wanted}")
            continue
        problem = check_tributary(generator.sent(index), generator.placed(index), model.ds1_bytes[tributary],
                                  restarts, spec.get("garbage", False))
        if problem:
            problems.append(f"tributary {tributary}: {problem}")
    total = sum(len(model.ds1_bytes[28 * line + index]) for index in range(4 * ds2_count))
    results.check(f"{label} payload", not problems, "; ".join(problems[:3]) or f"{total} bytes")

    # counters, read through the registers
    expected = expected_counters(spec.get("errors", ()))
    expected.update(spec.get("counters", {}))
    wrong = []
    for offset, counter in zip((0x30, 0x40, 0x50, 0x60, 0x70), COUNTERS):
        value = model.read(offset + line)[1]
        want = expected[counter]
        if want is None:
            continue
        low, high = want if isinstance(want, list) else (want, want)
        if not low <= value <= high:
            wrong.append(f"{counter} {value}, expected {want}")
        if model.read(offset + line)[1]:
            wrong.append(f"{counter} not cleared by the read")
    results.check(f"{label} counters", not wrong, "; ".join(wrong))

    # alarm sequences and final status, the line's own and each DS2's
    expected = {"line": []}
    template = [tuple(event) for event in spec.get("ds2_events", [["DS2_OOF", 0]])]
    for index in range(ds2_count):
        expected[index] = []
    for event_name, value in spec.get("events", [["OOF", 0]]):
        group = int(event_name[-1]) if event_name.startswith("DS2_") else "line"
        expected[group].append((event_name, value))
    for index in range(ds2_count):
        if not expected[index]:
            expected[index] = [(event_name + str(index), value) for event_name, value in template]
    wrong = []
    for group, wanted in expected.items():
        seen = [(event[2], event[3]) for event in events
                if (group == "line" and not event[2].startswith(("DS2_", "RDI")))
                or (group != "line" and event[2].startswith("DS2_") and event[2][-1] == str(group))]
        if seen != wanted:
            wrong.append(f"{'line' if group == 'line' else 'DS2 ' + str(group)} {seen}, expected {wanted}")
    status = model.read(0x0020 + line)[1]
    if status:
        wrong.append(f"LINE_STATUS 0x{status:X} at the end")

    # LOF follows OOF by LOF_SET whole frame periods, AIS follows the all-ones signal by whole periods
    period = generator.frame_bits
    lof_set = max(1, (model.hunt >> 8) & 0xFF)
    oof_changes = {0: [], 1: [(0, 1)]}
    for _, bit, event_name, value, _ in events:
        if event_name == "OOF":
            oof_changes[value].append((bit, value))
        if event_name == "LOF":
            since = max((change[0] for change in oof_changes[value] if change[0] <= bit), default=None)
            if since is None or not lof_set * period <= bit - since <= (lof_set + 1) * period:
                wrong.append(f"LOF {value} at bit {bit}, OOF {value} since bit {since}")
    for error in spec.get("errors", ()):
        if error[0] != "AIS" or len(error) > 3 and error[3] >= 3:
            continue
        first = error[1] * period - generator.start_bit
        last = (error[2] + 1) * period - generator.start_bit
        times = {value: bit for _, bit, event_name, value, _ in events if event_name == "AIS"}
        if not first + period <= times.get(1, -1) <= first + 2 * period:
            wrong.append(f"AIS 1 at bit {times.get(1)}, all ones from bit {first}")
        if not last <= times.get(0, -1) <= last + period:
            wrong.append(f"AIS 0 at bit {times.get(0)}, all ones until bit {last}")
    results.check(f"{label} alarms", not wrong, "; ".join(wrong[:3]))


def sample_status(model, channel, bit, samples):
    """Keep LINE_STATUS bits 3 and 0 of a sampled line wherever they change."""
    if channel not in samples:
        return
    status = model.read(0x0020 + channel)[1] & 0x9
    history = samples[channel]
    if not history or history[-1][1] != status:
        history.append((bit, status))


def line_timeline(events, rewrite_bit):
    """The line's events with bits counted from its first generated bit, across a LINE_CFG rewrite."""
    timeline = []
    offset = 0
    for _, bit, name, value, _ in events:
        if name == "CONFIG":
            offset = rewrite_bit
        timeline.append((bit + offset, name, value))
    return timeline


def in_frame_stretches(timeline):
    """Line bit indexes [first, end) that the line received in frame."""
    stretches = []
    start = None
    for bit, name, value in timeline:
        if name == "OOF" and value == 0:
            start = bit
        elif start is not None and (name == "OOF" or name == "CONFIG"):
            stretches.append((start, bit))
            start = None
    if start is not None:
        stretches.append((start, math.inf))
    return stretches


def expected_rdi(far_end, stretches):
    """RDI changes that the generator's record calls for, as (line bit, value)."""
    changes = []
    rdi = 0
    for start, end in stretches:
        for indexes, values in far_end:
            if not start <= indexes[0] <= indexes[-1] < end:
                continue
            if len(values) == 1:
                value = values[0]
            else:
                value = 1 - values[0] if values[0] == values[1] else rdi
            if value != rdi:
                changes.append((indexes[-1] + 1, value))
                rdi = value

        # loss of frame or a LINE_CFG write
        if rdi and end != math.inf:
            changes.append((end, 0))
            rdi = 0
    return changes


def slip_windows(spec, generator, stretches):
    """From each slip to the loss of frame it causes, where the framer reads the wrong bits."""
    windows = []
    slips = [error for error in spec.get("errors", ()) if error[0] == "SLIP"]
    for count, (_, frame, bit) in enumerate(slips):
        index = frame * generator.frame_bits - generator.start_bit + bit - count
        ends = [end for start, end in stretches if start <= index < end]
        if ends:
            windows.append((index, ends[0]))
    return windows


def byte_changes(changes):
    """RDI changes as a read after each line byte sees them."""
    by_byte = {}
    for bit, value in changes:
        by_byte[-(-bit // 8) * 8] = value
    seen = []
    rdi = 0
    for bit in sorted(by_byte):
        if by_byte[bit] != rdi:
            rdi = by_byte[bit]
            seen.append((bit, rdi))
    return seen


def check_rdi(name, spec, generator, model, results, rewrite_bit, samples):
    line = spec.get("line", 0)
    label = f"{name} line {line}"
    timeline = line_timeline([event for event in model.events if event[0] == line], rewrite_bit)
    changes = [(bit, value) for bit, event_name, value in timeline if event_name == "RDI"]

    # match the case's list
    wanted = spec.get("rdi", [])
    values = [value for _, value in changes]
    results.check(f"{label} RDI changes", values == wanted, f"{values}, expected {wanted}")

    # place each change at the bit that the generator's record and the in-frame stretches call for
    stretches = in_frame_stretches(timeline)
    expected = expected_rdi(generator.far_end, stretches)
    windows = slip_windows(spec, generator, stretches)
    outside = [change for change in changes if not any(first <= change[0] <= last for first, last in windows)]
    expected = [change for change in expected if not any(first <= change[0] <= last for first, last in windows)]
    results.check(f"{label} RDI at the judged bits", outside == expected,
                  f"changes {outside[:10]}, expected {expected[:10]}")

    # follow LINE_STATUS bit 3 from byte to byte
    if samples is None:
        return
    seen = []
    rdi = 0
    for bit, status in samples:
        if status >> 3 != rdi:
            rdi = status >> 3
            seen.append((bit, rdi))
    together = [bit for bit, status in samples if status == 0x9]
    wanted = byte_changes(expected)
    results.check(f"{label} LINE_STATUS RDI", seen == wanted and not together,
                  f"bit 3 changes {seen[:10]}, expected {wanted[:10]}, with OOF at {together[:3]}")


def check_registers(results):
    print("case registers", flush=True)
    model = m13_model.M13Model()
    reset = [model.read(0x0000), model.read(0x0002), model.read(0x0010), model.read(0x0020 + 11)]
    results.check("registers reset values",
                  reset == [("OK", 0x4D133001), ("OK", 0x102C), ("OK", 0), ("OK", 0x7F1)], str(reset))

    model.write(0x0001, 0x12345678)
    model.write(0x0000, 0)
    model.write(0x0013, 0xFFFFFFFF)
    model.write(0x0014, 2 | 4)
    values = [model.read(0x0001)[1], model.read(0x0000)[1], model.read(0x0013)[1], model.read(0x0024)[1]]
    results.check("registers write and read", values == [0x12345678, 0x4D133001, 7, 0x0F1],
                  str([hex(value) for value in values]))

    missing = [model.read(address) for address in (0x0003, 0x001C, 0x002C, 0x0082)]
    missing.append((model.write(0x0082, 1), 0))
    results.check("registers without a register", missing == [("NO_REGISTER", 0)] * 5, str(missing))

    line = model.lines[2]
    line.count("FEBE", 70000)
    first = model.read(0x0062)[1]
    line.count("FEBE", 1)
    values = [first, model.read(0x0062)[1], model.read(0x0062)[1]]
    results.check("registers counter saturates and clears", values == [0xFFFF, 1, 0], str(values))


def main():
    parser = argparse.ArgumentParser(description="Self-test of the line generator and the reference model")
    parser.add_argument("--case", action="append", help="run the cases of this JSON file instead")
    parser.add_argument("--only", help="run only the built-in cases whose name contains this")
    args = parser.parse_args()

    results = Results()
    started = time.time()
    if args.case:
        cases = []
        for path in args.case:
            cases += json.loads(Path(path).read_text())
    else:
        cases = [case for case in CASES if not args.only or args.only in case["name"]]
        check_registers(results)
    for case in cases:
        try:
            run_case(case, results)
        except Exception as error:  # a crash is a failure, never a skip
            results.check(f"{case['name']} ran", False, f"{type(error).__name__}: {error}")
    print(f"self-test took {time.time() - started:.1f} s")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
