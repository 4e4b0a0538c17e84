#!/usr/bin/env python3
"""Spare map faults"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: spare_faults.py FINAL_DEF SPARE_PLAN OUT_DEF")
        return 2
    source, plan, out = (Path(arg) for arg in sys.argv[1:])

    # Drop the first planned spare flop from a copy of the layout
    flop = next(words[0] for words in (line.split() for line in plan.read_text().splitlines()) if "sdf" in words[1])
    text = source.read_text()
    pattern = re.compile(rf"^\s*-\s+{re.escape(flop)}\s.*?;\s*$\n", re.S | re.M)
    faulty, count = pattern.subn("", text, count=1)
    if count != 1:
        print(f"spare_faults: {flop} is not in {source}")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(faulty)
    print(f"spare_faults: wrote {out} without {flop}")
    print(f"fault: expected {flop} (sky130_fd_sc_hd__sdfrtp_1) is missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
