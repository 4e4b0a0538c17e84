#!/usr/bin/env python3
"""Spare demand of an ECO"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
UNITS = {"u_line_input": "line_input", "u_ds3_engine": "ds3_engine", "u_ds2_engine": "ds2_engine",
         "u_buffer_stage": "buffer_stage", "u_alarm": "alarm", "u_ring_node": "ring_node", "u_config": "config"}
REQUIRED = ["line_input", "ds3_engine", "ds2_engine", "buffer_stage", "alarm", "ring_node"]
STRONG = "buf_4"


def read_report(path):
    """Used spares as (cell, region, x, y, output net) and new cells as (cell, x, y, net)."""
    text = Path(path).read_text()
    used, added = [], []
    for line in text.splitlines():
        words = line.split(",")
        if len(words) == 8 and words[0].startswith("spare_"):
            used.append((words[1], words[3], float(words[4]), float(words[5]), words[7]))
        elif len(words) >= 6 and words[1].startswith("buf_") and not words[0].startswith("cell"):
            added.append((words[1], float(words[3]), float(words[4]), words[5]))
    return used, added


def read_layout(path):
    """Places of components, port pin centres, and the instances on each net of interest."""
    text = Path(path).read_text()
    components = {}
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    ports = []
    if "\nPINS " in text:
        pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
        for part in pins.split(";"):
            if "USE POWER" in part or "USE GROUND" in part:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            if place:
                ports.append((int(place.group(1)) / 1000, int(place.group(2)) / 1000))
    nets = {}
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    for part in re.split(r"\n\s*-\s", text[start:end])[1:]:
        head = part.split(None, 1)
        name = head[0].replace("\\", "")
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part.split("+ ROUTED")[0].split("+ USE")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members if inst != "PIN"]
    return components, ports, nets


def unit_of(name):
    for prefix, unit in UNITS.items():
        if name.startswith(prefix + "."):
            return unit
    return "other"


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def plan_clusters(targets, bin_size, reach):
    """Cluster centres and regions as the scan stage plans them, for every target within reach."""
    tally = defaultdict(list)
    for index, (x, y, _unit) in enumerate(targets):
        tally[(int(x / bin_size), int(y / bin_size))].append(index)
    densest = max(tally.values(), key=len)
    centres = [centre([targets[index] for index in densest])]
    nearest = [math.inf] * len(targets)
    while True:
        cx, cy = centres[-1]
        far, worst = -1.0, 0
        for index, (x, y, _unit) in enumerate(targets):
            distance = min(nearest[index], math.hypot(x - cx, y - cy))
            nearest[index] = distance
            if distance > far:
                far, worst = distance, index
        if far <= reach:
            break
        wx, wy, _unit = targets[worst]
        group = [target for index, target in enumerate(targets)
                 if nearest[index] > reach and math.hypot(target[0] - wx, target[1] - wy) <= reach]
        centres.append(centre(group or [targets[worst]]))

    # Name each centre's region by its votes and give a unit without one a centre of its own
    planned = []
    for cx, cy in centres:
        votes = Counter(unit for x, y, unit in targets
                        if unit not in ("other", "port") and math.hypot(x - cx, y - cy) <= reach)
        planned.append((cx, cy, votes.most_common(1)[0][0] if votes else "other"))
    for region in REQUIRED:
        if region not in {entry[2] for entry in planned}:
            planned.append((*centre([target for target in targets if target[2] == region]), region))
    return planned


def match(demand, slots, reach):
    """Largest assignment of demand points to slots of a type they take, each slot used once."""
    options = []
    for kind, x, y in demand:
        near = [(math.hypot(x - sx, y - sy), index) for index, (skind, sx, sy) in enumerate(slots)
                if skind in kind and math.hypot(x - sx, y - sy) <= reach]
        options.append([index for _distance, index in sorted(near)])
    owner = {}

    def augment(item, seen):
        for index in options[item]:
            if index in seen:
                continue
            seen.add(index)
            if index not in owner or augment(owner[index], seen):
                owner[index] = item
                return True
        return False

    sys.setrecursionlimit(10000)
    matched = sum(1 for item in range(len(demand)) if augment(item, set()))
    missed = Counter(demand[item][0][0] for item in range(len(demand)) if item not in owner.values())
    return matched, missed


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO took from the spares and try mixes and reaches on its layout.")
    parser.add_argument("report", help="spare report of the ECO")
    parser.add_argument("def_file", help="layout of the ECO, with the base spares in place")
    parser.add_argument("--reach", type=float, default=150.0, help="distance within which a patch cell must find its spare, um")
    parser.add_argument("--bin", type=float, default=200.0, help="bin of the first cluster, um")
    parser.add_argument("--plan-reach", type=float, nargs="+", default=[122.0], help="planning reaches to try, um")
    parser.add_argument("--mix", action="append", default=[],
                        help="per-cluster counts to try, as type=count pairs joined by commas (one of every other type)")
    args = parser.parse_args()

    # Read the ECO
    print(f"spare_demand: reading {args.report} and {args.def_file}", flush=True)
    used, added = read_report(args.report)
    components, ports, nets = read_layout(args.def_file)
    print(f"spare_demand: {len(used)} used spares, {len(added)} new cells", flush=True)

    # Base clusters of the layout
    members = defaultdict(list)
    for name, (master, x, y) in components.items():
        found = re.match(r"spare_(\d+)_", name)
        if found:
            members[int(found.group(1))].append((x, y))
    base = {index: centre(points) for index, points in members.items()}
    regions = {}
    for cell, region, x, y, _net in used:
        index = min(base, key=lambda key: math.hypot(base[key][0] - x, base[key][1] - y))
        regions[index] = region

    # Demand by type and region, the new cells by their nearest cluster
    demand = Counter((cell, region) for cell, region, _x, _y, _net in used)
    for cell, x, y, _net in added:
        index = min(base, key=lambda key: math.hypot(base[key][0] - x, base[key][1] - y))
        demand[(cell, regions.get(index, "unused region"))] += 1
    kinds = sorted({cell for cell, _region in demand})
    names = sorted({region for _cell, region in demand})
    print("spare_demand: demand by type and region")
    print("  " + "type".ljust(10) + "".join(name.rjust(14) for name in names) + "total".rjust(8))
    for kind in kinds:
        row = [demand[(kind, name)] for name in names]
        print("  " + kind.ljust(10) + "".join(str(count).rjust(14) for count in row) + str(sum(row)).rjust(8))

    # Output net of each used spare with the new buffers on it, against the spare's reach
    driven = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("eco_buf") and pin == "X":
                driven[inst] = name
    spans = defaultdict(list)
    for cell, _region, x, y, net in used:
        pending, pins = [net], []
        while pending:
            current = pending.pop()
            for inst, pin in nets.get(current, []):
                if inst.startswith("eco_buf") and pin == "A" and inst in driven:
                    pending.append(driven.pop(inst))
                elif inst in components:
                    pins.append(components[inst][1:])
        if len(pins) > 1:
            xs, ys = [pin[0] for pin in pins], [pin[1] for pin in pins]
            spans[cell].append(max(xs) - min(xs) + max(ys) - min(ys))
    print("spare_demand: output nets of the used spares with the new buffers on them, half-perimeter in um")
    for kind, values in sorted(spans.items()):
        values.sort()
        print(f"  {kind:16s} {len(values):3d} nets, median {values[len(values) // 2]:4.0f}, longest {values[-1]:4.0f}")

    # Distance of each new cell to the nearest base cluster
    distances = sorted(min(math.hypot(cx - x, cy - y) for cx, cy in base.values()) for _cell, x, y, _net in added)
    print(f"spare_demand: new cells to the nearest of {len(base)} base clusters: median {distances[len(distances) // 2]:.0f} um, "
          f"nine tenths within {distances[int(0.9 * len(distances))]:.0f} um, farthest {distances[-1]:.0f} um")
    crowd = Counter(min(base, key=lambda key: math.hypot(base[key][0] - x, base[key][1] - y)) for _c, x, y, _n in added)
    print(f"spare_demand: new cells per nearest base cluster, most first: {sorted(crowd.values(), reverse=True)[:12]}")

    # Patch cells as demand points; a buffer takes its own type or a stronger one
    points = [((cell,) if cell != "buf_2" else ("buf_2", STRONG), x, y) for cell, _r, x, y, _n in used]
    points += [((STRONG,), x, y) for _cell, x, y, _n in added]
    mixes = [dict(pair.split("=") for pair in text.split(",")) for text in args.mix] or [{}]
    single = ["inv_2", "nand2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "buf_2", "sdfrtp_1"]

    # Try each mix on the base clusters and on clusters planned again at each reach
    targets = [(x, y, unit_of(name)) for name, (master, x, y) in components.items()
               if master.startswith(PREFIX) and not PHYSICAL.search(master)
               and not name.startswith("spare_") and not name.startswith("eco_")]
    targets += [(x, y, "port") for x, y in ports]
    layouts = [("base", list(base.values()))]
    for reach in args.plan_reach:
        planned = plan_clusters(targets, args.bin, reach)
        layouts.append((f"reach {reach:.0f}", [(x, y) for x, y, _region in planned]))
        print(f"spare_demand: planned at {reach:.0f} um over {len(targets)} cells and ports: {len(planned)} clusters", flush=True)
    print(f"spare_demand: patch cells without a spare of their type within {args.reach:.0f} um")
    for mix in mixes:
        counts = {cell: 1 for cell in single}
        counts.update({cell: int(count) for cell, count in mix.items()})
        label = ", ".join(f"{cell} {count}" for cell, count in mix.items()) or "one of each"
        for name, centres in layouts:
            slots = [(cell, x, y) for x, y in centres for cell, count in counts.items() for _copy in range(count)]
            matched, missed = match(points, slots, args.reach)
            misses = ", ".join(f"{cell} {count}" for cell, count in sorted(missed.items())) or "none"
            print(f"  {label:32s} {name:10s} {len(centres):3d} clusters: {len(points) - matched:3d} without ({misses})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
