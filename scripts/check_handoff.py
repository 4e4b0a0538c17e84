#!/usr/bin/env python3
# Hand-off source, extraction comparison and read-back

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

TOP = "m13_rx"
# Ports compared in each mode, by the first prefix that matches
# Chain 7 holds the ring_clk flops, so its two ports are listed ahead of the other chains.
MODE_PORTS = {
    "func": {"li_": "clk", "ds1_": "clk", "ring_in_": "ring_clk", "ring_out_": "ring_clk"},
    "shift": {"scan_in[7]": "ring_clk", "scan_out[7]": "ring_clk", "scan_in[": "clk", "scan_out[": "clk"},
}
PORT_ARCS = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
TECH_LEF = "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
SESSION = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit"]


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{what} {path} is missing")
    return path.read_text()


# Sign-off run

def source(args):
    run = Path(args.run)
    report = json.loads(read_text(run / "report.json", "sign-off report"))
    config = tomllib.loads(read_text(args.config, "sign-off configuration"))
    judged_name = config.get("files", {}).get("def")
    if not judged_name:
        raise Unreadable(f"{args.config} names no [files] def")
    for name, value in config.get("vars", {}).items():
        judged_name = judged_name.replace(f"${name}", str(value))
    judged = report.get("inputs", {}).get(judged_name)
    if not judged:
        raise Unreadable(f"{run}/report.json gives no checksum of {judged_name}")
    layout = sha256(args.def_file)
    print(f"source: {run}, verdict {report.get('verdict', 'unknown')}, signoff {report.get('version', 'unknown')}")
    print(f"source: judged {judged_name} sha256 {judged}")
    print(f"source: layout {args.def_file} sha256 {layout}")
    if judged != layout:
        print(f"source: REFUSED, {run} judged another layout than {args.def_file}")
        return 1
    for corner in args.corners:
        spef = run / "parasitics" / f"{corner}.spef"
        with open(spef) as stream:
            head = stream.read(4096)
        if f'*DESIGN "{TOP}"' not in head:
            raise Unreadable(f"{spef} is not an extraction of {TOP}")
        print(f"source: {spef}, {spef.stat().st_size} bytes")
    print(f"summary: {run} judged this final.def (sha256 {layout[:16]}), verdict {report.get('verdict', 'unknown')}")
    return 0


# Timing reports

def parse_paths(text):
    """Return one dict per path of a report_checks text report."""
    paths = []
    for chunk in re.split(r"(?m)^(?=Startpoint: )", text):
        if not chunk.startswith("Startpoint:"):
            continue
        path = {
            "start": re.match(r"Startpoint: (\S+)", chunk).group(1),
            "end": re.search(r"(?m)^Endpoint: (\S+)", chunk).group(1),
            "group": re.search(r"(?m)^Path Group: (.+)$", chunk).group(1).strip(),
            "side": re.search(r"(?m)^Path Type: (\w+)", chunk).group(1),
        }
        edges = [float(m.group(1)) for m in re.finditer(r"(?m)^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", chunk)]
        bound = re.search(r"(?m)^\s*-?[\d.]+\s+(-?[\d.]+)\s+(?:max|min)_delay$", chunk)
        if bound and len(edges) < 2:
            edges = (edges or [0.0]) + [float(bound.group(1))]
        arrival = re.search(r"(?m)^\s*(-?[\d.]+)\s+data arrival time", chunk)
        required = re.search(r"(?m)^\s*(-?[\d.]+)\s+data required time", chunk)
        slack = re.search(r"(?m)^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", chunk)
        port_in = re.search(r"(?m)^\s*-?[\d.]+\s+(-?[\d.]+) [v^] \S+ \(in\)", chunk)
        if not (arrival and required and slack and edges):
            raise Unreadable(f"unparsed path from {path['start']} to {path['end']}")
        path.update(arrival=float(arrival.group(1)), required=float(required.group(1)),
                    slack=float(slack.group(1)), launch=edges[0], capture=edges[-1],
                    port_arrival=float(port_in.group(1)) if port_in else None)
        paths.append(path)
    return paths


def first_path(path):
    paths = parse_paths(read_text(path, "timing report"))
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths[0]


