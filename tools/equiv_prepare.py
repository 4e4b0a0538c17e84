#!/usr/bin/env python3
"""Equivalence job set-up"""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def say(message):
    print(f"equiv_prepare: {message}", flush=True)


def fail(message):
    print(f"equiv_prepare: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def real_file(path):
    """Resolve every link, because eqcheck refuses a path through one."""
    resolved = Path(os.path.realpath(path))
    if not resolved.is_file():
        fail(f"{path} is missing")
    return resolved


def cut_ports(text, top, ports):
    """Turn output ports of the top into plain wires, keeping their drivers."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"port {port} is not in the header of {top} exactly once")
        names.remove(port)
        declaration = rf"^(\s*)output(\s*(?:\[[^\]]+\])?\s*){re.escape(port)}\s*;"
        text, count = re.subn(declaration, rf"\1wire\2{port};", text, count=2, flags=re.M)
        if count != 1:
            fail(f"output {port} is declared {count} times")
    start, end = header.span(1)
    return text[:start] + ",\n    ".join(names) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist")
    parser.add_argument("--reference", required=True, help="reference written by the synthesis tool")
    parser.add_argument("--work", required=True, help="folder where the checker runs")
    parser.add_argument("--stages", required=True, help="stage folder of the synthesis run")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--template", default=ROOT / "tools" / "equiv_job.yaml")
    parser.add_argument("--design", default=ROOT / "design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        fail("design.json names no clock")

    # Place the inputs one folder below the working folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Copy the reference and its box list
    reference = real_file(args.reference)
    boxes = real_file(f"{args.reference}.boxes")
    if reference.parent != inputs:
        shutil.copyfile(reference, inputs / reference.name)
        shutil.copyfile(boxes, inputs / boxes.name)
    say(f"reference {inputs / reference.name}")

    # Copy the netlist without the scan outputs
    text = real_file(args.netlist).read_text()
    netlist = inputs / f"{top}_netlist.v"
    netlist.write_text(cut_ports(text, top, args.remove_port))
    say(f"netlist {netlist}, ports cut: {' '.join(args.remove_port) or 'none'}")

    # Check the stage hints
    stages = Path(os.path.realpath(args.stages))
    real_file(stages / "hints.lec")

    # Fill in the job template
    fields = {
        "TOP": top,
        "REFERENCE": f"in/{reference.name}",
        "BOXES": f"in/{boxes.name}",
        "NETLIST": f"in/{netlist.name}",
        "LIBERTY": ", ".join(f"'{real_file(lib)}'" for lib in args.liberty),
        "CLOCKS": ", ".join(f"'{clock}'" for clock in clocks),
        "HINTS": str(stages),
        "THREADS": str(args.threads),
        "BUDGET": str(args.budget),
    }
    job = Path(args.template).read_text()
    for key, value in fields.items():
        job = job.replace(f"@{key}@", value)
    left = re.findall(r"@[A-Z_]+@", job)
    if left:
        fail(f"template fields without a value: {' '.join(sorted(set(left)))}")
    (inputs / "job.yaml").write_text(job)
    say(f"job {inputs / 'job.yaml'}, clocks {' '.join(clocks)}, {args.threads} threads, budget {args.budget} s")


if __name__ == "__main__":
    main()
