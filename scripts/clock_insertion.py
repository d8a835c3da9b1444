#!/usr/bin/env python3
"""Clock insertion delay of the engine at each corner, from its timing views and from its own
registers in sign-off's parasitics.

A view gives the clk pin a min and a max clock tree path. The top's clock balance reads the first
entry of each (no input transition) at SS and takes their midpoint as the engine's insertion
delay; the script gives that reading for every corner. Each arrival table (clock_insertion.tcl)
holds the early and late arrival of the rising clock edge at every register, clock gate and bank
clock pin; the script gives the mean of their midpoints, the earliest early and the latest late
arrival of the registers, and the mean of the bank clock pins. It stops on a view without both
paths, an empty table or a line it cannot parse.
"""
import argparse
import csv
import re
import statistics
import sys


def fail(message):
    sys.exit(f"clock_insertion.py: {message}")


def view_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths = {}
    for kind in ("min", "max"):
        m = re.search(kind + r'_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)', text)
        if not m:
            fail(f"{path}: no {kind}_clock_tree_path")
        paths[kind] = [float(value) for value in m.group(1).split(",")]
    return paths


def arrivals(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} is empty")
    kinds = {}
    for number, row in enumerate(rows, 2):
        try:
            early, late = float(row["early_ps"]), float(row["late_ps"])
        except (KeyError, ValueError):
            fail(f"{path}:{number}: no arrival")
        if abs(early) > 1e6 or abs(late) > 1e6:
            fail(f"{path}:{number}: {row['pin']} has no clock arrival")
        kinds.setdefault(row["kind"], []).append((early, late))
    if "register" not in kinds:
        fail(f"{path}: no register")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", action="append", required=True, help="CORNER=Liberty view")
    parser.add_argument("--arrivals", action="append", required=True, help="CORNER:READING=arrival table")
    args = parser.parse_args()

    print("Views: clk pin's clock tree paths at no input transition (ps)")
    print(f"{'corner':6}  {'min':>7}  {'max':>7}  {'midpoint':>8}")
    for item in args.view:
        corner, path = item.split("=", 1)
        paths = view_paths(path)
        low, high = paths["min"][0], paths["max"][0]
        print(f"{corner:6}  {low:7.2f}  {high:7.2f}  {(low + high) / 2:8.2f}")

    print("\nRegisters and banks: rising clock edge at their clock pins (ps)")
    print(f"{'corner':6}  {'reading':22}  {'registers':>9}  {'mean':>7}  {'early min':>9}  {'late max':>8}"
          f"  {'mean early':>10}  {'mean late':>9}  {'banks':>5}  {'bank mean':>9}")
    for item in args.arrivals:
        key, path = item.split("=", 1)
        corner, reading = key.split(":", 1)
        kinds = arrivals(path)
        registers = kinds["register"]
        banks = kinds.get("bank", [])
        mean = statistics.mean((early + late) / 2 for early, late in registers)
        bank_mean = f"{statistics.mean((e + l) / 2 for e, l in banks):9.1f}" if banks else f"{'-':>9}"
        print(f"{corner:6}  {reading:22}  {len(registers):9d}  {mean:7.1f}  {min(e for e, _ in registers):9.1f}"
              f"  {max(l for _, l in registers):8.1f}  {statistics.mean(e for e, _ in registers):10.1f}"
              f"  {statistics.mean(l for _, l in registers):9.1f}  {len(banks):5d}  {bank_mean}")


if __name__ == "__main__":
    main()
