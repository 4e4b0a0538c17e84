#!/usr/bin/env python3
"""Scan shift through every chain."""

import argparse
import os
import re
import sys
from pathlib import Path

CHAINS = 8
TARGET_ERRORS = 0


def say(message):
    print(f"scan_shift_test: {message}", flush=True)


def read_chains(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("chain "):
            continue
        match = re.match(r"^chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$", line)
        if match is None:
            raise ValueError(f"unparsed chain line: {line}")
        index, clock, port_in, port_out, length = match.groups()
        if not index == port_in == port_out:
            raise ValueError(f"chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
        lengths[int(index)] = int(length)
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"chains {sorted(lengths)} listed, expected 0 to {CHAINS - 1}")
    return lengths


def prepare(args):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    models = Path(f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [args.bench, models / "primitives.v", models / "sky130_fd_sc_hd.v", args.sram_stub, args.netlist]
    missing = [str(name) for name in sources if not Path(name).is_file()]
    if missing or not Path(args.chains).is_file():
        say(f"missing inputs: {' '.join(missing + ([] if Path(args.chains).is_file() else [args.chains]))}")
        return 1
    try:
        lengths = read_chains(args.chains)
    except ValueError as error:
        say(f"{args.chains}: {error}")
        return 1
    say(f"{CHAINS} chains in {args.chains}, lengths {' '.join(str(lengths[index]) for index in range(CHAINS))}")

    # Read the kit's functional cell models in place
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    lines += [str(name) for name in sources]
    lines += [f"+length{index}={lengths[index]}" for index in range(CHAINS)]
    lines.append(f"+seed={args.seed}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(lines) + "\n")
    (out / "sim.log").unlink(missing_ok=True)
    say(f"wrote {out / 'files.f'} for {args.netlist}")
    return 0


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        say(f"no simulation log {log}")
        return 1
    try:
        lengths = read_chains(args.chains)
    except (OSError, ValueError) as error:
        say(f"{args.chains}: {error}")
        return 1
    text = log.read_text(errors="replace")

    # Read each chain's line and the bench's summary
    rows = re.findall(r"^scan_shift: CHAIN (\d+) length=(\d+) checked=(\d+) flush_errors=(\d+) random_errors=(\d+)$",
                      text, re.M)
    done = re.search(r"^scan_shift: DONE cycles=(\d+) errors=(\d+)$", text, re.M)
    exit_line = re.search(r"^simulator exit (\d+)$", text, re.M)
    failed = False
    if done is None or len(rows) != CHAINS:
        say(f"the bench reported {len(rows)} of {CHAINS} chains and {'a' if done else 'no'} summary, so the run did not finish")
        return 1

    print(f"{'chain':>5} {'length':>7} {'checked':>8} {'flush':>6} {'random':>7}")
    total = 0
    for index, length, checked, flush, random_bits in rows:
        index, length, checked = int(index), int(length), int(checked)
        errors = int(flush) + int(random_bits)
        total += errors
        print(f"{index:>5} {length:>7} {checked:>8} {flush:>6} {random_bits:>7}")
        if length != lengths.get(index) or checked != 2 * length:
            say(f"chain {index}: {checked} bits checked at length {length}, expected {2 * lengths.get(index, 0)}")
            failed = True
    if total != int(done.group(2)):
        say(f"chain errors add up to {total}, the summary says {done.group(2)}")
        failed = True

    say(f"wrong bits at scan_out: {total}, target {TARGET_ERRORS}, over {done.group(1)} shift cycles")
    if total > TARGET_ERRORS:
        failed = True
    if exit_line is not None:
        say(f"the simulator exited {exit_line.group(1)}")
        failed = True
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="write the file list")
    step.add_argument("--netlist", default="build/checks/scan/m13_rx_stitched.v")
    step.add_argument("--chains", default="build/pnr/scan_chains.txt")
    step.add_argument("--bench", default="tests/scan_shift_tb.sv")
    step.add_argument("--sram-stub", default="tests/models/sram_shift_stub.v")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", default="build/checks/scan")

    step = steps.add_parser("judge", help="judge the simulation log")
    step.add_argument("log")
    step.add_argument("--chains", default="build/pnr/scan_chains.txt")

    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
