#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Buffers added in placement and the snapping of the outline to rows move the figure by about half
# a point. A point is a tenth of the standard-cell share, so a larger miss means a wrong outline.
UTILIZATION_TOLERANCE = 1.0

# The project's own row for a utilization miss in signoff/pending
UTILIZATION_KEY = "floorplan_utilization"
PENDING = ROOT / "signoff" / "pending"

# A macro-to-edge or macro-to-macro gap below this leaves rows that get no tap
TAP_SLIVER = 14.0

BOTTOM_PORTS = ["ring_in_*", "ring_out_*", "clk", "rst_n", "ring_clk", "ring_rst_n", "test_mode", "scan_*"]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
ROLES = ["ds3_hunt", "ds2_hunt", "ds2_ctx", "ds1_ctx", "bitbuf0", "bitbuf1"]


def pending_reason(key):
    """Reason of the project's own pending row with this key, or None."""
    if not PENDING.exists():
        return None
    for line in PENDING.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            return words[1].strip() if len(words) > 1 else ""
    return None


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, with $name and $::env(NAME) substituted."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or "[" in match.group(2):
            continue
        value = match.group(2)
        if value[:1] in "{\"" and value[-1:] in "}\"":
            value = value[1:-1]
        value = re.sub(r"\$::env\((\w+)\)", lambda found: os.environ.get(found.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda found: values.get(found.group(1), found.group(0)), value)
        values[match.group(1)] = value
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    if orient in ("N", "FN", "FS", "S"):
        points = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
                  "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)]}[orient]
    else:
        points = {"W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
                  "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)]}[orient]
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    """The parts of a DEF that the floorplan is judged on, in microns."""

    def __init__(self, path, sizes, row_height):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        scale = 1.0 / self.units
        die = numbers(re.search(r"DIEAREA(.*?);", text, re.S).group(1))
        self.die = [(die[i] * scale, die[i + 1] * scale) for i in range(0, len(die), 2)]
        self.rows = []
        for row in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(value) for value in row)
            self.rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, (y + (count_y - 1) * step_y) * scale + row_height))
        self.components = {}
        self.missing_masters = set()
        for entry in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if not match:
                name, master = entry.split()[1:3]
                self.components[name.replace("\\", "")] = (master, None, None)
                continue
            name, master, _status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in sizes:
                self.missing_masters.add(master)
                continue
            width, height, _kind = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) * scale, float(y) * scale
            self.components[name] = (master, orient, (x0, y0, x0 + width, y0 + height))
        self.pins = {}
        for entry in statements(section(text, "PINS")):
            name = entry.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            special = "+ SPECIAL" in entry or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) is not None
            shapes = []
            for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not place:
                    continue
                origin_x, origin_y, orient = float(place.group(2)), float(place.group(3)), place.group(4)
                for layer, box in re.findall(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                    x0, y0, x1, y1 = transform(numbers(box), orient)
                    shapes.append((layer, ((origin_x + x0) * scale, (origin_y + y0) * scale, (origin_x + x1) * scale, (origin_y + y1) * scale)))
            self.pins[name] = (net.group(1) if net else name, special, shapes)
        self.blockages = []
        for entry in statements(section(text, "BLOCKAGES")):
            rect = numbers(re.search(r"RECT(.*)", entry, re.S).group(1))[:4]
            self.blockages.append((entry.split()[1], "+ SOFT" in entry, tuple(value * scale for value in rect)))
        self.wires = []
        for kind in ("SPECIALNETS", "NETS"):
            for entry in statements(section(text, kind)):
                net = entry.split()[1]
                for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", entry)[1:]:
                    layer = piece.split()[0]
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
                    last = None
                    for x, y in points:
                        x = last[0] if x == "*" else float(x) * scale
                        y = last[1] if y == "*" else float(y) * scale
                        if last is not None or len(points) == 1:
                            start = last or (x, y)
                            self.wires.append((kind, net, layer, (min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y))))
                        last = (x, y)


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_range(text):
    match = re.fullmatch(r"met(\d)-met(\d)", text.strip())
    return (int(match.group(1)), int(match.group(2))) if match else None


def metal_level(layer):
    match = re.fullmatch(r"met(\d)", layer)
    return int(match.group(1)) if match else None


