#!/usr/bin/env python3
"""Power of a sign-off run by group and by register bank, from the sign-off
command's per-instance power and the workload activity it was computed with.

Usage: power_table.py SIGNOFF_DIR [--macro-mw 1.5] [--banks 25]
SIGNOFF_DIR is build/signoff/sra_aligner of a complete run.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CYCLES_PER_SECOND = 1e9

CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|macro_clock|operand_clock|offset_delay)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "ring macros"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock network"
    if cell.startswith(("SDF", "DFF")):
        return "sequential"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "combinational"


def bank_of(name):
    """Register bank of a flop: its flat name with indices folded."""
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


def read_activity(path):
    toggles = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        sys.exit(f"power_table: no activity read from {path}")
    return toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--macro-mw", type=float, default=1.5,
                        help="power per macro that the sign-off configuration adds")
    parser.add_argument("--banks", type=int, default=25)
    args = parser.parse_args()

    instances = args.signoff_dir / "power" / "instances.tsv"
    activity = read_activity(args.signoff_dir / "activity" / "activity.tcl")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    modules = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    macros = 0
    with open(instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"]
            cell = row["cell"]
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            group = groups[group_of(name, cell)]
            group[0] += 1
            for index in range(3):
                group[index + 1] += watts[index] * 1e3
            if cell.startswith("fakeram"):
                macros += 1
            if group_of(name, cell) != "sequential":
                continue

            # rising clock edges and output transitions per core cycle
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            if clock is None or output is None:
                sys.exit(f"power_table: no activity for the pins of {name}")
            free_running = clock / 2 > 0.9 * CYCLES_PER_SECOND
            module = modules[name.split(".")[0] if "." in name else "(top)"]
            module[0] += 1
            module[1] += int(free_running)
            for index in range(3):
                module[index + 2] += watts[index] * 1e3
            bank = banks[(bank_of(name), free_running)]
            bank[0] += 1
            bank[1] += sum(watts) * 1e3
            bank[2] += clock / 2 / CYCLES_PER_SECOND
            bank[3] += output / CYCLES_PER_SECOND

    print("group             cells   internal  switching  leakage    total (mW)")
    total = 0.0
    for name in ("ring macros", "clock network", "sequential", "combinational", "physical"):
        count, internal, switching, leakage = groups[name]
        total += internal + switching + leakage
        print(f"{name:16s} {count:6d} {internal:10.2f} {switching:10.2f} {leakage:8.2f} {internal + switching + leakage:10.2f}")
    added = args.macro_mw * macros
    print(f"{'macro addition':16s} {macros:6d} {'':10s} {'':10s} {'':8s} {added:10.2f}")
    print(f"{'total':16s} {'':6s} {'':10s} {'':10s} {'':8s} {total + added:10.2f}")

    print()
    print("flops by module          flops   every cycle  internal  switching  leakage    total (mW)")
    for module, (count, free, internal, switching, leakage) in sorted(
            modules.items(), key=lambda item: -sum(item[1][2:])):
        print(f"{module:22s} {count:7d} {free:13d} {internal:9.2f} {switching:10.2f} {leakage:8.2f}"
              f" {internal + switching + leakage:12.2f}")

    print()
    print("register bank                                            clock   flops  power (mW)  clock edges  output transitions")
    print(f"{'':56s} {'':5s} {'':6s} {'':10s}  per cycle    per cycle")
    ranked = sorted(banks.items(), key=lambda item: -item[1][1])
    for (bank, free_running), (count, power, edges, toggles) in ranked[:args.banks]:
        print(f"{bank:56s} {'free' if free_running else 'gated':5s} {count:6d} {power:10.3f}"
              f" {edges / count:12.3f} {toggles / count:19.3f}")


if __name__ == "__main__":
    main()
