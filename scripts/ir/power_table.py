#!/usr/bin/env python3
# Shift, BIST and functional power of both levels

import argparse
import json
import os
import sys

MIN_ANNOTATED = 0.95
MODES = ("shift", "bist")


def is_pad(cell):
    return cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad")


def read_table(path):
    """Sum an instance power table into core, pad and partition parts, in mW."""
    parts = {"core": 0.0, "pads": 0.0}
    partitions = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[column])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[1] == "tia_channel":
                partitions[fields[0]] = watts * 1e3
            elif is_pad(fields[1]):
                parts["pads"] += watts * 1e3
            else:
                parts["core"] += watts * 1e3
    return parts, partitions


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = value
    return figures


def signoff_power(folder):
    """The functional power of a sign-off run: its report's figure, else its power table."""
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    figure = None
    if os.path.exists(report):
        with open(report) as handle:
            figure = json.load(handle).get("figures", {}).get("power_mw")
    parts, partitions = (None, None)
    if os.path.exists(table):
        parts, partitions = read_table(table)
    return figure, parts, partitions, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--channel-signoff", required=True)
    parser.add_argument("--chip-signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    problems = []
    figures = {}

    # Read the simulated modes
    for mode in MODES:
        for level in ("tia_channel.u_ch0", "tia_channel.u_ch1", "tia_chip"):
            folder = os.path.join(args.activity, mode, "power")
            summary_path = os.path.join(folder, f"{level}.summary")
            table_path = os.path.join(folder, f"{level}.instances.tsv")
            if not os.path.exists(summary_path) or not os.path.exists(table_path):
                problems.append(f"no {mode} measurement of {level}")
                continue
            summary = read_summary(summary_path)
            share = int(summary["annotated"]) / max(1, int(summary["pins"]))
            figures[f"{level}.{mode}_annotated_pct"] = 100.0 * share
            if share < MIN_ANNOTATED:
                problems.append(f"{level} {mode}: activity on {100 * share:.1f}% of pins, "
                                f"less than {100 * MIN_ANNOTATED:.0f}%")
            parts, _ = read_table(table_path)
            figures[f"{level}.{mode}_mw"] = parts["core"]
            figures[f"{level}.{mode}_pads_mw"] = parts["pads"]
            figures[f"{level}.{mode}_table"] = table_path

    # Read the functional figures
    channel_figure, channel_parts, _, channel_table = signoff_power(args.channel_signoff)
    if channel_parts is not None:
        figures["tia_channel.func_mw"] = channel_parts["core"]
        figures["tia_channel.func_table"] = channel_table
        if channel_figure is not None and abs(channel_figure - channel_parts["core"]) > 0.01 * channel_figure:
            print(f"power table: note: the channel's power_mw {channel_figure:.3f} differs from its table's "
                  f"{channel_parts['core']:.3f} mW")
    elif channel_figure is not None:
        figures["tia_channel.func_mw"] = channel_figure
        problems.append(f"no functional power table {channel_table}")
    else:
        problems.append(f"no functional power of tia_channel in {args.channel_signoff}")
    chip_figure, chip_parts, chip_partitions, chip_table = signoff_power(args.chip_signoff)
    if chip_parts is not None:
        figures["tia_chip.func_mw"] = chip_parts["core"]
        figures["tia_chip.func_pads_mw"] = chip_parts["pads"]
        figures["tia_chip.func_table"] = chip_table
        for name, milliwatts in chip_partitions.items():
            figures[f"tia_chip.func_{name}_mw"] = milliwatts
    else:
        problems.append(f"no functional power of tia_chip in {args.chip_signoff}"
                        + (f" (power_mw {chip_figure} without a power table)" if chip_figure is not None else ""))

    # Print the comparison
    print("power table: typical corner, core supply only, pads apart, mW")
    print(f"power table: {'level':22} {'functional':>10} {'shift':>8} {'BIST':>8} {'1.25 x larger':>14}")
    rows = [("tia_channel.u_ch0", "tia_channel"), ("tia_channel.u_ch1", "tia_channel"), ("tia_chip", "tia_chip")]
    for key, func_key in rows:
        label = key if key != "tia_chip" else "tia_chip own cells"
        values = [figures.get(f"{func_key}.func_mw")] + [figures.get(f"{key}.{mode}_mw") for mode in MODES]
        text = [f"{value:.3f}" if value is not None else "-" for value in values]
        known = [value for value in values if value is not None]
        scaled = f"{1.25 * max(known):.3f}" if known else "-"
        print(f"power table: {label:22} {text[0]:>10} {text[1]:>8} {text[2]:>8} {scaled:>14}")

        # BIST must stay below the functional power on each supply grid
        # A channel's grid carries the channel alone; the top's grid carries its own cells and both channels, so
        # the top is judged on the whole chip below. Its own cells alone may draw more in BIST than on the
        # functional workload (the result buffer runs March C- without a break); the IR loads take each level's
        # larger mode anyway.
        func, bist = values[0], values[2]
        if key == "tia_chip":
            if func is not None and bist is not None and bist >= func:
                print(f"power table: note: tia_chip own cells draw {bist:.3f} mW in BIST against {func:.3f} mW "
                      "functional; judged with the channels below")
        elif func is not None and bist is not None and bist >= func:
            problems.append(f"{label}: BIST power {bist:.3f} mW is not below the functional {func:.3f} mW")
    whole = {}
    for column, mode in enumerate(("func", "shift", "bist")):
        parts = [figures.get(f"tia_channel.{mode}_mw") if mode == "func" else figures.get(f"tia_channel.{copy}.{mode}_mw")
                 for copy in ("u_ch0", "u_ch1")] + [figures.get(f"tia_chip.{mode}_mw")]
        whole[mode] = sum(parts) if all(part is not None for part in parts) else None
    text = [f"{whole[mode]:.3f}" if whole[mode] is not None else "-" for mode in ("func", "shift", "bist")]
    print(f"power table: {'whole chip':22} {text[0]:>10} {text[1]:>8} {text[2]:>8}")
    if whole["func"] is None or whole["bist"] is None:
        problems.append("whole chip: functional or BIST power unknown")
    elif whole["bist"] >= whole["func"]:
        problems.append(f"whole chip: BIST power {whole['bist']:.3f} mW is not below the functional "
                        f"{whole['func']:.3f} mW")
    for mode in MODES:
        for key in ("tia_channel.u_ch0", "tia_channel.u_ch1", "tia_chip"):
            if f"{key}.{mode}_annotated_pct" in figures:
                print(f"power table: {key} {mode}: activity on {figures[f'{key}.{mode}_annotated_pct']:.2f}% of pins")
        if f"tia_chip.{mode}_pads_mw" in figures:
            print(f"power table: chip pads in {mode}: {figures[f'tia_chip.{mode}_pads_mw']:.3f} mW, left out")

    # Write the figures
    with open(args.out, "w") as handle:
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")
    for problem in problems:
        print(f"power table: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
