#!/usr/bin/env python3
# Synthesized size by unit

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from fractions import Fraction

KINDS = (
    ("buffer", r"sg13g2_(buf_\d+|tiehi|tielo)"),
    ("register", r"sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?)_\d+"),
    ("clock gate", r"sg13g2_s?lgcp_\d+"),
    ("gate", r"sg13g2_(inv|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|a21oi?|a221oi|a22oi|o21ai|mux[24]"
             r"|dlygate4sd[123]|ebufn|einvn)_\d+"),
    ("macro", r"RM_IHPSG13_\w+"),
    ("pad", r"sg13g2_IOPad\w+"),
    ("block", r"tia_channel"),
)
ANONYMOUS = re.compile(r"^_\d+_$")
DONE = object()
SINK_LABELS = {"pad": "(pads)", "block": "(block inputs)"}


class SizeError(Exception):
    pass


def say(level, text):
    print(f"sizes: {level}: {text}", flush=True)


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, cell_type):
            return kind
    raise SizeError(f"unknown cell kind {cell_type}")


def read_groups(path, level):
    with open(path, "rb") as handle:
        groups = tomllib.load(handle)
    if level not in groups:
        raise SizeError(f"{path} has no table for {level}")
    settings = groups[level]
    for key in ("separator", "depth", "macros", "rows"):
        if key not in settings:
            raise SizeError(f"{path}: {level} has no {key}")
    if settings["macros"] not in ("counted", "left out"):
        raise SizeError(f"{path}: {level} macros is '{settings['macros']}', not 'counted' or 'left out'")
    row_of = {}
    for row in settings["rows"]:
        if not isinstance(row.get("name"), str) or not isinstance(row.get("units"), list):
            raise SizeError(f"{path}: a row of {level} lacks a name or a list of units")
        for unit in row["units"]:
            if unit in row_of:
                raise SizeError(f"{path}: {unit} is in both '{row_of[unit]}' and '{row['name']}'")
            row_of[unit] = row["name"]
    return settings, row_of


def read_flow_counts(path, level):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            channel = re.fullmatch(r"(\S+) cells (\d+) \(of which (\d+) macros\), buffers and ties left out: (\d+)", line)
            chip = re.fullmatch(r"(\S+) synthesized cells without buffers and ties: (\d+)", line)
            registers = re.fullmatch(r"of which flops and latches: (\d+)", line)
            left_out = re.fullmatch(r"left out: (.+)", line)
            if channel:
                counts.update(level=channel[1], cells=int(channel[2]), macros=int(channel[3]), buffers=int(channel[4]))
            elif chip:
                counts.update(level=chip[1], cells=int(chip[2]))
            elif registers:
                counts["registers"] = int(registers[1])
            elif left_out:
                entries = [entry.rsplit(" ", 1) for entry in left_out[1].split(", ")]
                if any(len(entry) != 2 or not entry[1].isdigit() for entry in entries):
                    raise SizeError(f"{path}:{number}: cannot read '{line}'")
                counts["left out"] = {cell: int(count) for cell, count in entries}
            elif line:
                raise SizeError(f"{path}:{number}: cannot read '{line}'")
    if counts.get("level") != level or "cells" not in counts:
        raise SizeError(f"{path} gives no cell count for {level}")
    return counts


def read_netlist(path, level):
    with open(path) as handle:
        design = json.load(handle)
    if level not in design.get("modules", {}):
        raise SizeError(f"{path} has no module {level}")
    return design["modules"][level]


