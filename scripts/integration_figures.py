#!/usr/bin/env python3
# Figures of the integration guide from a sign-off run and the hand-off views

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("clk", "ring_clk")
SUPPLY_V = 1.8


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    sys.exit(f"integration_figures: no item {name} in the {check} check")


def outline(def_file):
    text = def_file.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    print("Outline corners (um), from", def_file)
    print(table(["corner", "x", "y"], [[index + 1, f"{x:.3f}", f"{y:.3f}"] for index, (x, y) in enumerate(points)]))


def pins(pin_file):
    rows = [line.split() for line in pin_file.read_text().splitlines() if line.strip() and not line.startswith("#")]
    for side in ("left", "bottom", "right", "top"):
        chosen = [[name, layer, x, y] for name, edge, layer, x, y in rows if edge == side]
        print(f"\nPins on the {side} edge, from {pin_file}")
        print(table(["Pin", "Layer", "x (um)", "y (um)"], chosen))


def supplies(lef_file):
    text = lef_file.read_text()
    print(f"\nSupply pins, from {lef_file}")
    for supply in ("VPWR", "VGND"):
        block = re.search(rf"PIN {supply}\n(.*?)END {supply}", text, re.S).group(1)
        rects = [tuple(map(float, found)) for found in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
        ys = sorted(rect[1] for rect in rects)
        widths = {round(rect[3] - rect[1], 3) for rect in rects}
        pitches = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        print(f"{supply}: {len(rects)} met5 straps, {sorted(widths)} um wide, pitches {sorted(pitches)} um, "
              f"first at y {ys[0]:.2f}, x from {min(r[0] for r in rects):.2f} to {max(r[2] for r in rects):.2f}")


def clocks(run, report):
    rows = []
    for corner in CORNERS:
        sinks = {}
        for line in (run / "timing" / "func" / corner / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink":
                sinks.setdefault(fields[1], []).append(float(fields[3]))
        for clock in CLOCKS:
            values = sinks[clock]
            port = re.match(r"(\S+) ns", item(report, "clocks", f"port_skew/func/{corner}/{clock}")).group(1)
            rows.append([corner, clock, len(values), f"{statistics.mean(values):.3f}", f"{min(values):.3f}",
                         f"{max(values):.3f}", f"{max(values) - min(values):.3f}", f"{float(port):.3f}"])
    print(f"\nClock arrival at the register clock pins (ns), from {run}/timing/func/*/sta.tsv and report.json")
    print(table(["Corner", "Clock", "Registers", "Mean", "Earliest", "Latest", "Skew", "Port skew"], rows))


def ir_drop(report):
    rows = []
    for supply in ("VPWR", "VGND"):
        text = item(report, "ir", f"drop/{supply}")
        percent, millivolts = re.match(r"(\S+) % .*?, (\S+) mV", text).groups()
        left = 3.0 - float(percent)
        rows.append([supply, f"{float(percent):.3f}", f"{float(millivolts):.2f}", f"{left:.3f}", f"{left / 100 * SUPPLY_V * 1000:.1f}"])
    print("\nStatic IR drop, from report.json")
    print(table(["Rail", "Block (%)", "Block (mV)", "Left (%)", "Left (mV)"], rows))


def power(report):
    figures = report["figures"]
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    print(f"\nPower at the workload, from report.json ({item(report, 'power', 'total')})")
    print(table(["Figure", "mW"], [[name, f"{figures[name]:.2f}"] for name in names]))


def slack(report):
    figures = report["figures"]
    rows = [[mode, corner, f"{figures[f'setup_slack_{mode}_{corner}_ns']:+.3f}", f"{figures[f'hold_slack_{mode}_{corner}_ns']:+.3f}"]
            for mode in ("func", "shift") for corner in CORNERS]
    print("\nSlack, from report.json")
    print(table(["Mode", "Corner", "Setup (ns)", "Hold (ns)"], rows))


def fill(def_file, report):
    text = def_file.read_text()
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    for master in re.findall(r"\s(sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd)\w*)\s", components):
        counts[master] = counts.get(master, 0) + 1
    print(f"\nFill, decap and tap cells, from {def_file}; DRC: {item(report, 'drc', 'deck')}")
    print(table(["Cell", "Count"], [[master, f"{count:,}"] for master, count in sorted(counts.items())]))


def chains(chain_file):
    rows = [found.groups() for found in re.finditer(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)",
                                                     chain_file.read_text(), re.M)]
    print(f"\nScan chains, from {chain_file}")
    print(table(["Chain", "Clock", "In", "Out", "Flops"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--layout", required=True, help="layout folder with final.def")
    parser.add_argument("--chains", help="scan chain list, by default scan_chains.txt in the layout folder")
    args = parser.parse_args()
    run, views, layout = Path(args.run), Path(args.views), Path(args.layout)
    report = json.loads((run / "report.json").read_text())
    print(f"Sign-off run {run}: verdict {report['verdict']}, judged final.def sha256 "
          f"{report['inputs'].get(str(layout / 'final.def'), 'unknown')[:16]}")
    outline(layout / "final.def")
    pins(views / "m13_rx_pins.txt")
    supplies(views / "m13_rx.lef")
    clocks(run, report)
    ir_drop(report)
    power(report)
    slack(report)
    fill(layout / "final.def", report)
    chains(Path(args.chains) if args.chains else layout / "scan_chains.txt")


if __name__ == "__main__":
    main()
