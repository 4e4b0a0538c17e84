#!/usr/bin/env python3
"""Clock arrival at port registers and SRAM clock pins."""

import argparse
import re
import sys
from pathlib import Path

MACRO_LIMIT_NS = 0.5
MACRO_PINS = 12

# Sign-off's bound on registers of port paths, shown for information. The block has macros,
# so the wider of its two bounds applies.
PORT_SHARE = 0.03
PORT_FLOOR_NS = 0.5

GROUP = re.compile(r"^  group (registers|ports \S+|macro_pins) count (\d+)"
                   r"(?: min (\S+) mean (\S+) max (\S+) spread (\S+))?$")
MEMBER = re.compile(r"^    (register|macro_pin) (\S+) latency (\S+)$")
CLOCK = re.compile(r"^clock (\S+) period (\S+) tree (yes|no)$")


def say(message):
    print(f"check_clock_report: {message}", flush=True)


def read_report(path):
    corner = None
    clocks = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("database "):
            continue
        if line.startswith("corner "):
            corner = line.split()[1]
            continue
        match = CLOCK.match(line)
        if match:
            current = {"period": float(match.group(2)), "tree": match.group(3) == "yes", "groups": {}, "members": []}
            clocks[match.group(1)] = current
            continue
        match = GROUP.match(line)
        if match and current is not None:
            group = {"count": int(match.group(2))}
            if group["count"] > 0:
                group.update(zip(("min", "mean", "max", "spread"), map(float, match.groups()[2:])))
            current["groups"][match.group(1)] = group
            current["family"] = match.group(1)
            continue
        match = MEMBER.match(line)
        if match and current is not None:
            current["members"].append((current["family"], match.group(2), float(match.group(3))))
            continue
        raise ValueError(f"line {number} unparsed: {line}")
    if corner is None or not clocks:
        raise ValueError("no corner or no clock")
    return corner, clocks


def judge_clock(corner, name, clock):
    failed = False
    groups = clock["groups"]
    if not clock["tree"]:
        say(f"{corner} {name}: FAIL, the clock has no built tree, so its arrivals say nothing")
        return True
    registers = groups.get("registers", {"count": 0})
    if registers["count"] == 0:
        say(f"{corner} {name}: FAIL, no register on this clock")
        return True
    mean = registers["mean"]
    port_bound = max(PORT_SHARE * clock["period"], PORT_FLOOR_NS)

    # Table of arrivals, with each group's worst distance from the register mean
    print(f"{corner} {name}, period {clock['period']:.3f} ns, register mean {mean:.3f} ns")
    print(f"  {'group':<16} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} {'off mean':>9}")
    for label, group in groups.items():
        if group["count"] == 0:
            if not label.startswith("ports "):
                print(f"  {label:<16} {0:>6}")
            continue
        off = max(abs(group["min"] - mean), abs(group["max"] - mean))
        print(f"  {label:<16} {group['count']:>6} {group['min']:>7.3f} {group['mean']:>7.3f} {group['max']:>7.3f}"
              f" {group['spread']:>7.3f} {off:>9.3f}")

    # Port registers, for information only
    for label, group in groups.items():
        if label.startswith("ports ") and group["count"] > 0:
            off = max(abs(group["min"] - mean), abs(group["max"] - mean))
            state = "within" if off <= port_bound else "OUTSIDE"
            say(f"{corner} {name} {label}: {off * 1000:.0f} ps off the mean, sign-off bound {port_bound * 1000:.0f} ps,"
                f" {state} (information)")

    # SRAM clock pins, judged against the register mean
    for family, member, latency in clock["members"]:
        if family != "macro_pins":
            continue
        off = abs(latency - mean)
        if off > MACRO_LIMIT_NS:
            say(f"{corner} {name} {member}: {off * 1000:.0f} ps off the register mean, target {MACRO_LIMIT_NS * 1000:.0f} ps: FAIL")
            failed = True
    macro = groups.get("macro_pins", {"count": 0})
    if macro["count"] > 0:
        off = max(abs(macro["min"] - mean), abs(macro["max"] - mean))
        say(f"{corner} {name} SRAM clock pins: worst {off * 1000:.0f} ps off the register mean,"
            f" target {MACRO_LIMIT_NS * 1000:.0f} ps: {'FAIL' if off > MACRO_LIMIT_NS else 'PASS'}")
        failed |= off > MACRO_LIMIT_NS
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of the layout tool, one a corner")
    parser.add_argument("--macro-pins", type=int, default=MACRO_PINS, help="SRAM clock pins expected at each corner")
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        if not Path(path).is_file():
            say(f"FAIL: {path} is missing")
            failed = True
            continue
        try:
            corner, clocks = read_report(path)
        except ValueError as error:
            say(f"FAIL: {path}: {error}")
            failed = True
            continue
        say(f"reading {path}")
        for name, clock in clocks.items():
            failed |= judge_clock(corner, name, clock)

        # Every SRAM clock pin must have been found on some clock
        found = sum(clock["groups"].get("macro_pins", {"count": 0})["count"] for clock in clocks.values())
        listed = sum(1 for clock in clocks.values() for member in clock["members"] if member[0] == "macro_pins")
        if found != args.macro_pins or listed != found:
            say(f"{corner}: FAIL, {found} SRAM clock pins reported and {listed} listed, expected {args.macro_pins}")
            failed = True

    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