def compare(args):
    run_dir = Path(args.run_dir)
    report = json.loads(read_text(Path(args.signoff) / "report.json", "sign-off report"))
    figures = report.get("figures", {})
    print(f"Extraction comparison of {TOP}")
    print()
    print(f"Sign-off extraction: {args.signoff}/parasitics (the hand-off SPEF).")
    print("Flow extraction: the layout tool's extract_parasitics with the same rules files, without sign-off's via resistances.")
    print("Both timed in mode func with constraints/m13_rx_func.sdc, one corner a session, clocks propagated.")
    print("Slack and arrival in ns; differences are flow minus sign-off, in ps.")
    print()
    header = f"{'corner':13s} {'check':5s} {'slack':>8s} {'slack':>8s} {'diff':>6s} {'arrival':>8s} {'arrival':>8s} {'diff':>6s} {'signoff':>8s}  path"
    print(header)
    print(f"{'':13s} {'':5s} {'signoff':>8s} {'flow':>8s} {'ps':>6s} {'signoff':>8s} {'flow':>8s} {'ps':>6s} {'report':>8s}")
    worst = []
    for corner in args.corners:
        for side, check, figure in (("max", "setup", "setup_slack_func"), ("min", "hold", "hold_slack_func")):
            signoff = first_path(run_dir / f"compare_{corner}_{side}_signoff.rpt")
            flow = first_path(run_dir / f"compare_{corner}_{side}_flow.rpt")
            flow_worst = first_path(run_dir / f"compare_{corner}_{side}_flow_worst.rpt")
            if (flow["start"], flow["end"]) != (signoff["start"], signoff["end"]):
                raise Unreadable(f"the flow report of {corner} {check} times another path")
            recorded = figures.get(f"{figure}_{corner}_ns")
            recorded = f"{recorded:+8.4f}" if isinstance(recorded, (int, float)) else f"{'none':>8s}"
            print(f"{corner:13s} {check:5s} {signoff['slack']:+8.4f} {flow['slack']:+8.4f} "
                  f"{(flow['slack'] - signoff['slack']) * 1000:+6.1f} {signoff['arrival']:8.4f} {flow['arrival']:8.4f} "
                  f"{(flow['arrival'] - signoff['arrival']) * 1000:+6.1f} {recorded}  {signoff['start']} -> {signoff['end']}")
            worst.append((corner, check, flow_worst))
    print()
    print("Worst path of each corner on the flow extraction alone:")
    for corner, check, path in worst:
        print(f"{corner:13s} {check:5s} {path['slack']:+8.4f}  {path['start']} -> {path['end']}")
    return 0


# Read-back

