#!/usr/bin/env python3
# Combined IR drop of the two levels

import argparse
import csv
import os
import re
import sys

SLOW_SUPPLY = 1.08
COPIES = ("u_ch0", "u_ch1")


class Miss(Exception):
    pass


def read_report(path):
    """The solver's summary: total power in W and worst drop in V."""
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    figures = {}
    with open(path) as handle:
        text = handle.read()
    # The solver invents sources when it finds none, and says so in these messages.
    invented = re.search(r"PSM-00(71|72|73)", text)
    if invented:
        raise Miss(f"{path}: the solver placed sources of its own (PSM-00{invented.group(1)})")
    block = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.S)
    if not block:
        raise Miss(f"{path}: no IR report")
    for line in block.group(1).splitlines():
        match = re.match(r"^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|"
                         r"Average IR drop|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
        if not match:
            raise Miss(f"{path}: cannot read report line '{line}'")
        figures[match.group(1)] = match.group(2)
    try:
        return float(figures["Total power"]), float(figures["Worstcase IR drop"])
    except (KeyError, ValueError):
        raise Miss(f"{path}: report lacks total power or worst drop")


def read_load(path):
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    total = 0.0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            try:
                total += float(line.split("\t")[1])
            except (IndexError, ValueError):
                raise Miss(f"{path}:{number}: cannot read '{line.strip()}'")
    return total


def partition_voltages(path):
    """The chip solution's voltages at each partition's supply pin nodes."""
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    voltages = {copy: [] for copy in COPIES}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise Miss(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if row and row[0] in voltages:
                try:
                    voltages[row[0]].append(float(row[-1]))
                except ValueError:
                    raise Miss(f"{path}:{number}: cannot read {row}")
    for copy, values in voltages.items():
        if not values:
            raise Miss(f"{path}: no supply node of {copy}")
    return voltages


def read_pads(path):
    if not os.path.exists(path):
        raise Miss(f"missing {path}")
    pads = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("joined", "not_joined"):
                raise Miss(f"{path}: cannot read '{line.strip()}'")
            pads.append((fields[0], fields[3] == "joined"))
    return pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--chip-limit", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--rail-limit", type=float, required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()
    misses = []

    # Scale each level's share to its load
    # The specification sets the shares (the limits' ir_drop_pct) at the functional workload's power, so a level
    # loaded with L against a functional power P may drop share x L / P; the combined drop is held to the rail
    # limit at the load itself.
    functional = {}
    try:
        with open(args.figures) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[0] in ("tia_channel.func_mw", "tia_chip.func_mw"):
                    functional[fields[0]] = float(fields[1]) * 1e-3
    except (OSError, ValueError) as problem:
        print(f"ir combine: FAIL cannot read functional power from {args.figures}: {problem}")
        sys.exit(1)
    if len(functional) != 2 or min(functional.values()) <= 0.0:
        print(f"ir combine: FAIL {args.figures} lacks the functional power of both levels")
        sys.exit(1)
    channel_functional = functional["tia_channel.func_mw"]
    chip_functional = functional["tia_chip.func_mw"] + len(COPIES) * channel_functional
    rows = []

    def percent(volts):
        return 100.0 * volts / SLOW_SUPPLY, 100.0 * volts / args.supply

    def judge(rail, what, volts, limit):
        slow, nominal = percent(volts)
        verdict = "PASS" if slow <= limit else "FAIL"
        rows.append((rail, what, volts * 1e3, slow, nominal, limit, verdict))
        if verdict == "FAIL":
            misses.append(f"{rail} {what}: {slow:.3f}% of {SLOW_SUPPLY} V over the {limit:.3f}% limit")

    try:
        # Check that every solver run finished
        with open(os.path.join(args.dir, "status")) as handle:
            for line in handle:
                level, net, code = line.split()
                if code != "0":
                    misses.append(f"{level} {net}: solver run failed, see {level}.{net}.log")
        if misses:
            raise Miss("a solver run failed")

        for rail in ("VDD", "VSS"):
            # Read each partition copy alone
            own = {}
            for copy in COPIES:
                watts, drop = read_report(os.path.join(args.dir, f"tia_channel.{copy}.{rail}.log"))
                load = read_load(os.path.join(args.dir, f"tia_channel.{copy}.load.tsv"))
                if abs(watts - load) > 0.01 * load:
                    misses.append(f"{rail} tia_channel {copy}: {watts * 1e3:.3f} of {load * 1e3:.3f} mW reached "
                                  "the grid")
                own[copy] = drop
                judge(rail, f"tia_channel {copy} alone", drop, args.channel_limit * load / channel_functional)

            # Read the chip, with each partition as one sink
            watts, top_drop = read_report(os.path.join(args.dir, f"tia_chip.{rail}.log"))
            load = read_load(os.path.join(args.dir, "tia_chip.load.tsv"))
            if abs(watts - load) > 0.01 * load:
                misses.append(f"{rail} tia_chip: {watts * 1e3:.3f} of {load * 1e3:.3f} mW reached the grid")
            judge(rail, "tia_chip alone", top_drop, args.chip_limit * load / chip_functional)
            voltages = partition_voltages(os.path.join(args.dir, f"tia_chip.{rail}.voltage.csv"))
            for name, joined in read_pads(os.path.join(args.dir, f"tia_chip.{rail}.pads")):
                if not joined:
                    misses.append(f"{rail} pad {name}: no wire of the core grid reaches it; the solver fed the "
                                  "grid at its nearest node")
                print(f"ir combine: {rail} pad {name} {'joined to' if joined else 'NOT joined to'} the core grid")

            # Add the top's drop at each partition's pins to the partition's own drop
            worst = top_drop
            for copy in COPIES:
                if rail == "VDD":
                    at_pins = args.supply - min(voltages[copy])
                else:
                    at_pins = max(voltages[copy])
                rows.append((rail, f"tia_chip at {copy} pins", at_pins * 1e3, *percent(at_pins), None, ""))
                judge(rail, f"combined in {copy}", at_pins + own[copy], args.rail_limit)
                worst = max(worst, at_pins + own[copy])
            judge(rail, "combined, worst", worst, args.rail_limit)
    except (Miss, OSError) as problem:
        misses.append(str(problem))

    # Print the table
    print(f"ir combine: {'rail':4} {'where':28} {'mV':>8} {'% of 1.08 V':>12} {'% of 1.2 V':>11} {'limit %':>8}")
    for rail, what, millivolts, slow, nominal, limit, verdict in rows:
        limit_text = f"{limit:.2f}" if limit is not None else "-"
        print(f"ir combine: {rail:4} {what:28} {millivolts:8.3f} {slow:12.3f} {nominal:11.3f} {limit_text:>8} "
              f"{verdict}")
    for miss in misses:
        print(f"ir combine: FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
