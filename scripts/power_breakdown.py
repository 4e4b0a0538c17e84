#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ("u_line_input", "u_ds3_engine", "u_ds2_engine", "u_buffer_stage", "u_alarm", "u_ring_node", "u_config")
TOLERANCE_MW = 0.005
RARE_LOAD = 0.01
ALWAYS_ON = 0.90
FIT_MINIMUM = 20


class Broken(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def table(title, header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def need(path):
    if not path.is_file():
        raise Broken(f"{path} is missing")
    return path


# Read Liberty

def liberty_paths(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
    if not match:
        raise Broken(f"{folder / 'power' / 'power.tcl'} names no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def energy_unit(text):
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "V": 1.0, "mV": 1e-3,
             "A": 1.0, "mA": 1e-3, "uA": 1e-6, "nA": 1e-9}
    scale = 1.0
    for key in ("time_unit", "voltage_unit", "current_unit"):
        match = re.search(key + r'\s*:\s*"(\d+)(\w+)"', text)
        if not match or match.group(2) not in units:
            raise Broken(f"Liberty gives no usable {key}")
        scale *= int(match.group(1)) * units[match.group(2)]
    return scale


def read_liberty(paths):
    cells = {}
    for path in paths:
        progress(f"reading {path}")
        text = need(path).read_text()
        unit = energy_unit(text)
        cell = pin = when = edge = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"kind": "comb", "outputs": set(), "clock_energy": defaultdict(list)})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)', line)
            if match:
                pin, when = match.group(2), None
                continue
            if re.match(r"(ff|ff_bank)\s*\(", line):
                cell["kind"] = "flop"
            elif re.match(r"latch\s*\(", line) and cell["kind"] == "comb":
                cell["kind"] = "latch"
            elif line.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "gate"
            elif re.match(r"memory\s*\(", line):
                cell["kind"] = "macro"
            elif re.match(r"direction\s*:\s*\"?output", line) and pin:
                cell["outputs"].add(pin)
            elif cell["kind"] == "macro" and pin:
                match = re.match(r'when\s*:\s*"([^"]*)"', line)
                if match:
                    when = match.group(1)
                match = re.match(r"(rise_power|fall_power)\s*\(", line)
                if match:
                    edge = match.group(1)
                match = re.match(r'values\s*\(\s*"([-+.\deE]+)"\s*\)', line)
                if match and edge:
                    cell["clock_energy"][pin].append((when or "", edge, float(match.group(1)) * unit))
                    edge = None
    return cells


def condition_weight(expression, duty):
    weight = 1.0
    for term in expression.split("&"):
        term = term.strip()
        if not term:
            continue
        if not re.fullmatch(r"!?\w+", term):
            raise Broken(f"cannot evaluate the Liberty condition {expression}")
        high = duty.get(term.lstrip("!"), 0.0)
        weight *= (1.0 - high) if term.startswith("!") else high
    return weight


def pin_energy(entries, duty):
    total = weight_sum = 0.0
    for when, edge, energy in entries:
        weight = condition_weight(when, duty)
        total += weight * energy / 2
        weight_sum += weight / 2
    return total / weight_sum if weight_sum else 0.0


# Read the sign-off outputs

