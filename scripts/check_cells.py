#!/usr/bin/env python3
# Instances outside the approved cell list

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}
MACRO = re.compile(r"sky130_sram_\w+$")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(.*\)$", re.S)


def statements(text):
    """Split a structural netlist into (module, statement) pairs."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    module = None
    for chunk in re.split(r"(\bendmodule\b|;)", text):
        chunk = chunk.strip()
        if not chunk or chunk == ";":
            continue
        if chunk == "endmodule":
            module = None
            continue
        head = re.match(r"module\s+(\\\S+|\w+)", chunk)
        if head:
            module = head.group(1)
            yield module, None
            continue
        yield module, chunk


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="build/kit/approved.txt")
    args = parser.parse_args()

    approved = set(Path(args.approved).read_text().split())
    if not approved:
        sys.exit(f"check_cells: {args.approved} is empty")
    print(f"check_cells: {len(approved)} approved cells from {args.approved}")

    # collect modules and instances
    modules, instances, unparsed = set(), [], []
    for module, statement in statements(Path(args.netlist).read_text()):
        if statement is None:
            modules.add(module)
            continue
        if module is None:
            unparsed.append(statement)
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement)
            continue
        instances.append((module, match.group(1), match.group(3)))

    if unparsed:
        for statement in unparsed[:10]:
            print(f"check_cells: unparsed: {' '.join(statement.split())[:120]}")
        sys.exit(f"check_cells: FAIL, {len(unparsed)} statements not understood in {args.netlist}")
    if not instances:
        sys.exit(f"check_cells: FAIL, no instance found in {args.netlist}")

    # judge every library cell
    outside = Counter()
    macros = 0
    for module, cell, name in instances:
        if cell in modules:
            continue
        if MACRO.match(cell):
            macros += 1
        elif cell not in approved:
            outside[cell] += 1
            print(f"check_cells: {module}.{name} is {cell}, which is not approved")
    cells = sum(1 for _, cell, _ in instances if cell not in modules)
    print(f"check_cells: {cells} cell instances ({macros} macros) in {len(modules)} modules")
    for cell, count in outside.most_common():
        print(f"check_cells: {count:6d} x {cell}")
    print(f"check_cells: instances outside the approved list: {sum(outside.values())}")
    if outside:
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
