#!/usr/bin/env python3
"""Scan chain with one flop skipped."""

import argparse
import re
import sys
from pathlib import Path


def read_chain(chains_file, chain):
    members = []
    current = None
    for line in Path(chains_file).read_text().splitlines():
        words = line.split()
        if line.startswith("chain "):
            current = int(words[1])
        elif words and current == chain:
            members.append(words[0])
    return members


def instance_pattern(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    return re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+" + escaped + r"\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    # Find the skipped flop and the one behind it
    members = read_chain(args.chains, args.chain)
    if not 0 < args.position < len(members) - 1:
        print(f"scan_skip_flop: chain {args.chain} has no flop at {args.position}")
        return 1
    skipped = members[args.position]
    behind = members[args.position + 1]
    text = Path(args.netlist).read_text()
    skipped_match = instance_pattern(skipped).search(text)
    behind_match = instance_pattern(behind).search(text)
    if skipped_match is None or behind_match is None:
        print(f"scan_skip_flop: {skipped} or {behind} is not in {args.netlist}")
        return 1

    # Feed the flop behind from the skipped flop's scan input
    scan_input = re.search(r"\.SCD\(([^()]*)\)", skipped_match.group(1)).group(1)
    pins = re.sub(r"\.SCD\(([^()]*)\)", lambda _: f".SCD({scan_input})", behind_match.group(1), count=1)
    start, end = behind_match.span(1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + pins + text[end:])
    print(f"scan_skip_flop: chain {args.chain} skips {skipped}, so {behind} reads {scan_input.strip()}")
    print(f"scan_skip_flop: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
