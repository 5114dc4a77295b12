#!/usr/bin/env python3
# Macro cells and supply labels of a hand-off GDS

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

MACROS = re.compile(r"^(RM_IHPSG13_1P_\d+x\d+_\w+|tia_channel)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
SUPPLY = re.compile(r"^\s*inout\s+(\w+)\s*;", re.MULTILINE)
SUPPLY_NAMES = ("VDD", "VSS", "IOVDD", "IOVSS")


def netlist_facts(path, top):
    """Return the macro instances of the top module by master, and the top's supply ports."""
    with open(path) as handle:
        text = handle.read()
    for name, _, body in MODULE.findall(text):
        if name != top:
            continue
        macros = Counter(master for master, _ in INSTANCE.findall(body) if MACROS.match(master))
        supplies = [port for port in SUPPLY.findall(body) if port in SUPPLY_NAMES]
        return macros, supplies
    raise SystemExit(f"gds: {path} has no module {top}")


def count_children(cell):
    counts = Counter()
    for inst in cell.each_inst():
        counts[inst.cell.name] += inst.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check that macros stay cells and supplies carry labels.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist with supply pins")
    parser.add_argument("--finished", action="store_true", help="the GDS must hold a seal ring and fill")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"gds: FAIL  {text}")

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise SystemExit(f"gds: FAIL  the top cells are {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    children = count_children(top)
    print(f"gds: {arguments.gds}: top cell {arguments.top}, {len(children)} child cells, "
          f"{sum(children.values())} instances")

    # Compare the macro cells with the netlist
    # A flattened macro leaves no cell of its name, and a macro without a layout leaves an empty one.
    macros, supplies = netlist_facts(arguments.netlist, arguments.top)
    if not macros:
        fail(f"{arguments.netlist} holds no macro in {arguments.top}")
    for master, count in sorted(macros.items()):
        cell = layout.cell(master)
        if cell is None:
            fail(f"{master} is not a cell of the GDS (flattened or missing)")
            continue
        if children[master] != count:
            fail(f"{master} is placed {children[master]} times in {arguments.top}, the netlist has {count}")
            continue
        if cell.bbox().empty() or cell.is_empty():
            fail(f"{master} is an empty cell")
            continue
        inner = {name: number for name, number in count_children(cell).items() if MACROS.match(name)}
        text = ", ".join(f"{number} x {name}" for name, number in sorted(inner.items()))
        print(f"gds: pass  {master}: a cell, placed {count} times" + (f", holding {text}" if text else ""))

    # Check the supply labels of the top cell
    # Each supply port of the netlist needs a text of its name in the top cell, as the database's pins give them.
    labels = Counter()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels[shape.text.string] += 1
    print("gds: supply labels in the top cell: " +
          (", ".join(f"{name} {labels[name]}" for name in SUPPLY_NAMES if labels[name]) or "none"))
    if not supplies:
        print(f"gds: note  {arguments.top} has no supply port in {arguments.netlist}, so no supply label is required")
    for port in supplies:
        if labels[port] == 0:
            fail(f"the supply port {port} has no label in the top cell")
        else:
            print(f"gds: pass  supply port {port}: {labels[port]} labels")

    # Check the seal ring and the fill
    if arguments.finished:
        seal = [name for name in children if name.startswith("sealring")]
        fill = sum(number for name, number in children.items() if name.startswith("fill_"))
        if not seal:
            fail("no seal ring cell in the top cell")
        else:
            print(f"gds: pass  seal ring {', '.join(seal)}")
        if fill == 0:
            fail("no fill cell in the top cell")
        else:
            print(f"gds: pass  {fill} fill cells")

    if failures:
        print(f"gds: {len(failures)} findings")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