def read_power(folder):
    log = need(folder / "power" / "power.log").read_text()
    if "SCRIPT FINISHED" not in log:
        raise Broken(f"{folder / 'power' / 'power.log'} does not say the power step finished")
    path = need(folder / "power" / "instances.tsv")
    progress(f"reading {path}")
    rows = {}
    with path.open() as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Broken(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Broken(f"{path}:{number}: cannot parse {line.strip()[:80]!r}") from None
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise Broken(f"{path}:{number}: the parts do not add up to the total")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Broken(f"{path} holds no instances")
    return rows


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    progress(f"reading {path}")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().split("\n")
    trailer = None
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            trailer = number
            break
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise Broken(f"{path}:{number}: cannot parse {line[:80]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Broken(f"{path}:{number}: cannot parse {line[:80]!r}") from None
    if trailer is None or not any("set_power_pin_activity" in line for line in lines[trailer - 1:]):
        raise Broken(f"{path} ends before the block that applies the activity")
    return activity


def read_netlist(path):
    progress(f"reading {need(path)}")
    text = path.read_text()
    if "endmodule" not in text:
        raise Broken(f"{path} ends before endmodule")
    header, body = text.split(");", 1)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M)
    inputs = set()
    for direction, high, low, name in ports:
        if direction == "input":
            inputs.update([name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)])
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    instances = {}
    for text_part in body.split(";"):
        text_part = text_part.strip()
        if not text_part or text_part.split()[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        match = statement.match(text_part)
        if not match:
            raise Broken(f"{path}: cannot parse the statement {text_part[:80]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in connection.findall(connections):
            nets = nets.strip()
            members = nets[1:-1].split(",") if nets.startswith("{") else [nets] if nets else []
            pins[pin] = [member.strip().lstrip("\\").strip() for member in members]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Broken(f"{path} holds no instances")
    return instances, inputs


def read_limits(path):
    progress(f"reading {need(path)}")
    limits = tomllib.loads(path.read_text())
    try:
        fixed = limits["power"]["macro_mw"]
        clocks = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"]
                  if "*" not in clock["name"] and "func" in clock.get("modes", ["func"])}
    except KeyError as missing:
        raise Broken(f"{path} has no {missing} section") from None
    return fixed, clocks


def read_report(folder):
    path = need(folder / "report.json")
    figures = json.loads(path.read_text()).get("figures", {})
    keys = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [key for key in keys if key not in figures]
    if missing:
        raise Broken(f"{path} lacks {', '.join(missing)}")
    return figures


# Name registers and units

def base_name(instance):
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    return name if "." in name else re.sub(r"\d+", "*", name)


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "other"


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 1


def family(cell):
    return re.sub(r"_\d+$", "", cell)


class Design:
    def __init__(self, instances, inputs, liberty):
        self.instances = instances
        self.liberty = liberty
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in liberty:
                raise Broken(f"no Liberty for {cell} ({name})")
            outputs = liberty[cell]["outputs"]
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin, index))
        self.inputs = inputs

    def kind(self, name):
        return self.liberty[self.instances[name][0]]["kind"]

    def net(self, name, pin, index=0):
        nets = self.instances[name][1].get(pin, [])
        return nets[index] if index < len(nets) else None

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if pin in self.liberty[cell]["outputs"] for net in nets]

    # Trace each clock port through logic and gate CLK pins
    def trace_clocks(self, roots):
        self.clock_cells = {}
        self.sinks = {}
        self.gate_parent = {}
        for root in roots:
            stack = [(root, None)]
            seen = {root}
            while stack:
                net, gate = stack.pop()
                for name, pin, index in self.loads[net]:
                    kind = self.kind(name)
                    if kind in ("flop", "latch", "macro"):
                        self.sinks[(name, pin)] = (root, gate)
                        continue
                    if kind == "gate" and pin != "CLK":
                        continue
                    # Count a dummy load (antload cell) as a clock cell although its output has no net.
                    # The sign-off's clock class counts it too.
                    if not self.liberty[self.instances[name][0]]["outputs"]:
                        continue
                    outputs = self.outputs(name)
                    self.clock_cells[name] = (root, gate)
                    below = gate
                    if kind == "gate":
                        self.gate_parent[name] = gate
                        below = name
                    for out in outputs:
                        if out not in seen:
                            seen.add(out)
                            stack.append((out, below))

    # Walk back through logic to the launching registers
    def launch_roots(self, net, limit=2000):
        roots = Counter()
        stack, seen = [net], {net}
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in self.inputs:
                roots["port"] += 1
                continue
            if net not in self.driver:
                continue
            name, pin = self.driver[net]
            if self.kind(name) in ("flop", "latch", "macro"):
                clock_pin = next((key for key in self.sinks if key[0] == name), None) if self.kind(name) == "macro" else (name, "CLK")
                roots[self.sinks.get(clock_pin, ("none", None))[0]] += 1
                continue
            for pin_name, nets in self.instances[name][1].items():
                if pin_name not in self.liberty[self.instances[name][0]]["outputs"]:
                    for source in nets:
                        if source not in seen:
                            seen.add(source)
                            stack.append(source)
        return roots


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


# Fit flop energy per clock, Q and D transition
def fit_flops(samples):
    sums = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for q_ratio, d_ratio, energy in samples:
        vector = (1.0, q_ratio, d_ratio)
        for row in range(3):
            right[row] += vector[row] * energy
            for column in range(3):
                sums[row][column] += vector[row] * vector[column]
    return solve(sums, right)