class Attribution:
    def __init__(self, module, separator, depth):
        self.module = module
        self.cells = module["cells"]
        self.separator = separator
        self.depth = depth
        self.kinds = {}
        for name, cell in self.cells.items():
            try:
                self.kinds[name] = kind_of(cell["type"])
            except SizeError as error:
                raise SizeError(f"{error} at {name}")
        self.net_names = None

    def scope_unit(self, name):
        path = name.lstrip("\\").split("$", 1)[0]
        scopes = path.split(self.separator)[:-1]
        return self.separator.join(scopes[: self.depth]) if scopes else "(top)"

    def unit_of(self, name):
        if not ANONYMOUS.match(name):
            return self.scope_unit(name)

        # Name an anonymous register by the named nets on its outputs
        if self.net_names is None:
            self.net_names = defaultdict(list)
            for net, info in self.module["netnames"].items():
                if not info.get("hide_name") and not ANONYMOUS.match(net):
                    for bit in info["bits"]:
                        self.net_names[bit].append(net)
        cell = self.cells[name]
        units = {self.scope_unit(net) for pin, bits in self.output_pins(name) for bit in bits
                 for net in self.net_names.get(bit, [])}
        if len(units) != 1:
            raise SizeError(f"cannot name the unit of {name} ({cell['type']}) from its output nets: {sorted(units)}")
        return units.pop()

    def output_pins(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                raise SizeError(f"no direction for pin {pin} of {name} ({cell['type']})")
            if directions[pin] == "output":
                yield pin, bits

    def loads(self):
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})

            # Take every pin of a block without a view as an input, since only a gate's loads are traced
            if self.kinds[name] == "block" and not directions:
                directions = {pin: "input" for pin in cell["connections"]}
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise SizeError(f"no direction for pin {pin} of {name} ({cell['type']})")
                if directions[pin] != "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            loads[bit].append(name)
        for port, info in self.module["ports"].items():
            if info["direction"] in ("output", "inout"):
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        loads[bit].append(None)
        return loads

    def sink_units(self):
        sinks = {}
        for name, kind in self.kinds.items():
            if kind in SINK_LABELS:
                sinks[name] = frozenset([SINK_LABELS[kind]])
            elif kind in ("register", "clock gate", "macro"):
                sinks[name] = frozenset([self.unit_of(name)])
        return sinks

    def gate_units(self, sinks, loads):
        combinational = {name for name, kind in self.kinds.items() if kind in ("gate", "buffer")}
        fanout = {}
        for name in combinational:
            fanout[name] = [load for pin, bits in self.output_pins(name) for bit in bits if isinstance(bit, int)
                            for load in loads.get(bit, [])]

        # Collect the units that each gate feeds, depth first
        reached = {}
        for start in combinational:
            if start in reached:
                continue
            open_gates = {start}
            stack = [(start, iter(fanout[start]))]
            while stack:
                name, pending = stack[-1]
                load = next(pending, DONE)
                if load is DONE:
                    units = set()
                    for load in fanout[name]:
                        if load is None:
                            units.add("(ports)")
                        elif load in combinational:
                            units |= reached[load]
                        else:
                            units |= sinks[load]
                    reached[name] = frozenset(units)
                    open_gates.discard(name)
                    stack.pop()
                elif load in combinational and load not in reached:
                    if load in open_gates:
                        raise SizeError(f"combinational loop through {load}")
                    open_gates.add(load)
                    stack.append((load, iter(fanout[load])))
        return reached


def attribute(level, module, settings):
    attribution = Attribution(module, settings["separator"], settings["depth"])
    kinds = attribution.kinds
    kind_counts = Counter(kinds.values())
    say(level, f"{len(kinds):,} cells: " + ", ".join(f"{count:,} {kind}" + ("s" if count != 1 else "")
                                                    for kind, count in sorted(kind_counts.items())))

    loads = attribution.loads()
    sinks = attribution.sink_units()
    say(level, f"tracing the fanout of {kind_counts['gate'] + kind_counts['buffer']:,} gates and buffers")
    reached = attribution.gate_units(sinks, loads)

    # Count sinks whole and share each gate among the units it feeds
    cells = defaultdict(Fraction)
    registers = Counter()
    macros = Counter()
    shared = 0
    for name, kind in kinds.items():
        if kind in ("register", "clock gate", "macro"):
            unit = attribution.unit_of(name)
            cells[unit] += 1
            if kind == "register":
                registers[unit] += 1
            if kind == "macro":
                macros[unit] += 1
        elif kind == "gate":
            units = reached[name]
            if not units:
                raise SizeError(f"gate {name} ({module['cells'][name]['type']}) feeds no register, SRAM, pad or port")
            shared += len(units) > 1
            for unit in units:
                cells[unit] += Fraction(1, len(units))
    return cells, registers, macros, shared, attribution


