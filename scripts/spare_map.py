#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Cells that carry no logic of the design
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
ROOT = Path(__file__).resolve().parent.parent


def read_mix(path):
    """Cells of one cluster by master, the tie included, and the strong buffer."""
    text = Path(path).read_text()
    words = re.search(r"^set spare_mix \{(.*?)^\}", text, re.S | re.M).group(1).split()
    mix = Counter(words[1::2])
    mix[re.search(r"^set spare_tie (\S+)", text, re.M).group(1)] += 1
    strong = re.search(r"^set spare_strong (\S+)", text, re.M)
    return mix, strong.group(1) if strong else None


def read_components(path):
    text = Path(path).read_text()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    for part in body.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", part, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        found[match.group(1).replace("\\", "")] = (match.group(2), place)
    return found


def main():
    parser = argparse.ArgumentParser(description="Map the spare cells of a layout and hold them to their plan.")
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True, help="spare_plan.txt written by the scan stage")
    parser.add_argument("--out", required=True, help="CSV map to write")
    parser.add_argument("--synth", help="synthesized netlist; only its cells are held to the reach, and cells that the layout added are reported")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance from a logic cell to a cluster, um")
    parser.add_argument("--used", help="spare report of an ECO, whose used spares the map marks with the net each drives")
    parser.add_argument("--regions", default="line_input,ds3_engine,ds2_engine,buffer_stage,alarm,ring_node",
                        help="regions that must each hold a cluster")
    parser.add_argument("--settings", default=ROOT / "flow" / "settings.tcl", help="layout settings that give the mix")
    parser.add_argument("--strong-reach", type=float, default=150.0,
                        help="largest distance from a logic cell to a strong buffer, um")
    args = parser.parse_args()
    misses = []
    if not Path(args.settings).exists():
        print(f"spare_map: FAIL: {args.settings} is missing")
        return 1
    mix, strong = read_mix(args.settings)
    print("spare_map: mix " + ", ".join(f"{cell.replace('sky130_fd_sc_hd__', '')} {count}" for cell, count in sorted(mix.items()))
          + f"; strong buffer {strong.replace('sky130_fd_sc_hd__', '') if strong else 'none'}", flush=True)

    # Read the plan and the layout
    print(f"spare_map: reading {args.plan} and {args.def_file}", flush=True)
    plan = []
    for line in Path(args.plan).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            print(f"spare_map: FAIL: unreadable plan line '{line}'")
            return 1
        plan.append(words)
    if not plan:
        print(f"spare_map: FAIL: {args.plan} lists no spare")
        return 1
    components = read_components(args.def_file)

    # Every planned spare stands in the layout with its master
    rows = []
    clusters = defaultdict(list)
    for name, master, region in plan:
        if name not in components:
            misses.append(f"{name} ({master}) is missing")
            continue
        found, place = components[name]
        if found != master:
            misses.append(f"{name} is {found}, planned {master}")
        if not place:
            misses.append(f"{name} is not placed")
            continue
        x, y = int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0
        rows.append((name, found, x, y, place.group(4), region))
        clusters[name.split("_")[1]].append((x, y, region, found))
    extra = sorted(name for name in components if name.startswith("spare_") and name not in {row[0] for row in plan})
    if extra:
        misses.append(f"{len(extra)} spare cells are not in the plan, first {extra[0]}")

    # Reach from every logic cell to the nearest cluster centre
    synthesized = None
    if args.synth:
        if not Path(args.synth).exists():
            print(f"spare_map: FAIL: {args.synth} is missing")
            return 1
        synthesized = {name.replace("\\", "") for name in
                       re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+(\S+)\s*\(", Path(args.synth).read_text(), re.M)}
    centres = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells)) for cells in clusters.values()]
    farthest = {True: (0.0, ""), False: (0.0, "")}
    for name, (master, place) in components.items():
        if not place or name.startswith("spare_") or not master.startswith("sky130_fd_sc_hd__") or PHYSICAL.search(master):
            continue
        own = synthesized is None or name in synthesized
        x, y = int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
        if distance > farthest[own][0]:
            farthest[own] = (distance, name)
    distance, worst = farthest[True]
    print(f"spare_map: {len(rows)} spare cells in {len(clusters)} clusters; farthest logic cell {worst} at {distance:.0f} um")
    if synthesized is not None:
        print(f"spare_map: farthest cell that the layout added (buffers, repeaters, tree) {farthest[False][1]} "
              f"at {farthest[False][0]:.0f} um, not judged")
    if distance > args.reach:
        misses.append(f"{worst} lies {distance:.0f} um from the nearest cluster, over {args.reach:.0f} um")

    # Reach of the strong buffers, from each synthesized cell to the nearest one
    if strong:
        buffers = [(x, y) for _name, found, x, y, _orient, _region in rows if found == strong]
        far, worst = 0.0, ""
        for name, (master, place) in components.items():
            if (not place or name.startswith("spare_") or not master.startswith("sky130_fd_sc_hd__") or PHYSICAL.search(master)
                    or (synthesized is not None and name not in synthesized)):
                continue
            x, y = int(place.group(2)) / 1000.0, int(place.group(3)) / 1000.0
            distance = min(math.hypot(x - bx, y - by) for bx, by in buffers) if buffers else math.inf
            if distance > far:
                far, worst = distance, name
        print(f"spare_map: {len(buffers)} strong buffers; farthest logic cell {worst} at {far:.0f} um from one")
        if far > args.strong_reach:
            misses.append(f"{worst} lies {far:.0f} um from the nearest strong buffer, over {args.strong_reach:.0f} um")

    # Every cluster holds the whole mix
    shapes = Counter()
    for index, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        held = Counter(cell[3] for cell in cells)
        shapes[tuple(sorted(held.items()))] += 1
        short = {cell: count - held[cell] for cell, count in mix.items() if held[cell] < count}
        if strong and strong in short:
            misses.append(f"cluster {index} ({cells[0][2]}) holds {held[strong]} of its {mix[strong]} strong buffers "
                          f"{strong.replace('sky130_fd_sc_hd__', '')}")
            del short[strong]
        if short:
            misses.append(f"cluster {index} ({cells[0][2]}) lacks " +
                          ", ".join(f"{count} {cell.replace('sky130_fd_sc_hd__', '')}" for cell, count in sorted(short.items())))
    for shape, count in shapes.most_common():
        print(f"spare_map: {count} clusters of " + ", ".join(f"{cell.replace('sky130_fd_sc_hd__', '')} {held}" for cell, held in shape))

    # Every region holds a cluster
    regions = Counter(cells[0][2] for cells in clusters.values())
    print("spare_map: clusters by region " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))
    for region in args.regions.split(","):
        if regions[region] == 0:
            misses.append(f"region {region} holds no cluster")
    kinds = Counter(row[1].replace("sky130_fd_sc_hd__", "") for row in rows)
    print("spare_map: cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Spares that an ECO has used, with the net each now drives
    used = {}
    if args.used:
        if not Path(args.used).exists():
            print(f"spare_map: FAIL: {args.used} is missing")
            return 1
        for line in Path(args.used).read_text().splitlines():
            words = line.split(",")
            if len(words) == 8 and words[0].startswith("spare_"):
                used[words[0]] = words[7]
        unknown = sorted(name for name in used if name not in {row[0] for row in rows})
        if unknown:
            misses.append(f"{len(unknown)} used spares are not in the plan, first {unknown[0]}")
        print(f"spare_map: {len(used)} spares used by the ECO, {len(rows) - len(used)} left")

    # Write the map
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as stream:
        stream.write(f"# Generated by scripts/spare_map.py from {Path(args.def_file).name}: spare cells of m13_rx, "
                     "origin of each cell in um\n")
        stream.write("instance,cell,x_um,y_um,orientation,region" + (",drives" if args.used else "") + "\n")
        for row in sorted(rows, key=lambda row: (int(row[0].split("_")[1]), row[0])):
            mark = f",{used.get(row[0], '')}" if args.used else ""
            stream.write(f"{row[0]},{row[1]},{row[2]:.3f},{row[3]:.3f},{row[4]},{row[5]}{mark}\n")
    print(f"spare_map: wrote {out}")

    for miss in misses:
        print(f"spare_map: MISS: {miss}")
    print(f"spare_map: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