def outline(layout, settings, check):
    """Die and core of the L, from the DEF and the flow's margins."""
    points = layout.die
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if not check.expect(len(points) == 6 and len(xs) == 3 and len(ys) == 3, f"die is not an L: {len(points)} corners"):
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    inner_x, inner_y = xs[1], ys[1]
    check.expect((inner_x, ys[2]) in points and (xs[2], inner_y) in points and (xs[2], ys[2]) not in points,
                 "die's notch is not at the top right")
    check.expect(abs(width / height - float(settings["aspect_ratio"])) < 0.01 * float(settings["aspect_ratio"]),
                 f"die aspect {width / height:.3f}, expected {settings['aspect_ratio']}")
    fraction = float(settings["notch_fraction"])
    check.expect(abs((xs[2] - inner_x) / width - fraction) < 0.01 and abs((ys[2] - inner_y) / height - fraction) < 0.01,
                 f"notch is {xs[2] - inner_x:.1f} x {ys[2] - inner_y:.1f} um, expected {fraction} of {width:.1f} x {height:.1f}")
    margin_x = int(settings["core_margin_sites"]) * float(settings["site_width"])
    margin_y = int(settings["core_margin_rows"]) * float(settings["row_height"])
    core = (xs[0] + margin_x, ys[0] + margin_y, xs[2] - margin_x, ys[2] - margin_y)
    return {
        "die": (xs[0], ys[0], xs[2], ys[2]),
        "die_inner": (inner_x, inner_y),
        "notch": (inner_x, inner_y, xs[2], ys[2]),
        "core": core,
        "inner": (inner_x - margin_x, inner_y - margin_y),
        "core_notch": (inner_x - margin_x, inner_y - margin_y, core[2], core[3]),
        "margin": (margin_x, margin_y),
    }


def inside_core(box, shape):
    core, core_notch = shape["core"], shape["core_notch"]
    within = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
    return within and not overlaps(box, core_notch)


def free_distance(box, side, shape):
    """Distance from a macro side to the core edge of the L in front of it."""
    core, (inner_x, inner_y) = shape["core"], shape["inner"]
    x0, y0, x1, y1 = box
    if side == "left":
        return x0 - core[0]
    if side == "bottom":
        return y0 - core[1]
    if side == "right":
        edges = ([core[2]] if y0 < inner_y else []) + ([inner_x] if y1 > inner_y else [])
        return min(edge - x1 for edge in edges)
    edges = ([core[3]] if x0 < inner_x else []) + ([inner_y] if x1 > inner_x else [])
    return min(edge - y1 for edge in edges)


def sides_after(orient, sides):
    flips = {"R0": {}, "MX": {"top": "bottom", "bottom": "top"}, "MY": {"left": "right", "right": "left"},
             "R180": {"top": "bottom", "bottom": "top", "left": "right", "right": "left"}}
    if orient not in flips:
        return None
    return {flips[orient].get(side, side) for side in sides}