def group(cells, registers, macros, settings, row_of):
    stray = sorted(set(cells) - set(row_of))
    if stray:
        raise SizeError(f"units in no group: {', '.join(stray)}")
    absent = sorted(set(row_of) - set(cells))
    if absent:
        raise SizeError(f"units in the groups but not in the netlist: {', '.join(absent)}")

    # Round the shares to whole cells that keep the total, largest remainder first
    rows = []
    for row in settings["rows"]:
        value = sum(cells[unit] - (macros[unit] if settings["macros"] == "left out" else 0) for unit in row["units"])
        rows.append([row["name"], value, sum(registers[unit] for unit in row["units"]),
                     sum(macros[unit] for unit in row["units"])])
    total = sum(row[1] for row in rows)
    if total.denominator != 1:
        raise SizeError(f"the shares add up to {float(total)}, not a whole number of cells")
    whole = [math.floor(row[1]) for row in rows]
    order = sorted(range(len(rows)), key=lambda index: rows[index][1] - whole[index], reverse=True)
    for index in order[: int(total) - sum(whole)]:
        whole[index] += 1
    for row, cells_whole in zip(rows, whole):
        row.append(cells_whole)
    return rows


def check_flow(level, rows, attribution, counts, settings, path):
    say(level, f"checking the totals against {path}")
    kinds = Counter(attribution.kinds.values())
    types = Counter(cell["type"] for cell in attribution.cells.values())
    total = sum(row[4] for row in rows)
    problems = []
    if total != counts["cells"]:
        problems.append(f"{total:,} cells in the table, {counts['cells']:,} in {path}")
    if "macros" in counts and counts["macros"] != kinds["macro"]:
        problems.append(f"{kinds['macro']} macros in the netlist, {counts['macros']} in {path}")
    if "buffers" in counts and counts["buffers"] != kinds["buffer"]:
        problems.append(f"{kinds['buffer']:,} buffers and ties in the netlist, {counts['buffers']:,} in {path}")
    if "registers" in counts and counts["registers"] != sum(row[2] for row in rows):
        problems.append(f"{sum(row[2] for row in rows):,} flip-flops in the table, {counts['registers']:,} in {path}")
    if "left out" in counts:
        left_out = {"buffer", "pad", "block"} | ({"macro"} if settings["macros"] == "left out" else set())
        netlist = {cell: count for cell, count in types.items() if kind_of(cell) in left_out}
        if netlist != counts["left out"]:
            problems.append(f"cells left out differ from {path}: netlist {sorted(netlist.items())}")
    if problems:
        raise SizeError("; ".join(problems))


def print_table(level, rows, shared, cells, registers, macros, settings):
    print(f"\n{level} size by unit")
    print(f"{'unit':36s} {'cells':>8s} {'flip-flops':>11s}")
    for name, _, row_registers, _, row_cells in rows:
        print(f"{name:36s} {row_cells:8,d} {row_registers:11,d}")
    print(f"{level + ', synthesized':36s} {sum(row[4] for row in rows):8,d} {sum(row[2] for row in rows):11,d}")
    print(f"gates shared between units: {shared:,}")

    # List the instances of each row with their unrounded shares
    print(f"\n{'row':36s} {'instance':32s} {'cells':>9s} {'flip-flops':>11s}")
    for row in settings["rows"]:
        for unit in row["units"]:
            value = cells[unit] - (macros[unit] if settings["macros"] == "left out" else 0)
            print(f"{row['name']:36s} {unit:32s} {float(value):9,.1f} {registers[unit]:11,d}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Divide a flat synthesized netlist into units")
    parser.add_argument("--groups", required=True, help="unit groups, TOML")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--json", required=True, help="netlist written by Yosys write_json")
    parser.add_argument("--cells", required=True, help="the flow's cells.txt of the same netlist")
    args = parser.parse_args()

    try:
        settings, row_of = read_groups(args.groups, args.level)
        counts = read_flow_counts(args.cells, args.level)
        say(args.level, f"reading {args.json}")
        module = read_netlist(args.json, args.level)
        cells, registers, macros, shared, attribution = attribute(args.level, module, settings)
        rows = group(cells, registers, macros, settings, row_of)
        check_flow(args.level, rows, attribution, counts, settings, args.cells)
    except (OSError, ValueError, KeyError, SizeError) as error:
        print(f"sizes: {args.level}: FAIL: {error}", file=sys.stderr)
        return 1
    print_table(args.level, rows, shared, cells, registers, macros, settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
