#!/usr/bin/env python3
"""Testbench runs in four states."""

import argparse
import os
import json
import re
import sys
from pathlib import Path

ERROR_LINE = re.compile(r"^(ERROR|FATAL|BENCH FAIL|%Error|%Fatal)")
EXIT_LINE = re.compile(r"^simulator exit (\d+)$")
CHECKED_LINE = re.compile(r"^(\d+) DS1 bytes checked, (\d+) ring frames, (\d+) errors$")
CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$")
TOOL_WARNING = re.compile(r"^[a-z]+: warning: ")


def say(message):
    print(f"bench_4state: {message}", flush=True)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def log_stem(name, seed):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") + f"_seed{seed}"


def read_runs(out):
    runs_file = Path(out) / "runs.txt"
    if not runs_file.is_file():
        raise ValueError(f"no run list {runs_file}, so prepare did not run")
    runs = []
    for line in runs_file.read_text().splitlines():
        words = line.split()
        if len(words) < 5:
            raise ValueError(f"unparsed line in {runs_file}: {line}")
        stem, seed, top, name = words[:4]
        runs.append({"stem": stem, "seed": seed, "top": top, "name": name, "plusargs": " ".join(words[4:])})
    if not runs:
        raise ValueError(f"{runs_file} lists no run")
    return runs


def prepare(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    rtl = list(design["files"])
    bench_files = list(bench["files"])

    # Swap a design or bench file for a faulty copy
    for swap in args.swap:
        original, _, replacement = swap.partition("=")
        if not Path(replacement).is_file():
            say(f"cannot swap {original} for {replacement}, which is missing")
            return 1
        if original in rtl:
            rtl[rtl.index(original)] = replacement
        elif original in bench_files:
            bench_files[bench_files.index(original)] = replacement
        else:
            say(f"cannot swap {original}, which is neither an RTL nor a bench file")
            return 1
        say(f"{original} swapped for {replacement}")

    # A gate-level netlist stands for the RTL with the kit's functional cell models, which model
    # the clock gate cell too
    defines = []
    if args.netlist:
        models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        rtl = [str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"), args.netlist]
        defines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
        say(f"netlist {args.netlist} in place of the RTL")
    sources = rtl + bench_files + ([] if args.netlist else [args.clock_gate])
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        say(f"missing sources: {' '.join(missing)}")
        return 1
    include = args.inc + list(bench["inc"])

    # Pick the runs, each with every seed
    plusargs = list(bench["plusargs"])
    names = [run_name(entry) for entry in plusargs]
    chosen = args.run or names
    unknown = [name for name in chosen if name not in names]
    if unknown:
        say(f"no run named {' '.join(unknown)} in {args.design}; runs are {' '.join(names)}")
        return 1
    if not args.seeds:
        say("no seed given")
        return 1
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    rows = []
    for seed in args.seeds:
        for name in chosen:
            entry = plusargs[names.index(name)]
            # a netlist run tells the bench, whose chain outputs then carry the chains' last flops
            extra = " +netlist" if args.netlist else ""
            rows.append(f"{log_stem(name, seed)} {seed} {bench['top']} {name} {entry}{extra} {period}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()
    (out / "files.f").write_text("\n".join(defines + sources + [f"+incdir+{folder}" for folder in include]) + "\n")
    (out / "runs.txt").write_text("\n".join(rows) + "\n")
    say(f"wrote {out / 'files.f'} with {len(sources)} sources")
    say(f"{len(rows)} runs: {' '.join(chosen)}, seeds {' '.join(args.seeds)}, {period}")
    return 0


def judge_run(out, run):
    """Return (passed, words) for one run's log."""
    log = Path(out) / f"{run['stem']}.log"
    if not log.is_file():
        return False, "no log, so the run did not start"
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    reasons = []
    exits = [EXIT_LINE.match(line).group(1) for line in lines if EXIT_LINE.match(line)]
    if exits:
        reasons.append(f"the simulator exited {exits[-1]}")
        lines = [line for line in lines if not EXIT_LINE.match(line)]
    errors = [line for line in lines if ERROR_LINE.match(line)]
    if errors:
        reasons.append(f"error lines {len(errors)}, the first: {errors[0]}")
    # the simulator may end a netlist run with a summary of its own warnings
    while lines and TOOL_WARNING.match(lines[-1]):
        lines.pop()
    if not lines or lines[-1] != "BENCH PASS":
        reasons.append("the last line is not BENCH PASS")

    # Figures of a finished run
    figures = []
    for line in lines:
        if CYCLES_LINE.match(line):
            figures.append(f"{CYCLES_LINE.match(line).group(1)} cycles")
        elif CHECKED_LINE.match(line):
            figures.append(f"{CHECKED_LINE.match(line).group(1)} DS1 bytes checked")
    if reasons:
        return False, "; ".join(reasons)
    return True, ", ".join(figures)


def report(args):
    try:
        runs = read_runs(args.out)
    except ValueError as error:
        say(str(error))
        return 1
    stems = [run["stem"] for run in runs]
    if args.run not in stems:
        say(f"no run {args.run} in the run list")
        return 1
    index = stems.index(args.run)
    run = runs[index]
    passed, words = judge_run(args.out, run)
    verdict = "PASS" if passed else "FAIL"
    say(f"run {index + 1} of {len(runs)}, {run['name']} seed {run['seed']}: {verdict} in {args.seconds} s, {words}")
    return 0


def judge(args):
    try:
        runs = read_runs(args.out)
    except ValueError as error:
        say(str(error))
        return 1
    passed = 0
    for run in runs:
        ok, words = judge_run(args.out, run)
        passed += ok
        if not ok:
            say(f"{run['name']} seed {run['seed']} failed: {words} ({Path(args.out) / run['stem']}.log)")
    seeds = sorted({run["seed"] for run in runs}, key=int)
    say(f"{passed} of {len(runs)} runs passed, seeds {' '.join(seeds)}")
    failed = passed != len(runs)
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="write the file list and the run list")
    step.add_argument("--design", default="design.json")
    step.add_argument("--clock-gate", default="tests/models/sdlclkp_model.v")
    step.add_argument("--swap", action="append", default=[], metavar="FILE=COPY")
    step.add_argument("--inc", action="append", default=[], metavar="FOLDER", help="include folder ahead of the bench's")
    step.add_argument("--run", action="append", default=[], metavar="NAME", help="a run by name, such as test=core_reset")
    step.add_argument("--seeds", nargs="*", default=[])
    step.add_argument("--netlist", help="gate-level netlist to run in place of the RTL")
    step.add_argument("--out", default="build/checks/bench_4state")

    step = steps.add_parser("report", help="print the result of one run")
    step.add_argument("--out", default="build/checks/bench_4state")
    step.add_argument("--run", required=True, metavar="STEM")
    step.add_argument("--seconds", default="?")

    step = steps.add_parser("judge", help="judge every run")
    step.add_argument("--out", default="build/checks/bench_4state")

    args = parser.parse_args()
    return {"prepare": prepare, "report": report, "judge": judge}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