def check_utilization(layout, settings, sizes, shape, check):
    cells = macros = spares = 0.0
    for name, (master, _orient, box) in layout.components.items():
        if box is None:
            continue
        kind = sizes[master][2]
        area = (box[2] - box[0]) * (box[3] - box[1])
        if kind.startswith("BLOCK"):
            macros += area
        elif kind.startswith("CORE") and "SPACER" not in kind:
            cells += area
            if name.startswith("spare_"):
                spares += area
    core, notch = shape["core"], shape["core_notch"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    utilization = 100.0 * (cells + macros) / core_area
    bare = 100.0 * (cells - spares + macros) / core_area
    target = 100.0 * float(settings["target_utilization"])
    print(f"check_floorplan: utilization {utilization:.2f}% on the L core of {core_area / 1e6:.3f} mm2 "
          f"(cells with taps {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2)")
    print(f"check_floorplan: spare cells {spares:.0f} um2, {100.0 * spares / max(cells, 1.0):.2f}% of the cell area; "
          f"utilization {bare:.2f}% without them")
    met = abs(utilization - target) <= UTILIZATION_TOLERANCE
    reason = pending_reason(UTILIZATION_KEY)
    if reason is None:
        check.expect(met, f"utilization {utilization:.2f}% is more than {UTILIZATION_TOLERANCE} points from {target:.0f}%")
    elif met:
        check.misses.append(f"signoff/pending lists {UTILIZATION_KEY}, but utilization {utilization:.2f}% is within "
                            f"{UTILIZATION_TOLERANCE} points of {target:.0f}%, so the row must go")
    else:
        print(f"check_floorplan: PENDING: utilization {utilization:.2f}% is more than {UTILIZATION_TOLERANCE} points "
              f"from {target:.0f}%, listed in signoff/pending as {UTILIZATION_KEY}: {reason}")


def check_notch(layout, shape, check):
    notch = shape["notch"]
    cells = [name for name, (_master, _orient, box) in layout.components.items() if box and overlaps(box, notch)]
    check.expect(not cells, f"{len(cells)} cells in the notch, first {cells[:1]}")
    rows = [row for row in layout.rows if overlaps(row, notch)]
    check.expect(not rows, f"{len(rows)} rows reach into the notch")
    wires = [(net, layer) for _kind, net, layer, box in layout.wires
             if overlaps(box, notch) or (box[0] == box[2] and box[1] == box[3] and notch[0] < box[0] < notch[2] and notch[1] < box[1] < notch[3])]
    check.expect(not wires, f"{len(wires)} wires or vias in the notch, first {wires[:1]}")
    pins = [name for name, (_net, _special, shapes) in layout.pins.items() for _layer, box in shapes if overlaps(box, notch)]
    check.expect(not pins, f"{len(pins)} pin shapes in the notch, first {pins[:1]}")


def check_pins(layout, settings, shape, check):
    levels = layer_range(settings["signal_layers"])
    die, (inner_x, inner_y) = shape["die"], shape["die_inner"]
    reach = float(settings["li_corner_reach"])
    notch_edges = set()
    signal_pins = 0
    for name, (_net, special, shapes) in sorted(layout.pins.items()):
        if special:
            check.expect(shapes and all(layer == "met5" for layer, _box in shapes), f"supply pin {name} is not on met5 alone")
            continue
        signal_pins += 1
        if not check.expect(shapes, f"pin {name} is not placed"):
            continue
        for layer, box in shapes:
            level = metal_level(layer)
            check.expect(level is not None and levels and levels[0] <= level <= levels[1], f"pin {name} is on {layer}")
        layer, box = shapes[0]
        if name.startswith("li_"):
            on_wall = box[2] == inner_x and box[1] >= inner_y and box[1] - inner_y <= reach
            on_floor = box[3] == inner_y and box[0] >= inner_x and box[0] - inner_x <= reach
            notch_edges.update(["wall"] * on_wall + ["floor"] * on_floor)
            check.expect(on_wall or on_floor, f"pin {name} is not on a notch edge within {reach:.0f} um of the inner corner")
        elif name.startswith("ds1_"):
            check.expect(box[0] == die[0], f"pin {name} is not on the left edge")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in BOTTOM_PORTS):
            check.expect(box[1] == die[1], f"pin {name} is not on the bottom edge")
        else:
            check.misses.append(f"pin {name} belongs to no interface")
    check.expect(notch_edges == {"wall", "floor"}, f"line input uses notch edges {sorted(notch_edges)}, not both")
    print(f"check_floorplan: {signal_pins} signal pins")


