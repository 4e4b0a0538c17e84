#!/usr/bin/env python3
# Yield-approved cell list

import argparse
import glob
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
GROUND_RAILS = {"VGND"}
POWER_RAILS = {"VPWR", "KAPWR", "VPWRIN", "LOWLVPWR"}
MAX_STACK = 3
DELAY_CELLS_KEPT = 2
BRACE = re.compile(r"[{}]")


def read_spice(paths):
    """Return {cell: (ports, [(kind, d, g, s) or ('inst', subckt, nets)])}."""
    cells = {}
    for path in paths:
        lines = []
        for raw in Path(path).read_text().splitlines():
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
        current = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            head = words[0].lower()
            if head == ".subckt":
                current = words[1]
                cells[current] = (words[2:], [])
            elif head == ".ends":
                current = None
            elif current and head.startswith("x"):
                nets = [word for word in words[1:] if "=" not in word]
                model = nets[-1]
                if "fet" in model:
                    kind = "p" if "pfet" in model else "n"
                    cells[current][1].append((kind, nets[0], nets[1], nets[2]))
                elif model.startswith("sky130_fd_sc_hd__"):
                    cells[current][1].append(("inst", model, nets[:-1]))
                elif not re.search(r"res|diode|cap", model):
                    sys.exit(f"cell_list: unknown device {model} in {current}")
            elif current:
                sys.exit(f"cell_list: unparsed line in {current}: {line}")
    return cells


def flatten(cells, name, prefix="", mapping=None):
    ports, devices = cells[name]
    mapping = mapping or {port: port for port in ports}

    def net(n):
        return mapping.get(n, prefix + n)

    flat = []
    for device in devices:
        if device[0] == "inst":
            _, sub, nets = device
            sub_map = dict(zip(cells[sub][0], [net(n) for n in nets]))
            flat += flatten(cells, sub, prefix + sub + "/", sub_map)
        else:
            kind, drain, gate, source = device
            flat.append((kind, net(drain), net(gate), net(source)))
    return flat


def longest_stack(ports, devices):
    """Longest series chain of like devices from a rail, through nodes that only those chains touch."""
    gates = {gate for _, _, gate, _ in devices}
    touching = {}
    for kind, drain, _, source in devices:
        touching.setdefault(drain, set()).add(kind)
        touching.setdefault(source, set()).add(kind)

    def inner(node, kind):
        return (node not in ports and node not in gates
                and touching[node] == {kind})

    best = 0
    for kind, rails in (("n", GROUND_RAILS), ("p", POWER_RAILS)):
        links = {}
        for device_kind, drain, _, source in devices:
            if device_kind == kind and drain != source:
                links.setdefault(drain, set()).add(source)
                links.setdefault(source, set()).add(drain)

        def walk(node, seen):
            deepest = 0
            for other in links.get(node, ()):
                if other in seen or other in rails:
                    continue
                depth = 1 + (walk(other, seen | {other}) if inner(other, kind) else 0)
                deepest = max(deepest, depth)
            return deepest

        for rail in rails & set(links):
            best = max(best, walk(rail, {rail}))
    return best