def rtl_ports(path):
    text = read_text(path, "RTL top")
    header = re.search(rf"module\s+{TOP}\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"no port list of module {TOP} in {path}")
    ports = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not found:
            raise Unreadable(f"unparsed port line in {path}: {line}")
        direction, msb, lsb, name = found.groups()
        ports.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not ports:
        raise Unreadable(f"no ports in the header of {TOP}")
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def die_polygon(path):
    text = read_text(path, "routed DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        raise Unreadable(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def slabs(points):
    """Split a rectilinear polygon into disjoint rectangles, one band of y at a time."""
    rects = []
    ys = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        xs = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        rects += [(left, low, right, high) for left, right in zip(xs[0::2], xs[1::2])]
    return rects


def inside(box, rects):
    area = (box[2] - box[0]) * (box[3] - box[1])
    covered = sum(max(0.0, min(box[2], r[2]) - max(box[0], r[0])) * max(0.0, min(box[3], r[3]) - max(box[1], r[1])) for r in rects)
    return covered >= area - 1e-6


def on_outline(box, points):
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and (abs(box[0] - x0) < 1e-3 or abs(box[2] - x0) < 1e-3):
            if min(y0, y1) <= box[1] and box[3] <= max(y0, y1):
                return True
        if y0 == y1 and (abs(box[1] - y0) < 1e-3 or abs(box[3] - y0) < 1e-3):
            if min(x0, x1) <= box[0] and box[2] <= max(x0, x1):
                return True
    return False


def liberty_buses(text):
    """Return {bus: (from, to)} from the bus and type groups of a Liberty file."""
    types = {}
    for found in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", found.group(2)))
        if "bit_from" not in fields or "bit_to" not in fields:
            raise Unreadable(f"type {found.group(1)} has no bit_from or bit_to")
        types[found.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    buses = {}
    for found in re.finditer(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;', text):
        if found.group(2) not in types:
            raise Unreadable(f"bus {found.group(1)} has the unknown type {found.group(2)}")
        buses[found.group(1)] = types[found.group(2)]
    return buses


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable("unbalanced braces in the Liberty")


def liberty_arcs(text):
    """Return {pin: {(related pin, timing type)}} from the timing groups of a Liberty file."""
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        body = text[pin.start():group_end(text, pin.start())]
        found = arcs.setdefault(pin.group(1), set())
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                raise Unreadable(f"a timing group of pin {pin.group(1)} has no timing_type")
            found.add((related.group(1) if related else None, kind.group(1)))
    return arcs


def view_name(mode, corner):
    return corner if mode == "func" else f"{mode}_{corner}"


def port_clock(name, mode):
    for prefix, clock in MODE_PORTS[mode].items():
        if name.startswith(prefix):
            return clock
    return None


def write_wrapper(ports, path):
    lines = [f"module chip ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in ports)
    lines += [f"  {TOP} u_block (\n{connections}\n  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_chip_sdc(bits, mode, periods, load, derates, path):
    lines = [f"create_clock -name {clock} -period {period} [get_ports {clock}]" for clock, period in periods.items()]
    lines += derates
    for name, direction in bits.items():
        clock = port_clock(name, mode)
        if clock is not None:
            lines.append(f"set_{direction}_delay 0 -clock {clock} [get_ports {{{name}}}]")
    lines.append(f"set_load {load} [all_outputs]")
    lines.append("set_propagated_clock [all_clocks]")
    Path(path).write_text("\n".join(lines) + "\n")


def run_session(views, mode, corner, work, bits):
    work.mkdir(parents=True, exist_ok=True)
    view = view_name(mode, corner)
    out = work / f"session_{view}.txt"
    out.unlink(missing_ok=True)
    environment = dict(os.environ,
                       READBACK_TECH_LEF=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / TECH_LEF),
                       READBACK_LEF=str(views / f"{TOP}.lef"),
                       READBACK_LIB=str(views / "lib" / f"{TOP}_{view}.lib"),
                       READBACK_WRAPPER=str(work / "chip.v"),
                       READBACK_SDC=str(work / f"chip_{mode}.sdc"),
                       READBACK_OUT=str(out),
                       READBACK_INPUTS=" ".join(n for n, d in bits.items() if d == "input" and port_clock(n, mode)),
                       READBACK_OUTPUTS=" ".join(n for n, d in bits.items() if d == "output" and port_clock(n, mode)))
    log = work / f"session_{view}.log"
    with open(log, "w") as stream:
        status = subprocess.run(SESSION + [str(Path(__file__).with_suffix(".tcl"))], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    records = [line.split() for line in out.read_text().splitlines()] if out.is_file() else []
    return status, records, log


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"readback: {name}: FAIL, {detail}")
            for fault in faults[:20]:
                print(f"    {fault}")
            if len(faults) > 20:
                print(f"    and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"readback: {name}: PASS, {detail}")
        sys.stdout.flush()


def block_figures(report):
    """Return {(port, side): ns} from the routed design's port paths."""
    figures = {}
    for path in parse_paths(read_text(report, "port report")):
        if path["port_arrival"] is not None:
            port, inner = path["start"], path["arrival"] - path["port_arrival"]
            if path["side"] == "max":
                figures[(port, "max")] = path["capture"] - path["required"] + inner
            else:
                figures[(port, "min")] = path["required"] - path["capture"] - inner
        else:
            figures[(path["end"], path["side"])] = path["arrival"] - path["launch"]
    return figures


def model_figures(records, mode, periods):
    figures = {}
    for record in records:
        if record[0] != "timing" or len(record) != 5:
            continue
        _, port, kind, side, slack = record
        if slack == "none":
            continue
        slack = float(slack)
        period = periods[port_clock(port, mode)]
        if kind == "input":
            figures[(port, side)] = period - slack if side == "max" else -slack
        else:
            figures[(port, side)] = period - slack if side == "max" else slack
    return figures


def readback(args):
    views = Path(args.views)
    work = Path(args.work)
    judge = Judge()

    # RTL ports and the chip around the block
    ports = rtl_ports(args.rtl)
    bits = port_bits(ports)
    say(f"{len(ports)} ports, {len(bits)} bits in the RTL top {args.rtl}")
    shared = read_text(f"constraints/{TOP}_shared.sdc", "shared constraints")
    load = re.search(r"^set_load (\S+) \[all_outputs\]", shared, re.M)
    derates = re.findall(r"^set_timing_derate -(?:early|late) \S+ -(?:cell|net)_delay$", shared, re.M)
    if not load or len(derates) != 4:
        raise Unreadable("the shared constraints give no output load or no early and late derates")
    work.mkdir(parents=True, exist_ok=True)
    write_wrapper(ports, work / "chip.v")
    periods = {}
    for mode in args.modes:
        text = read_text(f"constraints/{TOP}_{mode}.sdc", f"{mode} constraints")
        periods[mode] = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period (\S+)", text)}
        if set(periods[mode]) != set(MODE_PORTS[mode].values()):
            raise Unreadable(f"the {mode} constraints give no period of clk and ring_clk")
        write_chip_sdc(bits, mode, periods[mode], load.group(1), derates, work / f"chip_{mode}.sdc")
        say(f"{mode} mode at {', '.join(f'{clock} {period:g} ns' for clock, period in periods[mode].items())}")

    # Layout of the routed design
    outline = die_polygon(args.def_file)
    rects = slabs(outline)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    die = (max(xs) - min(xs), max(ys) - min(ys))
    pin_rows = {}
    for line in read_text(views / f"{TOP}_pins.txt", "pin order file").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            raise Unreadable(f"unparsed line in the pin order file: {line}")
        pin_rows[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))

    tolerance_ps = args.tolerance * 1000
    first = True
    for corner in args.corners:
        for mode in args.modes:
            view = view_name(mode, corner)
            say(f"reading the LEF and the {mode} Liberty of {corner} in a chip-side session")
            status, records, log = run_session(views, mode, corner, work, bits)
            markers = {record[0] for record in records if len(record) == 2 and record[1] == "done"}
            for part in ("lef", "liberty", "link", "timing"):
                judge(f"{corner} {mode} session {part}", [] if part in markers else [f"see {log}"],
                      f"the session {'read' if part in markers else 'stopped before the end of'} its {part} part (exit {status})")

            # Abstract, once
            if first and "lef" in markers:
                sizes = [record for record in records if record[0] == "size"]
                size = tuple(float(value) for value in sizes[0][1:3]) if sizes else None
                judge("LEF size", [] if size and all(abs(a - b) < 1e-3 for a, b in zip(size, die)) else [f"LEF {size}, die {die}"],
                      f"{size[0]:.3f} x {size[1]:.3f} um against the die of {args.def_file}" if size else "no SIZE")
                lef_pins = {}
                boxes = []
                for record in records:
                    if record[0] == "pin":
                        name, io, use, layer = record[1:5]
                        box = tuple(float(value) for value in record[5:9])
                        lef_pins.setdefault(name, (io, use, []))[2].append((layer, box))
                        boxes.append((f"pin {name} on {layer}", box))
                    elif record[0] == "obstruction":
                        boxes.append((f"obstruction on {record[1]}", tuple(float(value) for value in record[2:6])))
                signal = {name: value for name, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
                faults = [f"{name}: {bits[name]} in the RTL, {signal[name][0] if name in signal else 'missing'} in the LEF"
                          for name in bits if name not in signal or signal[name][0].lower() != bits[name]]
                faults += [f"{name}: in the LEF, not in the RTL" for name in signal if name not in bits]
                judge("LEF ports", faults, f"{len(signal)} signal pins against {len(bits)} RTL port bits, with direction")
                faults = [f"{supply}: no {use} pin on met5" for supply, use in (("VPWR", "POWER"), ("VGND", "GROUND"))
                          if supply not in lef_pins or lef_pins[supply][1] != use
                          or any(layer != "met5" for layer, _ in lef_pins[supply][2])]
                judge("LEF supplies", faults, ", ".join(f"{supply} {len(lef_pins.get(supply, (0, 0, []))[2])} met5 shapes" for supply in ("VPWR", "VGND")))
                faults = [f"{what} at {box}" for what, box in boxes if not inside(box, rects)]
                judge("LEF outline", faults, f"{len(boxes)} pin and obstruction shapes inside the L of {len(outline)} corners, notch free")
                faults = []
                for name, (io, use, shapes) in signal.items():
                    layer, box = shapes[0]
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    if name not in pin_rows:
                        faults.append(f"{name}: not in the pin order file")
                        continue
                    edge, row_layer, x, y = pin_rows[name]
                    if row_layer != layer or abs(x - centre[0]) > 1e-3 or abs(y - centre[1]) > 1e-3:
                        faults.append(f"{name}: {layer} ({centre[0]:.3f}, {centre[1]:.3f}) in the LEF, {row_layer} ({x:.3f}, {y:.3f}) in the pin order file")
                    elif not on_outline(box, outline):
                        faults.append(f"{name}: not on the outline")
                faults += [f"{name}: in the pin order file, not in the LEF" for name in pin_rows if name not in signal]
                judge("LEF pin positions", faults, f"{len(signal)} pins against {len(pin_rows)} rows of the pin order file, to 1 nm")

            first = False

            # Timing model
            if "liberty" in markers:
                text = read_text(views / "lib" / f"{TOP}_{view}.lib", "Liberty")
                lib_pins = {record[1]: record[2] for record in records if record[0] == "lib_pin"}
                buses = liberty_buses(text)
                library = re.search(r'^\s*library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
                faults = [] if library and library.group(1) == f"{TOP}_{view}" else \
                    [f"library {library.group(1) if library else 'unnamed'}, not {TOP}_{view}"]
                for name, direction, msb, lsb in ports:
                    if name not in lib_pins or lib_pins[name] != direction:
                        faults.append(f"{name}: {direction} in the RTL, {lib_pins.get(name, 'missing')} in the Liberty")
                    elif msb is None and name in buses:
                        faults.append(f"{name}: a scalar in the RTL, a bus in the Liberty")
                    elif msb is not None and buses.get(name) != (msb, lsb):
                        faults.append(f"{name}: [{msb}:{lsb}] in the RTL, {buses.get(name, 'no bus')} in the Liberty")
                known = {p[0] for p in ports} | set(bits) | {"VPWR", "VGND"}
                faults += [f"{name}: {bits[name]} in the RTL, {lib_pins[name]} in the Liberty"
                           for name in bits if name in lib_pins and lib_pins[name] != bits[name]]
                faults += [f"{name}: in the Liberty, not in the RTL" for name in lib_pins if name not in known]
                judge(f"{corner} {mode} Liberty ports", faults,
                      f"library {TOP}_{view}, {len(ports)} RTL ports with direction and bus order")

                # Check arcs and clock-to-output arcs of the compared ports
                arcs = liberty_arcs(text)
                faults = []
                count = 0
                for name, direction in bits.items():
                    clock = port_clock(name, mode)
                    if not clock:
                        continue
                    for kind in PORT_ARCS[direction]:
                        count += 1
                        if (clock, kind) not in arcs.get(name, set()):
                            faults.append(f"{name}: no {kind} arc to {clock}")
                    faults += [f"{name}: {kind} arc to {related}, not {clock}"
                               for related, kind in sorted(arcs.get(name, set())) if related != clock]
                judge(f"{corner} {mode} port arcs", faults, f"{count} arcs, each on its port's own clock")
            if "link" in markers:
                connected = {record[1]: record[2] for record in records if record[0] == "connection"}
                faults = [f"u_block/{name} on {connected.get(name, 'nothing')}" for name in bits if connected.get(name) != name]
                judge(f"{corner} {mode} chip link", faults, f"{len(bits)} block pins on the chip nets of the same bit")
            if "timing" in markers:
                block = block_figures(Path(args.ports) / f"ports_{view}.rpt")
                model = model_figures(records, mode, periods[mode])
                faults = []
                worst = 0.0
                print(f"readback: {corner} {mode} port timing, ns from the clock edge at the block's clock pin "
                      f"(input max: setup, input min: hold, output max and min: clock to output)")
                for name, direction in bits.items():
                    if not port_clock(name, mode):
                        continue
                    for side in ("max", "min"):
                        ours, theirs = block.get((name, side)), model.get((name, side))
                        if ours is None or theirs is None:
                            ours, theirs = (f"{value:.4f}" if value is not None else "none" for value in (ours, theirs))
                            print(f"    {name:18s} {direction:6s} {side}  routed {ours:>8s}  model {theirs:>8s}")
                            faults.append(f"{name} {side}: routed {ours}, model {theirs}")
                            continue
                        difference = (theirs - ours) * 1000
                        worst = max(worst, abs(difference))
                        print(f"    {name:18s} {direction:6s} {side}  routed {ours:8.4f}  model {theirs:8.4f}  {difference:+6.1f} ps")
                        if abs(difference) > tolerance_ps:
                            faults.append(f"{name} {side}: model off by {difference:+.1f} ps, routed {ours:.4f}, model {theirs:.4f}")
                judge(f"{corner} {mode} port timing", faults, f"largest difference {worst:.1f} ps, tolerance {tolerance_ps:.0f} ps")

    print(f"readback: {judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("source")
    command.add_argument("--run", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--run-dir", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command = commands.add_parser("readback")
    command.add_argument("--views", required=True)
    command.add_argument("--rtl", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--modes", nargs="+", choices=sorted(MODE_PORTS), required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return {"source": source, "compare": compare, "readback": readback}[args.command](args)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_handoff: {args.command} can't run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
