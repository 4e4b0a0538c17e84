#!/usr/bin/env python3
"""Spare cell reach"""

import argparse
import math
import os
import re
import sys
from bisect import bisect_right
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PREFIX = "sky130_fd_sc_hd__"
LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# Strong buffers offered beside the mix, so the table shows what each would give
EXTRA = ["buf_4", "buf_8"]


def block(text, start):
    """Text of the brace group that opens at or after start."""
    opened = text.index("{", start)
    depth = 0
    for index in range(opened, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opened + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """(name, body) of each group of one kind at the top level of text."""
    found = []
    depth = 0
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    position = 0
    while position < len(text):
        match = pattern.search(text, position)
        if not match:
            break
        depth = text.count("{", 0, match.start()) - text.count("}", 0, match.start())
        body = block(text, match.end() - 1)
        if depth == 0:
            found.append((match.group(1), body))
        position = match.end() + len(body)
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table(body):
    """Index lists and value rows of a two-index table."""
    first = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    second = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    return first, second, rows


def lookup(grid, slew, load):
    """Bilinear value of a table, straight on past its last index."""
    first, second, rows = grid

    def span(axis, value):
        index = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, u = span(first, slew)
    column, v = span(second, load)
    low = rows[row][column] * (1 - v) + rows[row][column + 1] * v
    high = rows[row + 1][column] * (1 - v) + rows[row + 1][column + 1] * v
    return low * (1 - u) + high * u


def read_cell(text, name):
    """Output transition tables, largest load and input capacitances of one cell."""
    match = re.search(rf"cell\s*\(\s*\"{re.escape(PREFIX + name)}\"\s*\)", text)
    if not match:
        raise KeyError(f"{PREFIX + name} is not in the Liberty file")
    body = block(text, match.end())
    grids, max_load, inputs = [], math.inf, {}
    for pin, pin_body in groups(body, "pin"):
        own = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", own):
            own = re.sub(r"\{[^{}]*\}", "", own)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", own).group(1)
        if direction == "input":
            inputs[pin] = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", own).group(1))
            continue
        if direction != "output":
            continue
        limit = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", own)
        if limit:
            max_load = min(max_load, float(limit.group(1)))
        for _arc, arc_body in groups(pin_body, "timing"):
            for edge in ("rise_transition", "fall_transition"):
                for _template, grid in groups(arc_body, edge):
                    grids.append(table(grid))
    if not grids:
        raise KeyError(f"{PREFIX + name} has no output transition table")
    return grids, max_load, inputs


def far_slew(driver_slew, elmore):
    """20-80% slew at the far end of a wire, for a ramp into a single pole."""
    if elmore <= 0:
        return driver_slew
    ramp = driver_slew / 0.6

    def level(time):
        if time <= 0:
            return 0.0
        if time <= ramp:
            return (time - elmore * (1 - math.exp(-time / elmore))) / ramp
        return 1 - elmore / ramp * (math.exp(-(time - ramp) / elmore) - math.exp(-time / elmore))

    def crossing(target):
        low, high = 0.0, ramp + 40 * elmore
        for _step in range(80):
            middle = (low + high) / 2
            if level(middle) < target:
                low = middle
            else:
                high = middle
        return high

    return crossing(0.8) - crossing(0.2)


def reach(grids, max_load, input_slew, load, resistance, capacitance, limit):
    """Longest wire within the slew limit and the output's largest load, with its bound."""

    def slew(length):
        total = capacitance * length + load
        driver = max(lookup(grid, input_slew, total) for grid in grids)
        elmore = resistance * length * (capacitance * length / 2 + load)
        return far_slew(driver, elmore)

    longest = (max_load - load) / capacitance
    if slew(0.0) > limit:
        return 0.0, "slew"
    if slew(longest) <= limit:
        return longest, "load"
    low, high = 0.0, longest
    while high - low > 0.5:
        middle = (low + high) / 2
        if slew(middle) <= limit:
            low = middle
        else:
            high = middle
    return low, "slew"


def read_settings(path):
    text = Path(path).read_text()
    layer = re.search(r"^set wire_rc_signal_layer (\S+)", text, re.M).group(1)
    rc = re.search(r"^set wire_rc_slow \{(.*?)^\}", text, re.S | re.M).group(1)
    values = re.search(rf"^\s*{layer}\s*\{{([^}}]*)\}}", rc, re.M)
    resistance, capacitance = (float(value) for value in values.group(1).split())
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.S | re.M).group(1).split()
    kinds = list(zip(mix[0::2], [cell.replace(PREFIX, "") for cell in mix[1::2]]))
    return layer, resistance, capacitance, kinds


def main():
    parser = argparse.ArgumentParser(description="Wire length that each spare type drives within the slew limit at ss.")
    parser.add_argument("--lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIB))
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--limit", type=float, default=0.75, help="slew limit at the far load, ns")
    parser.add_argument("--margin", type=float, default=10.0, help="share of the limit that repair keeps in hand, %%")
    parser.add_argument("--input-slew", type=float, default=0.75, help="slew at the driver's input, ns")
    parser.add_argument("--load", default="nand2_1:A", help="far-end load as cell:pin")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()

    # Read the flow's wire estimate and mix
    layer, resistance, capacitance, kinds = read_settings(args.settings)
    print(f"spare_reach: {layer} at ss, {resistance * 1e3:.3f} ohm/um and {capacitance * 1e3:.3f} fF/um from {args.settings}",
          flush=True)
    counts = {}
    for _kind, cell in kinds:
        counts[cell] = counts.get(cell, 0) + 1
    names = list(counts) + [cell for cell in EXTRA if cell not in counts]

    # Read the cells
    print(f"spare_reach: reading {args.lib}", flush=True)
    if not Path(args.lib).exists():
        print(f"spare_reach: FAIL: {args.lib} is missing")
        return 1
    text = Path(args.lib).read_text()
    load_cell, load_pin = args.load.split(":")
    load = read_cell(text, load_cell)[2][load_pin]
    print(f"spare_reach: far load {load_cell} {load_pin}, {load * 1e3:.2f} fF; input slew {args.input_slew:.2f} ns", flush=True)

    # Solve each type at the limit and with the repair margin
    margin_limit = args.limit * (1 - args.margin / 100)
    rows = []
    for cell in names:
        grids, max_load, _inputs = read_cell(text, cell)
        full, bound = reach(grids, max_load, args.input_slew, load, resistance, capacitance, args.limit)
        kept, _bound = reach(grids, max_load, args.input_slew, load, resistance, capacitance, margin_limit)
        rows.append((counts.get(cell, 0), cell, full, kept, bound, max_load))
        print(f"spare_reach: {cell:10s} {full:6.0f} um at {args.limit:.3f} ns ({bound}), {kept:6.0f} um at {margin_limit:.3f} ns",
              flush=True)

    # Write the table
    lines = [
        f".. list-table:: Wire on {layer} that each spare type drives within {args.limit:.2f} ns of slew at ss_100C_1v60 "
        "(written by scripts/spare_reach.py)",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Per cluster",
        f"     - Reach at {args.limit:.3f} ns (um)",
        f"     - Reach at {margin_limit:.3f} ns (um)",
        "     - Bound by",
    ]
    for count, cell, full, kept, bound, max_load in rows:
        limit_text = "slew" if bound == "slew" else f"max_capacitance ({max_load * 1e3:.0f} fF)"
        lines += [f"   * - {cell}", f"     - {count}", f"     - {full:.0f}", f"     - {kept:.0f}", f"     - {limit_text}"]
    result = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(result)
        print(f"spare_reach: wrote {args.out}")
    else:
        print(result, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
