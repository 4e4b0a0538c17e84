#!/usr/bin/env python3
"""Placed netlist with one gate changed"""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
FAULTY = re.compile(r"sky130_fd_sc_hd__nand2_([124])$")
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)")


def fail(message):
    print(f"equiv_fault: {message}", file=sys.stderr)
    sys.exit(1)


def most_observed_nand2(text, instances, skipped):
    """Pick the nand2 that the most output bits read, through one register at most."""
    drivers = {}
    inputs = {}
    for match in instances:
        master, name = match.group(1), match.group(2).strip()
        inputs[name] = []
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master)
            elif not master.startswith("sky130_sram"):
                inputs[name].append(net)

    # Walk the logic behind some nets as far as the registers
    def cone(nets):
        gates = set()
        registers = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            name, master = drivers[net]
            if REGISTER.match(master):
                registers.add(name)
                continue
            if FAULTY.match(master):
                gates.add(name)
            pending.extend(inputs[name])
        return gates, registers

    # Count the output bits behind each nand2
    readers = {}
    for width, port in re.findall(r"^\s*output\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M):
        if port in skipped:
            continue
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [port]
        for bit in bits:
            gates, registers = cone([bit])
            behind, _ = cone(net for register in registers for net in inputs[register])
            for gate in gates | behind:
                readers[gate] = readers.get(gate, 0) + 1
    if not readers:
        return None
    return min(readers, key=lambda gate: (-readers[gate], gate)), readers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed netlist")
    parser.add_argument("output", help="copy with the fault")
    parser.add_argument("--instance", help="nand2 to change; by default the one that the most output bits read")
    parser.add_argument("--skip-port", action="append", default=[], help="output port to leave out of the walk")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = list(INSTANCE.finditer(text))
    print(f"equiv_fault: {len(instances)} instances in {args.netlist}", flush=True)

    # Pick the nand2
    # A gate that many outputs read is chosen, because faults deeper in the queues left the
    # checker without an answer after its budget, and only a definite difference shows the check works.
    target = args.instance
    if not target:
        found = most_observed_nand2(text, instances, set(args.skip_port))
        if found is None:
            fail("no nand2 reaches an output port")
        target, readers = found
        print(f"equiv_fault: {target} reaches {readers[target]} output bits through one register at most", flush=True)
    chosen = [match for match in instances if match.group(2).strip() == target and FAULTY.match(match.group(1))]
    if len(chosen) != 1:
        fail(f"{target} is not a nand2 of drive 1, 2 or 4")
    match = chosen[0]
    pins = match.group(3)
    if len(re.findall(r"\.Y\s*\(", pins)) != 1:
        fail(f"{target} has no single Y pin")

    # Swap it for an and2 of the same drive, whose output is X
    drive = FAULTY.match(match.group(1)).group(1)
    pins = re.sub(r"\.Y(\s*\()", r".X\1", pins)
    start, end = match.span(1)
    text = text[:start] + f"sky130_fd_sc_hd__and2_{drive}" + text[end:match.start(3)] + pins + text[match.end(3):]
    Path(args.output).write_text(text)
    print(f"equiv_fault: {target} changed from nand2_{drive} to and2_{drive} in {args.output}")


if __name__ == "__main__":
    main()
