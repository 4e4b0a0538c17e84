#!/usr/bin/env python3
# Faulty copies of the hand-off views for the read-back check

import re
import shutil
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("handoff_faults: unbalanced braces")


def drop_lef_pin(case, pin):
    lef = case / "m13_rx.lef"
    text = lef.read_text()
    found = re.search(rf"(?ms)^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text)
    if not found:
        sys.exit(f"handoff_faults: no PIN {pin} in {lef}")
    lef.write_text(text[:found.start()] + text[found.end():])
    print(f"fault: {lef} without PIN {pin}")
    print(f"fault: expected {pin}: input in the RTL, missing in the LEF")


def pin_arcs(lib, pin, timing_type):
    """Text of the Liberty and the spans of the pin's timing groups of one type."""
    text = lib.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_faults: no pin {pin} in {lib}")
    end = group_end(text, start)
    spans = []
    for arc in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        arc_start = start + arc.start()
        arc_end = group_end(text, arc_start)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[arc_start:arc_end]):
            spans.append((arc_start, arc_end))
    if not spans:
        sys.exit(f"handoff_faults: pin {pin} has no {timing_type} arc in {lib}")
    return text, spans


def drop_lib_arc(case, view, pin, timing_type, expected):
    lib = case / "lib" / f"m13_rx_{view}.lib"
    text, spans = pin_arcs(lib, pin, timing_type)
    arc_start, arc_end = spans[0]
    lib.write_text(text[:arc_start] + text[arc_end:])
    print(f"fault: {lib} without the {timing_type} arc of {pin}")
    print(f"fault: expected {expected}")


def delay_lib_arcs(case, view, pin, delay):
    lib = case / "lib" / f"m13_rx_{view}.lib"
    text, spans = pin_arcs(lib, pin, "rising_edge")

    def later(table):
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", lambda value: f"{float(value.group()) + delay:.5f}", table.group(2))
        return table.group(1) + values + table.group(3)

    # Add the delay to every cell_rise and cell_fall value, the last arc first so that the spans hold
    for arc_start, arc_end in reversed(spans):
        arc = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)(\);)", later, text[arc_start:arc_end])
        text = text[:arc_start] + arc + text[arc_end:]
    lib.write_text(text)
    print(f"fault: {lib} with {delay * 1000:.0f} ps added to the {len(spans)} clock-to-output arcs of {pin}")
    print(f"fault: expected {pin} max: model off by")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_faults.py lef_pin|lib_arc|shift_arc|shift_late HANDOFF_DIR CASE_DIR")
    fault, views, case = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

    # Copy the views that the read-back takes
    shutil.rmtree(case, ignore_errors=True)
    (case / "lib").mkdir(parents=True)
    for name in ("m13_rx.lef", "m13_rx_pins.txt"):
        shutil.copy(views / name, case / name)
    for lib in sorted((views / "lib").glob("m13_rx_*.lib")):
        shutil.copy(lib, case / "lib" / lib.name)
    print(f"fault: copied the views of {views} to {case}")

    # Break one of them
    if fault == "lef_pin":
        drop_lef_pin(case, "li_data[3]")
    elif fault == "lib_arc":
        drop_lib_arc(case, "ss_100C_1v60", "ring_in_valid", "setup_rising", "ring_in_valid max: routed")
    elif fault == "shift_arc":
        drop_lib_arc(case, "shift_ff_n40C_1v95", "scan_in[2]", "setup_rising", "scan_in[2]: no setup_rising arc to clk")
    elif fault == "shift_late":
        delay_lib_arcs(case, "shift_tt_025C_1v80", "scan_out[7]", 0.05)
    else:
        sys.exit(f"handoff_faults: unknown fault {fault}")


if __name__ == "__main__":
    main()
