#!/usr/bin/env python3
"""Unknown outputs after reset."""

import argparse
import os
import json
import re
import sys
from pathlib import Path

TARGET_UNKNOWN = 0
FRAME_BYTES = 8


def say(message):
    print(f"xprop_test: {message}", flush=True)


def prepare(args):
    design = json.loads(Path(args.design).read_text())
    files = list(design["files"])

    # Swap a design file for a faulty copy
    for swap in args.swap:
        original, _, replacement = swap.partition("=")
        if original not in files or not Path(replacement).is_file():
            say(f"cannot swap {original} for {replacement}")
            return 1
        files[files.index(original)] = replacement
        say(f"{original} swapped for {replacement}")

    # A gate-level netlist stands for the RTL with the kit's functional cell models, which model
    # the clock gate cell too
    defines = []
    if args.netlist:
        models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        files = [str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"), args.netlist]
        defines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", "+define+NETLIST"]
        say(f"netlist {args.netlist} in place of the RTL; its chain outputs are not counted")
    sources = [args.bench] + ([] if args.netlist else [args.clock_gate]) + [args.sram_model] + files
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        say(f"missing sources: {' '.join(missing)}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(defines + sources) + "\n")
    (out / "sim.log").unlink(missing_ok=True)
    say(f"wrote {out / 'files.f'} with {len(sources)} sources")
    return 0


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        say(f"no simulation log {log}")
        return 1
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("xprop:") and "RESULT" not in line:
            print(line)

    # Read the bench's summary line and the simulator's exit
    result = re.search(r"^xprop: RESULT unknown=(\d+) frame_bytes=(\d+)$", text, re.M)
    exit_line = re.search(r"^simulator exit (\d+)$", text, re.M)
    if result is None:
        say("the bench printed no result, so the run did not finish")
        return 1
    unknown = int(result.group(1))
    frame_bytes = int(result.group(2))

    say(f"unknown output samples after reset: {unknown}, target {TARGET_UNKNOWN}")
    say(f"ring frame bytes out: {frame_bytes}, target {FRAME_BYTES}")
    failed = unknown > TARGET_UNKNOWN or frame_bytes != FRAME_BYTES
    if exit_line is not None:
        say(f"the simulator exited {exit_line.group(1)}, so an assertion or the bench failed")
        failed = True
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="write the file list")
    step.add_argument("--design", default="design.json")
    step.add_argument("--bench", default="tests/xprop_tb.sv")
    step.add_argument("--clock-gate", default="tests/models/sdlclkp_model.v")
    step.add_argument("--sram-model", default="tb/models/m13_sram_model.v")
    step.add_argument("--swap", action="append", default=[], metavar="RTL=FILE")
    step.add_argument("--out", default="build/checks/xprop")
    step.add_argument("--netlist", help="gate-level netlist to run in place of the RTL")

    step = steps.add_parser("judge", help="judge the simulation log")
    step.add_argument("log")

    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
