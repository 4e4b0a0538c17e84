#!/usr/bin/env python3
"""Spare map faults"""

import re
import sys
from pathlib import Path


def drop(text, name):
    pattern = re.compile(rf"^\s*-\s+{re.escape(name)}\s.*?;\s*$\n", re.S | re.M)
    return pattern.subn("", text, count=1)


def main():
    if len(sys.argv) != 4:
        print("usage: spare_faults.py FINAL_DEF SPARE_PLAN OUT_DEF")
        return 2
    source, plan, out = (Path(arg) for arg in sys.argv[1:])
    planned = [line.split() for line in plan.read_text().splitlines()]
    text = source.read_text()

    # Drop the first planned spare flop from a copy of the layout
    flop = next(words[0] for words in planned if "sdf" in words[1])
    text, count = drop(text, flop)
    if count != 1:
        print(f"spare_faults: {flop} is not in {source}")
        return 1

    # Drop one strong buffer of another cluster
    cluster = flop.split("_")[1]
    strong = [words for words in planned if "__buf_4" in words[1] and words[0].split("_")[1] != cluster]
    if not strong:
        print(f"spare_faults: {plan} plans no buf_4 outside cluster {cluster}")
        return 1
    name, _master, region = strong[0]
    index = name.split("_")[1]
    held = sum(1 for words in planned if words[0].split("_")[1] == index and "__buf_4" in words[1])
    text, count = drop(text, name)
    if count != 1:
        print(f"spare_faults: {name} is not in {source}")
        return 1

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"spare_faults: wrote {out} without {flop} and {name}")
    print(f"fault: expected {flop} (sky130_fd_sc_hd__sdfrtp_1) is missing")
    print(f"fault: expected cluster {index} ({region}) holds {held - 1} of its {held} strong buffers buf_4")
    return 0


if __name__ == "__main__":
    sys.exit(main())