def check_macros(layout, settings, sizes, shape, check):
    grid = round(0.005 * layout.units)
    macros = {}
    for role in ROLES:
        pattern = settings[f"{role}_pattern"]
        found = [(name, entry) for name, entry in layout.components.items()
                 if fnmatch.fnmatchcase(name, pattern) and sizes.get(entry[0], ("", "", ""))[2].startswith("BLOCK")]
        if check.expect(len(found) == 1, f"{role}: {len(found)} macros match {pattern}"):
            macros[role] = found[0]
    unmatched = [name for name, (master, _o, _b) in layout.components.items()
                 if sizes.get(master, ("", "", ""))[2].startswith("BLOCK") and name not in {entry[0] for entry in macros.values()}]
    check.expect(not unmatched, f"macros with no zone: {unmatched}")
    for role, (name, (master, orient, box)) in macros.items():
        if not check.expect(box is not None, f"{role} {name} is not placed"):
            continue
        orient = DEF_ORIENT.get(orient, orient)
        check.expect(orient == settings[f"orient_{role}"], f"{role} is {orient}, expected {settings[f'orient_{role}']}")
        check.expect(inside_core(box, shape), f"{role} is not inside the core")
        check.expect(all(round(value * layout.units) % grid == 0 for value in box[:2]), f"{role} is off the manufacturing grid")
        for other, (other_name, (_m, _o, other_box)) in macros.items():
            if other < role and other_box and overlaps(box, other_box):
                check.misses.append(f"{role} overlaps {other}")
    if len(macros) != len(ROLES) or any(entry[1][2] is None for entry in macros.values()):
        return
    box = {role: entry[1][2] for role, entry in macros.items()}
    core, (inner_x, inner_y) = shape["core"], shape["inner"]

    # Zones
    check.expect(box["ds3_hunt"][0] >= inner_x and box["ds3_hunt"][3] <= inner_y, "ds3_hunt is not in the bottom arm under the notch")
    check.expect(box["ds3_hunt"][1] - core[1] < (inner_y - core[1]) / 2, "ds3_hunt is not low in the bottom arm")
    check.expect(box["ds2_hunt"][2] <= inner_x and box["ds2_hunt"][3] <= inner_y, "ds2_hunt is not in the bottom arm left of the inner corner")
    check.expect(box["ds2_ctx"][1] >= inner_y and box["ds2_ctx"][2] <= inner_x, "ds2_ctx is not in the upper arm")
    check.expect(box["ds2_hunt"][0] < box["ds2_ctx"][2] and box["ds2_ctx"][0] < box["ds2_hunt"][2], "ds2_hunt and ds2_ctx do not face each other")
    column = settings["ds1_column"].split()
    for role in column:
        channel = box[role][0] - core[0]
        check.expect(float(settings["ds1_channel_min"]) <= channel <= float(settings["ds1_channel_max"]),
                     f"{role} leaves a {channel:.1f} um output channel on the left")
    spans = sorted((box[role][1], box[role][3]) for role in column)
    check.expect(all(first[1] <= second[0] for first, second in zip(spans, spans[1:])), "DS1 column macros are not stacked")

    # Channels on every side
    logic = settings["logic_sides"].split()
    need = {}
    for role in ROLES:
        sides = sides_after(settings[f"orient_{role}"], logic)
        if not check.expect(sides is not None, f"{role}: orientation {settings[f'orient_{role}']} is not handled"):
            return
        need[role] = {side: float(settings["logic_channel"] if side in sides else settings["escape_channel"])
                      for side in ("left", "right", "bottom", "top")}
    opposite = {"left": "right", "right": "left", "bottom": "top", "top": "bottom"}
    for role in ROLES:
        x0, y0, x1, y1 = box[role]
        for side, required in need[role].items():
            gap = free_distance(box[role], side, shape)
            facing = "the core edge"
            flush_allowed = required == float(settings["escape_channel"]) and min(shape["margin"]) >= required
            for other in ROLES:
                if other == role:
                    continue
                ox0, oy0, ox1, oy1 = box[other]
                across = (oy0 < y1 and y0 < oy1) if side in ("left", "right") else (ox0 < x1 and x0 < ox1)
                distance = {"left": x0 - ox1, "right": ox0 - x1, "bottom": y0 - oy1, "top": oy0 - y1}[side]
                if across and distance >= 0 and distance < gap:
                    gap, facing = distance, other
                    total = required + need[other][opposite[side]]
                    check.expect(distance >= total, f"{role} {side} side has {distance:.1f} um to {other}, needs {total:.0f}")
            if facing == "the core edge":
                if gap == 0:
                    check.expect(flush_allowed, f"{role} {side} side is flush with the core edge but faces logic")
                else:
                    check.expect(gap >= required, f"{role} {side} side has {gap:.1f} um to the core edge, needs {required:.0f}")
            check.expect(gap == 0 or gap >= TAP_SLIVER, f"{role} {side} side leaves a {gap:.1f} um sliver")
    print("check_floorplan: " + ", ".join(f"{role} {settings[f'orient_{role}']} at ({box[role][0]:.1f}, {box[role][1]:.1f})" for role in ROLES))


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "clock": fields.get("clock"), "in": fields.get("in"),
                           "out": fields.get("out"), "length": int(fields.get("length", -1)), "flops": []})
        elif chains and len(words) == 1:
            chains[-1]["flops"].append(words[0])
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    return chains