def read_liberty(path):
    """Return {cell: text of its group} from one Liberty file."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        cells[match.group(1)] = text[match.end():brace.start()]
    return cells


def table_point(group, table, row=2, column=2):
    """One entry of a delay table, at input slew index_1[row] and load index_2[column]."""
    match = re.search(table + r'\s*\("[^"]*"\)\s*\{.*?values\s*\((.*?)\);', group, re.S)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return float(rows[row].split(",")[column])


def output_function(group):
    functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', group)
    return functions[0].replace(" ", "") if len(functions) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    library = Path(args.pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # read the kit
    print(f"cell_list: reading {library}")
    liberty = read_liberty(library / "lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    spice = read_spice(sorted(glob.glob(str(library / "spice/*.spice"))))
    lef_cells = set()
    for lef in sorted(glob.glob(str(library / "lef/*.lef"))):
        lef_cells |= set(re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M))
    every = sorted(set(liberty) | lef_cells)
    print(f"cell_list: {len(liberty)} Liberty cells, {len(lef_cells)} LEF macros, "
          f"{len(spice)} transistor netlists, {len(every)} cells in all")

    missing = [cell for cell in every if cell not in spice]
    if missing:
        sys.exit(f"cell_list: no transistor netlist for {' '.join(missing)}")

    stacks = {cell: longest_stack(spice[cell][0], flatten(spice, cell)) for cell in every}

    # guard the walker against a change of netlist format
    expected = {PREFIX + "nand4_1": 4, PREFIX + "nor4_1": 4, PREFIX + "nand3_1": 3,
                PREFIX + "a2111oi_1": 4, PREFIX + "inv_1": 1}
    for cell, depth in expected.items():
        if stacks[cell] != depth:
            sys.exit(f"cell_list: {cell} walks to a stack of {stacks[cell]}, expected {depth}")

    rules = {}

    # four devices in series to a rail
    rules["stack"] = {cell: f"{stacks[cell]} devices in series to a rail"
                      for cell in every if stacks[cell] > MAX_STACK}

    # latches other than the integrated clock gates
    rules["latch"] = {cell: "latch" for cell, group in liberty.items()
                      if re.search(r"\blatch\s*\(", group)
                      and "clock_gating_integrated_cell" not in group}

    # clock buffers and inverters of drive 1
    rules["clock_drive_1"] = {cell: f"clock {'inverter' if output_function(group) == '(!A)' else 'buffer'} of drive 1"
                              for cell, group in liberty.items()
                              if "clk" in cell.split("__")[1] and cell.endswith("_1")
                              and output_function(group) in ("(A)", "(!A)")}

    # delay cells past the two shortest
    # Rank only the delay cells that the other rules leave, so that exactly two stay on the list
    # whichever point of the delay table is read (clkdlybuf4s15_1 ranks second at the smallest).
    delay = {}
    for cell, group in liberty.items():
        if re.match(r"(clkdlybuf|dlygate|dlymetal)", cell.split("__")[1]):
            delay[cell] = (table_point(group, "cell_rise") + table_point(group, "cell_fall")) / 2
    others = set().union(*rules.values())
    ranked = sorted((cell for cell in delay if cell not in others), key=delay.get)
    rules["delay"] = {cell: f"delay cell, {delay[cell]:.3f} ns, rank {rank + 1} of {len(ranked)}"
                      for rank, cell in enumerate(ranked) if rank >= DELAY_CELLS_KEPT}
    kept = ", ".join(f"{cell} ({delay[cell]:.3f} ns)" for cell in ranked[:DELAY_CELLS_KEPT])
    print(f"cell_list: delay cells kept, by mean delay at 0.079 ns slew and 4.4 fF at ss_100C_1v60: {kept}")

    # report each rule
    removed = {}
    for rule, found in rules.items():
        if not found:
            sys.exit(f"cell_list: rule {rule} removes no cell, so the library is not what the rule expects")
        print(f"cell_list: rule {rule} removes {len(found)} cells")
        for cell in sorted(found):
            print(f"    {cell:40s} {found[cell]}")
            removed.setdefault(cell, rule)
    approved = [cell for cell in every if cell not in removed]

    # write the forms the stages read
    names = sorted(removed)
    (out / "dont_use.txt").write_text("".join(name + "\n" for name in names))
    (out / "dont_use.tcl").write_text("set dont_use_cells {\n" + "".join(f"    {n}\n" for n in names) + "}\n")
    (out / "dont_use.mk").write_text("DONT_USE_CELLS += \\\n" + " \\\n".join(f"    {n}" for n in names) + "\n")
    (out / "approved.txt").write_text("".join(name + "\n" for name in approved))
    print(f"cell_list: {len(names)} cells removed, {len(approved)} approved; lists in {out}")


if __name__ == "__main__":
    main()