def analyse(folder, netlist, limits_path):
    fixed_mw, clocks = read_limits(limits_path)
    figures = read_report(folder)
    liberty = read_liberty(liberty_paths(folder))
    power = read_power(folder)
    activity = read_activity(folder)
    instances, inputs = read_netlist(netlist)

    progress(f"tracing the clock network from {', '.join(clocks)}")
    design = Design(instances, inputs, liberty)
    design.trace_clocks(list(clocks))

    def act(name, pin):
        return activity.get(f"{name}.{pin}", (0.0, 0.0))

    missing = [name for name in instances if name not in power]
    if missing:
        raise Broken(f"instances.tsv lacks {len(missing)} netlist instances, {missing[0]} first")
    for root in clocks:
        if root not in activity:
            raise Broken(f"activity.tcl has no activity for the clock port {root}")

    # Sort instances into classes
    classes = defaultdict(float)
    klass = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        kind = liberty.get(cell, {"kind": "none"})["kind"]
        if kind == "none" and total:
            raise Broken(f"{name} ({cell}) draws power but has no Liberty")
        if kind == "macro":
            group = "macro"
        elif kind in ("flop", "latch"):
            group = "sequential"
        elif name in design.clock_cells:
            group = "clock"
        else:
            group = "combinational"
        klass[name] = group
        classes[group] += total
    macros = sorted(name for name in klass if klass[name] == "macro")
    fixed = sum(fixed_mw.get(power[name][0], 0.0) for name in macros) * 1e-3
    results = {"classes": classes, "fixed": fixed, "macros": macros}
    expected = {
        "clock": figures["clock_power_mw"], "sequential": figures["sequential_power_mw"],
        "combinational": figures["combinational_power_mw"], "macro": figures["macro_power_mw"],
        "total": figures["power_mw"],
    }
    ours = {key: classes[key] * 1e3 for key in ("clock", "sequential", "combinational")}
    ours["macro"] = (classes["macro"] + fixed) * 1e3
    ours["total"] = sum(ours[key] for key in ("clock", "sequential", "combinational", "macro"))
    results["match"] = [(key, ours[key], expected[key]) for key in expected]
    progress("classes: " + ", ".join(f"{key} {ours[key]:.3f} mW (report {expected[key]:.3f})" for key in expected))

    # Split flop power at the clock pin
    progress("splitting flop power into clock pin and data")
    flops = [name for name in instances if klass[name] == "sequential"]
    samples = defaultdict(list)
    for name in flops:
        clock = act(name, "CLK")[0]
        if clock <= 0:
            continue
        q = max(act(name, "Q")[0], act(name, "Q_N")[0])
        samples[instances[name][0]].append((q / clock, act(name, "D")[0] / clock, power[name][1] / clock))
    coefficients = {}
    for cell, rows in samples.items():
        fit = fit_flops(rows) if len(rows) >= FIT_MINIMUM else None
        if fit is None:
            pooled = [row for other, more in samples.items() if family(other) == family(cell) for row in more]
            fit = fit_flops(pooled) if len(pooled) >= FIT_MINIMUM else None
        if fit is None:
            raise Broken(f"too few {cell} flops with clock activity to fit their clock energy")
        coefficients[cell] = fit
    clock_pin = {}
    for name in flops:
        cell = instances[name][0]
        clock = act(name, "CLK")[0]
        clock_pin[name] = min(coefficients[cell][0] * clock, power[name][1]) if cell in coefficients else 0.0
    results["coefficients"] = coefficients
    results["clock_pin"] = clock_pin

    # Size up the SRAM ports
    progress("sizing up the SRAM ports")
    ports = []
    for name in macros:
        cell = instances[name][0]
        energies = liberty[cell]["clock_energy"]
        duty = {pin: act(name, pin)[1] for pin in instances[name][1]}
        pins = [pin for pin in instances[name][1] if (name, pin) in design.sinks]
        clock_parts = {pin: pin_energy(energies.get(pin, []), duty) * act(name, pin)[0] for pin in pins}
        internal = power[name][1]
        if sum(clock_parts.values()) > internal * 1.01 + 1e-12:
            raise Broken(f"{name}: the Liberty clock energy exceeds the macro's internal power")
        # Share the rest between the ports by their output toggles, because the report gives one figure per macro.
        rest = power[name][4] - power[name][3] - sum(clock_parts.values())
        toggles = {}
        for pin in pins:
            suffix = pin[-1]
            toggles[pin] = sum(act(name, f"dout{suffix}[{bit}]")[0] for bit in range(len(instances[name][1].get(f"dout{suffix}", []))))
        toggle_sum = sum(toggles.values())
        for pin in sorted(pins):
            suffix = pin[-1]
            select = f"csb{suffix}"
            root, gate = design.sinks[(name, pin)]
            clock_rate = act(name, pin)[0]
            # Take the select's share of time as its share of cycles, since a register on the core clock launches it.
            low = 1.0 - act(name, select)[1]
            launch = design.launch_roots(design.net(name, select))
            others = rest * (toggles[pin] / toggle_sum if toggle_sum else 1.0 / len(pins))
            ports.append({
                "macro": name, "cell": cell, "port": suffix, "pin": pin, "root": root, "gate": gate,
                "clock": clock_rate, "clocked": clock_rate / activity[root][0], "select_low": low,
                "select_toggles": act(name, select)[0], "launch": launch,
                "used_of_clocked": low * activity[root][0] / clock_rate if clock_rate else 0.0,
                "clock_w": clock_parts[pin], "other_w": others,
                "role": "write" if suffix == "0" else "read",
            })
    results["ports"] = ports
    results["macro_leakage"] = sum(power[name][3] for name in macros)

    # Group the clock network by gate
    progress("grouping the clock network by gate")
    gates = sorted(name for name in design.clock_cells if design.kind(name) == "gate")
    behind = {gate: {"registers": 0, "register_w": 0.0, "full_w": 0.0, "tree_w": 0.0, "gates": 0,
                     "macro_pins": 0, "nested_w": 0.0} for gate in gates}
    port_clock = {(port["macro"], port["pin"]): port["clock_w"] for port in ports}

    def ancestors(gate):
        gate = design.gate_parent.get(gate)
        while gate:
            yield gate
            gate = design.gate_parent.get(gate)

    for name, (root, gate) in design.clock_cells.items():
        if design.kind(name) == "gate":
            if gate:
                behind[gate]["gates"] += 1
            for above in ([gate] if gate else []) + list(ancestors(gate) if gate else []):
                behind[above]["nested_w"] += power[name][4]
        elif gate:
            behind[gate]["tree_w"] += power[name][4]
            for above in ancestors(gate):
                behind[above]["nested_w"] += power[name][4]
    for (name, pin), (root, gate) in design.sinks.items():
        if gate is None:
            continue
        watts = port_clock.get((name, pin), 0.0) if klass[name] == "macro" else clock_pin.get(name, 0.0)
        if klass[name] == "macro":
            behind[gate]["macro_pins"] += 1
            behind[gate]["nested_w"] += watts
        else:
            behind[gate]["registers"] += 1
            behind[gate]["register_w"] += watts
            cell = instances[name][0]
            behind[gate]["full_w"] += coefficients[cell][0] * act(gate, "CLK")[0] if cell in coefficients else 0.0
        for above in ancestors(gate):
            behind[above]["nested_w"] += watts

    # Estimate what each gate stops from its own registers at the parent rate and the rest of its branch
    # scaled by the pass ratio. Below a 1% ratio the scaling has nothing to go on, so the branch is left out.
    gate_rows = []
    for gate in gates:
        parent = act(gate, "CLK")[0]
        ratio = act(gate, "GCLK")[0] / parent if parent else 0.0
        entry = behind[gate]
        stops = max(0.0, entry["full_w"] - entry["register_w"])
        if ratio >= 0.01:
            stops += (entry["tree_w"] + entry["nested_w"]) * (1.0 / ratio - 1.0)
        gate_rows.append({
            "gate": gate, "group": base_name(gate), "cell": instances[gate][0],
            "enable": act(gate, "GATE")[1], "ratio": ratio, "parent": parent,
            "power_w": power[gate][4], "stops_w": stops, **entry,
        })
    results["gates"] = gate_rows

    # Split the tree into the ungated root and the gated branches
    tree = defaultdict(float)
    for name, (root, gate) in design.clock_cells.items():
        if design.kind(name) == "gate":
            continue
        cell = instances[name][0]
        what = "buffers and inverters" if re.search(r"__clk(buf|inv)", cell) else "other cells"
        tree[("ungated" if gate is None else "gated", root, what)] += power[name][4]
    results["tree"] = tree

    # Find rarely loaded ungated registers
    progress("finding rarely loaded registers on ungated clocks")
    rare = defaultdict(lambda: {"flops": 0, "q_max": 0.0, "clock_w": 0.0, "total_w": 0.0})
    ungated = defaultdict(lambda: [0, 0.0])
    for name in flops:
        root, gate = design.sinks.get((name, "CLK"), (None, None))
        if root is None or gate is not None:
            continue
        ungated[root][0] += 1
        ungated[root][1] += clock_pin[name]
        q = max(act(name, "Q")[0], act(name, "Q_N")[0])
        if q < RARE_LOAD * activity[root][0]:
            entry = rare[(base_name(name), root)]
            entry["flops"] += 1
            entry["q_max"] = max(entry["q_max"], q)
            entry["clock_w"] += clock_pin[name]
            entry["total_w"] += power[name][4]
    results["rare"] = rare
    results["ungated"] = ungated

    # Find leaf buffers that feed only those
    rare_flops = {name for name in flops if design.sinks.get((name, "CLK"), (None, 1))[1] is None
                  and max(act(name, "Q")[0], act(name, "Q_N")[0]) < RARE_LOAD * activity[design.sinks[(name, "CLK")][0]][0]}
    idle_leaves = 0.0
    for name, (root, gate) in design.clock_cells.items():
        if gate is not None or design.kind(name) == "gate":
            continue
        loads = [load for net in design.outputs(name) for load in design.loads[net]]
        if loads and all(load[0] in rare_flops for load in loads):
            idle_leaves += power[name][4]
    results["idle_leaves"] = idle_leaves

    # Give logic to the registers it drives
    progress("attributing logic to units and registers")
    owner = {}
    sys.setrecursionlimit(20000)

    def owner_of(name):
        if name in owner:
            return owner[name]
        if klass.get(name) in ("sequential", "macro") or "." in name:
            owner[name] = base_name(name)
            return owner[name]
        owner[name] = "other"
        votes = Counter()
        for net in design.outputs(name):
            for load, pin, index in design.loads[net]:
                if klass.get(load) != "clock":
                    votes[owner_of(load)] += 1
        owner[name] = votes.most_common(1)[0][0] if votes else "other"
        return owner[name]

    units = defaultdict(lambda: {"registers": 0, "register_w": 0.0, "clock_w": 0.0, "logic": 0, "logic_w": 0.0})
    groups = defaultdict(float)
    for name, group in klass.items():
        if group == "sequential":
            entry = units[unit_of(name)]
            entry["registers"] += 1
            entry["register_w"] += power[name][4]
            entry["clock_w"] += clock_pin.get(name, 0.0)
            groups[base_name(name)] += power[name][4]
        elif group == "combinational":
            target = owner_of(name) if name in instances else "physical cells"
            entry = units[unit_of(target) if name in instances else "physical cells"]
            entry["logic"] += 1
            entry["logic_w"] += power[name][4]
            groups[target] += power[name][4]
    results["units"] = units
    results["groups"] = groups

    # Estimate the levers
    progress("estimating the levers")
    levers = {}

    # Clock each SRAM port in its own cycles
    levers["sram_clock"] = sum(port["clock_w"] * (1.0 - min(1.0, port["used_of_clocked"])) for port in ports)
    by_macro = defaultdict(dict)
    for port in ports:
        by_macro[port["macro"]][port["port"]] = port
    shared = 0.0
    for pair in by_macro.values():
        if set(pair) != {"0", "1"}:
            continue
        either = min(1.0, pair["0"]["used_of_clocked"] + pair["1"]["used_of_clocked"])
        shared += pair["0"]["clock_w"] * (1.0 - either) + pair["1"]["clock_w"] * (1.0 - min(1.0, pair["1"]["used_of_clocked"]))
    levers["sram_shared"] = shared

    # Idle the hunt logic
    hunt_ports = sum(port["clock_w"] * (1.0 - min(1.0, port["used_of_clocked"])) for port in ports if "hunt" in port["macro"])
    hunt_logic = sum(watts for group, watts in groups.items() if "hunt" in group and not group.startswith("u_config"))
    levers["hunt"] = (hunt_logic, hunt_ports)

    # Drop gates that stop little
    always_on = [row for row in gate_rows if row["ratio"] >= ALWAYS_ON]
    levers["always_on"] = (sum(row["power_w"] for row in always_on), sum(row["stops_w"] for row in always_on), len(always_on))
    idle_gates = [row for row in gate_rows if row["stops_w"] < row["power_w"]]
    levers["idle_gates"] = (sum(row["power_w"] - row["stops_w"] for row in idle_gates), len(idle_gates))

    # Gate the rarely loaded registers
    levers["rare"] = sum(entry["clock_w"] for entry in rare.values())
    levers["tree"] = idle_leaves

    # Hold idle macro inputs
    macro_inputs = set()
    idle_share = {}
    for port in ports:
        idle_share[(port["macro"], port["port"])] = 1.0 - min(1.0, port["select_low"])
    data_w = data_idle_w = 0.0
    for name in macros:
        for pin, nets in instances[name][1].items():
            if not re.match(r"(addr|din|wmask)\d", pin):
                continue
            for net in nets:
                driver = design.driver.get(net)
                if driver is None or driver[0] in macro_inputs or klass.get(driver[0]) == "macro":
                    continue
                macro_inputs.add(driver[0])
                watts = power[driver[0]][2] + power[driver[0]][1]
                data_w += watts
                data_idle_w += watts * idle_share[(name, pin[-1])]
    levers["data_gating"] = (data_w, data_idle_w, len(macro_inputs))

    # Remove resets from datapath flops
    reset_flops = [name for name in flops if family(instances[name][0]).endswith(("dfrtp", "dfstp"))]
    plain = {}
    for cell, fit in coefficients.items():
        plain.setdefault(drive(cell), {})[family(cell)] = fit[0]
    widths = Counter(base_name(name) for name in reset_flops)
    reset_all = reset_data = 0.0
    for name in reset_flops:
        cell = instances[name][0]
        target = family(cell).replace("dfrtp", "dfxtp").replace("dfstp", "dfxtp")
        reference = plain.get(drive(cell), {}).get(target)
        if reference is None:
            continue
        watts = max(0.0, coefficients[cell][0] - reference) * act(name, "CLK")[0]
        reset_all += watts
        if widths[base_name(name)] >= 8 and not name.startswith("spare_"):
            reset_data += watts
    levers["reset"] = (reset_all, reset_data, len(reset_flops))

    # Size flops and gates down
    sizing = 0.0
    for name in flops:
        cell = instances[name][0]
        smallest = min((other for other in coefficients if family(other) == family(cell)), key=drive)
        if smallest == cell:
            continue
        big, small = coefficients[cell], coefficients[smallest]
        rates = (act(name, "CLK")[0], max(act(name, "Q")[0], act(name, "Q_N")[0]), act(name, "D")[0])
        sizing += max(0.0, sum((b - s) * rate for b, s, rate in zip(big, small, rates)))
    gate_energy = defaultdict(list)
    for row in gate_rows:
        if row["parent"]:
            gate_energy[instances[row["gate"]][0]].append(power[row["gate"]][1] / row["parent"])
    gate_median = {cell: statistics.median(values) for cell, values in gate_energy.items()}
    smallest_gate = min(gate_median, key=drive) if gate_median else None
    gate_sizing = sum(max(0.0, gate_median[row["cell"]] - gate_median[smallest_gate]) * row["parent"]
                      for row in gate_rows if smallest_gate)
    levers["sizing"] = (sizing, gate_sizing)
    results["levers"] = levers
    return results