def check_scan(layout, settings, path, check):
    if not check.expect(Path(path).exists(), f"{path} is missing"):
        return
    try:
        chains = read_chains(path)
    except ValueError as fault:
        check.misses.append(str(fault))
        return
    clk_chains = int(settings["scan_clk_chains"])
    ring_chain = int(settings["scan_ring_chain"])
    check.expect([chain["index"] for chain in chains] == list(range(clk_chains + 1)),
                 f"chains {[chain['index'] for chain in chains]}, expected 0 to {clk_chains}")
    seen = set()
    for chain in chains:
        index = chain["index"]
        check.expect(chain["length"] == len(chain["flops"]), f"chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
        check.expect(chain["in"] == f"{settings['scan_in_port']}[{index}]" and chain["out"] == f"{settings['scan_out_port']}[{index}]",
                     f"chain {index} runs from {chain['in']} to {chain['out']}")
        check.expect(chain["clock"] == ("ring_clk" if index == ring_chain else "clk"), f"chain {index} is on clock {chain['clock']}")
        check.expect(chain["flops"], f"chain {index} is empty")
        if chain["flops"]:
            check.expect(not fnmatch.fnmatchcase(chain["flops"][-1], settings["scan_sync_stage"]),
                         f"chain {index} ends on a synchronizer's first stage {chain['flops'][-1]}")
        for flop in chain["flops"]:
            check.expect(flop not in seen, f"{flop} is on two chains")
            seen.add(flop)
            master = layout.components.get(flop, ("",))[0]
            check.expect(re.match(r"sky130_fd_sc_hd__se?df", master), f"{flop} on chain {index} is no scan flop in the layout ({master})")
    lengths = [len(chain["flops"]) for chain in chains if chain["index"] != ring_chain]
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"clk chains hold {min(lengths)} to {max(lengths)} flops")
    flops = {name for name, (master, _o, _b) in layout.components.items() if re.match(r"sky130_fd_sc_hd__s?e?df", master)}
    plain = sorted(name for name in flops if not re.match(r"sky130_fd_sc_hd__se?df", layout.components[name][0]))
    check.expect(not plain, f"{len(plain)} flops have no scan twin, first {plain[:1]}")
    unchained = sorted(flops - seen)
    check.expect(not unchained, f"{len(unchained)} flops are on no chain, first {unchained[:1]}")
    print(f"check_floorplan: {len(chains)} chains, clk lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
          f"ring_clk {len(chains[ring_chain]['flops']) if len(chains) > ring_chain else 0}")


def check_layers(layout, settings, check):
    for key in ("signal_layers", "clock_layers"):
        levels = layer_range(settings.get(key, ""))
        check.expect(levels is not None and 1 <= levels[0] <= levels[1] <= 4, f"{key} {settings.get(key)} is not within met1 to met4")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        level = metal_level(settings.get(key, ""))
        check.expect(level is not None and 1 <= level <= 4, f"{key} {settings.get(key)} is not within met1 to met4")
    supplies = {settings["power_net"], settings["ground_net"]}
    high = sorted({net for kind, net, layer, _box in layout.wires if layer == "met5" and (kind == "NETS" or net not in supplies)})
    check.expect(not high, f"signal nets on met5: {high[:3]}")
    check.expect(any(layer == "met5" for kind, _net, layer, _box in layout.wires if kind == "SPECIALNETS"), "no met5 straps")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build/pnr/3_place.def"))
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--chains", help="scan chain file; default scan_chains.txt beside the DEF")
    args = parser.parse_args()
    chains = args.chains or str(Path(args.def_file).parent / "scan_chains.txt")
    check = Check()

    for path in (args.def_file, args.settings):
        if not Path(path).exists():
            print(f"check_floorplan: FAIL: {path} is missing")
            return 1
    print(f"check_floorplan: reading {args.settings}")
    settings = read_settings(args.settings)
    needed = ["tech_lef", "cell_lef", "sram_dir", "sram_masters", "aspect_ratio", "notch_fraction", "target_utilization",
              "signal_layers", "ds1_column", "logic_sides", "ds1_channel_min", "ds1_channel_max"]
    absent = [key for key in needed if key not in settings]
    if absent:
        print(f"check_floorplan: FAIL: settings lack {absent}")
        return 1
    lefs = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{master}.lef" for master in settings["sram_masters"].split()]
    for lef in lefs:
        if not Path(lef).exists():
            print(f"check_floorplan: FAIL: {lef} is missing")
            return 1
    sizes = lef_sizes(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    layout = Layout(args.def_file, sizes, float(settings["row_height"]))
    check.expect(not layout.missing_masters, f"masters with no LEF: {sorted(layout.missing_masters)[:3]}")

    steps = [("outline", None)]
    shape = outline(layout, settings, check)
    if shape:
        steps = [
            ("utilization", lambda: check_utilization(layout, settings, sizes, shape, check)),
            ("notch", lambda: check_notch(layout, shape, check)),
            ("pins", lambda: check_pins(layout, settings, shape, check)),
            ("macros", lambda: check_macros(layout, settings, sizes, shape, check)),
            ("scan chains", lambda: check_scan(layout, settings, chains, check)),
            ("layers", lambda: check_layers(layout, settings, check)),
        ]
        for name, step in steps:
            before = len(check.misses)
            step()
            print(f"check_floorplan: {name}: {'ok' if len(check.misses) == before else 'MISS'}", flush=True)
    for miss in check.misses:
        print(f"check_floorplan: MISS: {miss}")
    print(f"check_floorplan: {'FAIL' if check.misses else 'PASS'} ({len(check.misses)} misses)")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
