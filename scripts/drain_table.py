#!/usr/bin/env python3
"""Queue drain campaign and its table."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from bench_4state import judge_run

FIGURE = re.compile(r"^FIGURE drain (?P<case>\S+) phase (?P<phase>\d+) low (?P<low>\d+) line (?P<line>\d+) at (?P<at>\d+) "
                    r"queued (?P<queued>\d+) full (?P<full>\d+) last (?P<last>-?\d+) trib (?P<trib>-?\d+) "
                    r"running (?P<running>-?\d+) changed (?P<changed>-?\d+) read (?P<read>-?\d+) "
                    r"stall_drops (?P<stall_drops>\d+) late_drops (?P<late_drops>\d+) chance (?P<chance>\d+) errors (?P<errors>\d+)$")
COLUMNS = ["case", "phase", "low", "line", "at", "queued", "full", "last", "trib", "running", "changed", "read", "stall_drops",
           "late_drops", "errors", "verdict"]


def say(message):
    print(f"measure-drain: {message}", flush=True)


def plusargs_of(spec):
    """case:phase:low, or case:phase:low:line:change_at for a changed line."""
    words = spec.split(":")
    if words[0] not in ("all", "disable", "e3") or len(words) != (3 if words[0] == "all" else 5):
        raise ValueError(f"run {spec} is not all:PHASE:LOW, disable:PHASE:LOW:LINE:AT or e3:PHASE:LOW:LINE:AT")
    names = ["drain", "phase", "low", "line", "change_at"]
    stem = f"{words[0]}_p{words[1]}_l{words[2]}" + (f"_n{words[3]}_c{words[4]}" if len(words) == 5 else "")
    return stem, " ".join(f"+{name}={value}" for name, value in zip(names, words))


def prepare(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    rtl = list(design["files"]) + [args.clock_gate]
    defines = []
    extra = ""
    if args.netlist:
        models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        rtl = [str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"), args.netlist]
        defines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
        extra = " +netlist"
        say(f"netlist {args.netlist} in place of the RTL")
    sources = rtl + list(bench["files"])
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        say(f"missing sources: {' '.join(missing)}")
        return 1
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    rows = []
    try:
        for spec in args.runs:
            stem, plusargs = plusargs_of(spec)
            rows.append(f"{stem} {bench['top']} +test=drain_full +rdi {plusargs}{extra} {period}")
    except ValueError as error:
        say(str(error))
        return 1
    if not rows:
        say("no run given")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()
    (out / "files.f").write_text("\n".join(defines + sources + [f"+incdir+{folder}" for folder in bench["inc"]]) + "\n")
    (out / "runs.txt").write_text("\n".join(rows) + "\n")
    say(f"{len(rows)} runs in {out / 'runs.txt'}")
    return 0


def read_runs(out):
    runs_file = Path(out) / "runs.txt"
    if not runs_file.is_file():
        raise ValueError(f"no run list {runs_file}, so prepare did not run")
    return [{"stem": line.split()[0]} for line in runs_file.read_text().splitlines() if line.strip()]


def figure_of(out, run):
    log = Path(out) / f"{run['stem']}.log"
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line.strip())
        if match:
            return match.groupdict()
    return None


def verdict_of(out, run):
    passed, words = judge_run(out, run)
    figure = figure_of(out, run)
    if figure is None:
        return None, False, "no FIGURE drain line" + (f"; {words}" if not passed else "")
    return figure, passed, words


def report(args):
    runs = read_runs(args.out)
    stems = [run["stem"] for run in runs]
    if args.run not in stems:
        say(f"no run {args.run} in the run list")
        return 1
    figure, passed, words = verdict_of(args.out, runs[stems.index(args.run)])
    result = f"last queued byte {figure['last']} cycles after the return" if figure else words
    say(f"run {stems.index(args.run) + 1} of {len(runs)}, {args.run}: {'PASS' if passed else 'FAIL'} in {args.seconds} s, {result}")
    return 0


def table(args):
    runs = read_runs(args.out)
    rows = []
    failed = 0
    for run in runs:
        figure, passed, words = verdict_of(args.out, run)
        if not passed:
            failed += 1
            say(f"{run['stem']} failed: {words} ({Path(args.out) / run['stem']}.log)")
        if figure is None:
            continue
        row = dict(figure, verdict="PASS" if passed else "FAIL")
        if row["case"] == "all":
            row.update(line="-", at="-", changed="-")
        rows.append(row)

    lines = [" | ".join(COLUMNS)]
    lines += [" | ".join(str(row[column]) for column in COLUMNS) for row in rows]
    lines.append("")
    for case in ("all", "disable", "e3"):
        chosen = [row for row in rows if row["case"] == case]
        if chosen:
            worst = max(chosen, key=lambda row: int(row["last"]))
            lines.append(f"{case}: {len(chosen)} runs, largest {worst['last']} cycles (phase {worst['phase']}, low {worst['low']}, "
                         f"line {worst['line']})")
    text = "\n".join(lines) + "\n"
    (Path(args.out) / "table.txt").write_text(text)
    print(text, end="")
    say(f"{len(runs) - failed} of {len(runs)} runs passed")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="write the file list and the run list")
    step.add_argument("--design", default="design.json")
    step.add_argument("--clock-gate", default="tests/models/sdlclkp_model.v")
    step.add_argument("--netlist", help="gate-level netlist to run in place of the RTL")
    step.add_argument("--out", default="build/checks/drain")
    step.add_argument("runs", nargs="*", metavar="CASE:PHASE:LOW[:LINE:AT]")

    step = steps.add_parser("report", help="print the result of one run")
    step.add_argument("--out", default="build/checks/drain")
    step.add_argument("--run", required=True, metavar="STEM")
    step.add_argument("--seconds", default="?")

    step = steps.add_parser("table", help="tabulate every run and judge them")
    step.add_argument("--out", default="build/checks/drain")

    args = parser.parse_args()
    try:
        return {"prepare": prepare, "report": report, "table": table}[args.step](args)
    except ValueError as error:
        say(str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