def report(results, name):
    out = []
    classes = results["classes"]

    # List the classes against the report
    rows = []
    for key, ours, expected in results["match"]:
        rows.append([key, f"{ours:.3f}", f"{expected:.3f}", f"{ours - expected:+.4f}"])
    out.append(table(f"Power by class, {name} (mW)", ["Class", "Breakdown", "Report", "Difference"], rows))
    macro_rows = [["Clock network", mw(classes["clock"])], ["Sequential", mw(classes["sequential"])],
                  ["Combinational", mw(classes["combinational"])],
                  ["SRAM macros, Liberty", mw(classes["macro"])],
                  [f"SRAM macros, fixed estimate ({len(results['macros'])} macros)", mw(results["fixed"])],
                  ["Total", mw(sum(classes[key] for key in ("clock", "sequential", "combinational", "macro")) + results["fixed"])]]
    out.append(table("Power by class, SRAM split (mW)", ["Class", "Power"], macro_rows))

    # List the SRAM ports
    rows = []
    for port in results["ports"]:
        launch = ", ".join(f"{root} ({count} reg.)" for root, count in port["launch"].most_common())
        rows.append([
            port["macro"].replace(".u_macro", ""), f"{port['port']} ({port['role']})", f"{port['clock']:.4g}",
            f"{port['clocked']:.3f}", f"{port['select_low']:.4f}", f"{port['used_of_clocked']:.4f}",
            f"{port['select_toggles']:.4g}", launch or "none", mw(port["clock_w"]),
            mw(port["clock_w"] * (1.0 - min(1.0, port["used_of_clocked"]))), mw(port["other_w"]),
        ])
    rows.append(["leakage of all macros", "", "", "", "", "", "", "", "", "", mw(results["macro_leakage"])])
    out.append(table("SRAM ports", ["Macro", "Port", "Clock pin (1/s)", "Clocked share", "Select share",
                                    "Used of clocked", "Select toggles (1/s)", "Select launched on",
                                    "Clock pin (mW)", "Unselected (mW)", "Outputs (mW)"], rows))

    # Split the clock network
    tree = results["tree"]
    gates = results["gates"]
    clock_pins = sum(results["clock_pin"].values())
    gated_pins = sum(row["register_w"] for row in gates)
    rows = [[f"{place} tree on {root}, {what}", mw(watts)] for (place, root, what), watts in sorted(tree.items())]
    rows.append([f"clock gates ({len(gates)})", mw(sum(row["power_w"] for row in gates))])
    rows.append(["clock network class", mw(classes["clock"])])
    rows.append(["register clock pins behind gates (sequential class)", mw(gated_pins)])
    for root, (count, watts) in sorted(results["ungated"].items()):
        rows.append([f"register clock pins on ungated {root}, {count} flops (sequential class)", mw(watts)])
    rows.append(["register clock pins, all (sequential class)", mw(clock_pins)])
    out.append(table("Clock network (mW)", ["Part", "Power"], rows))

    # Show the flop fits
    fits = [[cell.replace("sky130_fd_sc_hd__", ""), f"{fit[0] * 1e15:.2f}", f"{fit[1] * 1e15:.2f}", f"{fit[2] * 1e15:.2f}"]
            for cell, fit in sorted(results["coefficients"].items())]
    out.append(table("Flop internal energy fit (fJ per transition)", ["Cell", "Clock", "Q", "D"], fits))

    # Sum the gates by group
    grouped = defaultdict(list)
    for row in gates:
        grouped[row["group"]].append(row)
    rows = []
    for group, members in sorted(grouped.items(), key=lambda item: -sum(r["power_w"] + r["tree_w"] + r["register_w"] for r in item[1])):
        rows.append([group, len(members), f"{statistics.mean(r['enable'] for r in members):.4f}",
                     f"{statistics.mean(r['ratio'] for r in members):.4f}", sum(r["registers"] for r in members),
                     sum(r["gates"] + r["macro_pins"] for r in members),
                     mw(sum(r["power_w"] for r in members)), mw(sum(r["tree_w"] for r in members)),
                     mw(sum(r["register_w"] for r in members)), mw(sum(r["stops_w"] for r in members))])
    out.append(table("Clock gates by group", ["Group", "Gates", "GATE at 1", "GCLK/CLK", "Registers",
                                              "Gates and macro pins", "Gates (mW)", "Tree behind (mW)",
                                              "Register clock pins (mW)", "Stops (mW)"], rows))

    # List single gates
    def gate_row(row):
        return [row["gate"], row["cell"].replace("sky130_fd_sc_hd__", ""), f"{row['enable']:.4f}", f"{row['ratio']:.4f}",
                row["registers"], row["gates"] + row["macro_pins"], mw(row["power_w"]), mw(row["tree_w"]),
                mw(row["register_w"]), mw(row["stops_w"])]

    header = ["Gate", "Cell", "GATE at 1", "GCLK/CLK", "Registers", "Gates and macro pins", "Gate (mW)",
              "Tree behind (mW)", "Register clock pins (mW)", "Stops (mW)"]
    top = sorted(gates, key=lambda row: -(row["power_w"] + row["tree_w"] + row["register_w"] + row["nested_w"]))[:10]
    out.append(table("Clock gates, the ten with most power behind them", header, [gate_row(row) for row in top]))
    always_on = sorted((row for row in gates if row["ratio"] >= ALWAYS_ON), key=lambda row: -row["power_w"])
    out.append(table(f"Clock gates that pass at least {ALWAYS_ON:.0%} of their clock ({len(always_on)})", header,
                     [gate_row(row) for row in always_on]))

    # List the rarely loaded registers
    rare = sorted(results["rare"].items(), key=lambda item: -item[1]["clock_w"])
    rows = [[group, entry["flops"], root, f"{entry['q_max']:.4g}", mw(entry["clock_w"]), mw(entry["total_w"])]
            for (group, root), entry in rare]
    rows.append(["all groups", sum(entry["flops"] for _, entry in rare), "", "",
                 mw(sum(entry["clock_w"] for _, entry in rare)), mw(sum(entry["total_w"] for _, entry in rare))])
    out.append(table(f"Registers on an ungated clock with Q below {RARE_LOAD:.0%} of the clock's transitions",
                     ["Register", "Flops", "Clock", "Most Q (1/s)", "Clock pins (mW)", "Total (mW)"], rows))

    # Sum registers and logic by unit
    units = results["units"]
    rows = []
    for unit in UNITS + ("other", "physical cells"):
        entry = units[unit]
        rows.append([unit, entry["registers"], mw(entry["register_w"]), mw(entry["clock_w"]),
                     mw(entry["register_w"] - entry["clock_w"]), entry["logic"], mw(entry["logic_w"])])
    rows.append(["total", sum(units[u]["registers"] for u in units), mw(sum(units[u]["register_w"] for u in units)),
                 mw(sum(units[u]["clock_w"] for u in units)),
                 mw(sum(units[u]["register_w"] - units[u]["clock_w"] for u in units)),
                 sum(units[u]["logic"] for u in units), mw(sum(units[u]["logic_w"] for u in units))])
    out.append(table("Registers and logic by unit", ["Unit", "Registers", "Registers (mW)", "Clock pins (mW)",
                                                     "Data (mW)", "Logic cells", "Logic (mW)"], rows))
    top_groups = sorted(results["groups"].items(), key=lambda item: -item[1])[:15]
    out.append(table("Registers with their logic, the fifteen largest", ["Register", "Power (mW)"],
                     [[group, mw(watts)] for group, watts in top_groups]))

    # List the levers
    levers = results["levers"]
    hunt_logic, hunt_ports = levers["hunt"]
    gate_w, saved_now, count = levers["always_on"]
    idle_w, idle_count = levers["idle_gates"]
    data_w, data_idle_w, drivers = levers["data_gating"]
    reset_all, reset_data, reset_count = levers["reset"]
    sizing, gate_sizing = levers["sizing"]
    rows = [
        ["SRAM port clocks only in cycles that select the port", mw(levers["sram_clock"])],
        ["the same, write port clocked in read cycles too (select shares added)", mw(levers["sram_shared"])],
        ["hunt registers and logic, all of it", mw(hunt_logic)],
        ["hunt RAM port clocks in unselected cycles (in the first row too)", mw(hunt_ports)],
        [f"gates passing at least {ALWAYS_ON:.0%} ({count}), their own power", mw(gate_w)],
        ["the same gates, clock power they stop now", mw(saved_now)],
        [f"gates that stop less than they draw ({idle_count}), the difference", mw(idle_w)],
        ["clock pins of rarely loaded ungated registers", mw(levers["rare"])],
        ["ungated leaf clock buffers that drive only such registers", mw(levers["tree"])],
        [f"drivers of macro address, data and mask inputs ({drivers}), all", mw(data_w)],
        ["the same drivers, weighted by the unselected share", mw(data_idle_w)],
        [f"reset flops ({reset_count}) as plain flops, all", mw(reset_all)],
        ["reset flops in registers of 8 bits or more, spares left out", mw(reset_data)],
        ["flops above the smallest drive, clock Q and D energy", mw(sizing)],
        ["clock gates above the smallest drive", mw(gate_sizing)],
    ]
    out.append(table("Levers, the most each can recover (mW)", ["Lever", "At most"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Break down the power of a sign-off run.")
    parser.add_argument("folder", type=Path, help="sign-off output folder (with power/ and activity/)")
    parser.add_argument("netlist", type=Path, help="Verilog netlist of the layout")
    parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parent.parent / "signoff" / "m13_rx.limits.toml")
    parser.add_argument("--name", default=None, help="name for the table titles")
    parser.add_argument("--output", type=Path, help="write the tables here as well")
    args = parser.parse_args()
    try:
        results = analyse(args.folder, args.netlist, args.limits)
    except Broken as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    text = report(results, args.name or str(args.folder))
    print(text)
    if args.output:
        args.output.write_text(text)
    off = [(key, ours, expected) for key, ours, expected in results["match"] if abs(ours - expected) > TOLERANCE_MW]
    if off:
        for key, ours, expected in off:
            print(f"power_breakdown: FAIL {key} is {ours:.3f} mW, the report gives {expected:.3f} mW", file=sys.stderr)
        return 1
    progress(f"PASS every class within {TOLERANCE_MW} mW of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
