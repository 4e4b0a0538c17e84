#!/usr/bin/env python3
"""Hold buffer area."""

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 8.0

# Hold repair names each cell it inserts holdN
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)\w*$")
PHYSICAL_MASTER = re.compile(r"^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd_\d+|fill_\d+|decap_\d+|lpflow_decapkapwr_\d+|diode_\d+)$")
MACRO_MASTER = re.compile(r"^sky130_sram_\w+$")


def say(message):
    print(f"check_hold_buffers: {message}", flush=True)


def read_cell_sizes(lef_path):
    sizes = {}
    master = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
        elif master and words[:1] == ["END"] and words[1:2] == [master]:
            master = None
    return sizes


def read_components(def_path):
    text = def_path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise ValueError("no UNITS or COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component statement: {statement.strip()[:80]}")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise ValueError(f"COMPONENTS declares {declared} cells, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF, repeatable (default: the kit's)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of standard-cell area")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [Path(name) for name in args.lef] or [Path(f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")]
    def_path = Path(args.def_file)
    for path in lefs + [def_path]:
        if not path.is_file():
            say(f"FAIL: {path} is missing")
            return 1

    # Read cell sizes and the placed components
    sizes = {}
    for lef in lefs:
        say(f"reading {lef}")
        sizes.update(read_cell_sizes(lef))
    say(f"reading {def_path}")
    try:
        components = read_components(def_path)
    except ValueError as error:
        say(f"FAIL: {def_path}: {error}")
        return 1

    # Sum logic area, hold cells and stray delay cells
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    delay_area = 0.0
    delay_count = 0
    macros = 0
    unknown = set()
    for name, master in components:
        if MACRO_MASTER.match(master):
            macros += 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL_MASTER.match(master):
            continue
        area = sizes[master]
        cell_area += area
        if HOLD_NAME.match(name):
            hold_area += area
            hold_count += 1
        elif DELAY_MASTER.match(master):
            delay_area += area
            delay_count += 1

    if unknown:
        say(f"FAIL: masters without a size in the LEF: {' '.join(sorted(unknown))}")
        return 1
    if cell_area <= 0.0:
        say("FAIL: no standard cells found")
        return 1

    # Judge the share of standard-cell area
    inserted_area = hold_area + delay_area
    percent = 100.0 * inserted_area / cell_area
    say(f"{len(components)} components, {macros} macros, standard-cell area {cell_area:.1f} um2 without taps, fill and decap")
    say(f"hold buffers (holdN): {hold_count} cells, {hold_area:.1f} um2")
    say(f"delay cells under other names: {delay_count} cells, {delay_area:.1f} um2")
    if hold_count == 0:
        say("no hold buffers in this layout, so hold repair has not run on it or added nothing")
    verdict = "PASS" if percent < args.limit else "FAIL"
    say(f"hold buffer area {percent:.2f}% of standard-cell area, target under {args.limit:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
