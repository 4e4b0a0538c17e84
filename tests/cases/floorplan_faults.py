#!/usr/bin/env python3
"""Floorplan check on inputs with one fault each"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "flow" / "settings.tcl"


def flip_ds2_ctx(text):
    """Turn the DS2 context RAM back to R0, so that its read port faces up."""
    return re.subn(r"(\S*u_ds2_ctx_ram\S* sky130_sram_\S+ .*?\+ \w+ \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)


def pin_on_top(text):
    """Move ds1_valid's pin from the left edge to the top edge."""
    die_top = max(int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1)))
    return re.subn(r"(- ds1_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)",
                   lambda match: f"{match.group(1)}20000 {die_top - 500}{match.group(4)}{match.group(5)}", text, count=1, flags=re.S)


def met5_signals(text):
    """Allow signals on met5 in the settings."""
    return re.subn(r"^set signal_layers .*$", "set signal_layers met1-met5", text, count=1, flags=re.M)


CASES = [
    ("ds2_ctx_r0.def", "def", flip_ds2_ctx, "ds2_ctx is R0, expected MX"),
    ("ds1_pin_top.def", "def", pin_on_top, "pin ds1_valid is not on the left edge"),
    ("met5_signals.tcl", "settings", met5_signals, "signal_layers met1-met5 is not within met1 to met4"),
]


def run(def_file, settings, chains):
    command = [sys.executable, str(CHECK), str(def_file), "--settings", str(settings), "--chains", str(chains)]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    good = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/pnr/3_place.def")
    chains = good.parent / "scan_chains.txt"
    work = good.parent / "cases"
    work.mkdir(exist_ok=True)
    passed = failed = 0

    # The good layout must pass, or the faults prove nothing
    result = run(good, SETTINGS, chains)
    print(f"floorplan_faults: good layout exits {result.returncode}", flush=True)
    if result.returncode != 0:
        print(result.stdout)
        print("0 passed, 1 failed")
        return 1

    for name, kind, fault, expected in CASES:
        source = SETTINGS if kind == "settings" else good
        text, count = fault(source.read_text())
        bad = work / name
        bad.write_text(text)
        arguments = (good, bad) if kind == "settings" else (bad, SETTINGS)
        result = run(*arguments, chains)
        misses = [line for line in result.stdout.splitlines() if "MISS:" in line]
        ok = count == 1 and result.returncode == 1 and len(misses) == 1 and expected in misses[0]
        passed += ok
        failed += not ok
        print(f"floorplan_faults: {name}: exit {result.returncode}, {'; '.join(misses) or 'no miss'}: {'ok' if ok else 'WRONG'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
