#!/usr/bin/env python3
"""How much later an engine's clock insertion delay may come than the one the top was built on.

The top's balance reads the engine's insertion delay at SS from its view, as the mean of the
min and max clock tree paths, and aims the engine taps at a pinned target. An engine whose
insertion comes later by D ps at SS moves its registers later by about D times the ratio of
its insertion at each corner to the one at SS, less whatever whole delay buffers its tap chain
then loses. The paths into the engines lose that much hold and the paths out of them that much
setup. The bound is the least headroom over the corners, with headroom being the flat boundary
slack less the figure that must stay (the top's routed hold margin into the engines, the setup
goal), divided by the corner's ratio. An earlier engine loses hold out of the engines, which
the chains absorb, since the balance lengthens the chain of any early tap.
"""
import argparse
import csv
import re
import sys

CORNERS = ["SS", "TT", "FF"]


def fail(message):
    sys.exit(f"engine_insertion_bound.py: {message}")


def insertion(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)', text)
        if not match:
            fail(f"no {kind}_clock_tree_path in {path}")
        values[kind] = float(match.group(1))
    return (values["min"] + values["max"]) / 2


def boundary(path):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {"engine", "port", "direction", "check", "flat_slack_ps", "view_slack_ps"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} has no boundary rows with the columns {sorted(needed)}")
    worst = {}
    for row in rows:
        try:
            flat = float(row["flat_slack_ps"])
            view = float(row["view_slack_ps"])
        except ValueError:
            fail(f"{path}: unparsed slack in {row}")
        for engine in ("all", row["engine"]):
            key = (engine, row["direction"], row["check"])
            if key not in worst or flat < worst[key][0]:
                worst[key] = (flat, view, row["port"])
    for direction in ("in", "out"):
        for check in ("setup", "hold"):
            if ("all", direction, check) not in worst:
                fail(f"{path} has no {check} row {direction} of the engines")
    return worst


def pairs(items, what):
    table = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            fail(f"--{what} takes CORNER=PATH with CORNER one of {CORNERS}, not {item}")
        table[corner] = path
    if sorted(table) != sorted(CORNERS):
        fail(f"--{what} must name {CORNERS}, got {sorted(table)}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", action="append", default=[], help="CORNER=flat boundary.tsv")
    parser.add_argument("--view", action="append", default=[], help="CORNER=engine view .lib")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold kept into the engines, ps")
    parser.add_argument("--setup-goal", action="append", default=[], help="CORNER=setup kept out of the engines, ps")
    args = parser.parse_args()
    boundaries = {corner: boundary(path) for corner, path in pairs(args.boundary, "boundary").items()}
    insertions = {corner: insertion(path) for corner, path in pairs(args.view, "view").items()}
    goals = {corner: 0.0 for corner in CORNERS}
    for item in args.setup_goal:
        corner, _, value = item.partition("=")
        if corner not in CORNERS:
            fail(f"--setup-goal takes CORNER=PS, not {item}")
        goals[corner] = float(value)

    print("corner  insertion  ratio  hold in  setup out  headroom hold  headroom setup  bound at SS")
    bounds = {}
    for corner in CORNERS:
        ratio = insertions[corner] / insertions["SS"]
        hold = boundaries[corner][("all", "in", "hold")][0]
        setup = boundaries[corner][("all", "out", "setup")][0]
        headroom_hold = hold - args.hold_margin
        headroom_setup = setup - goals[corner]
        bounds[corner] = min(headroom_hold, headroom_setup) / ratio
        print(f"{corner:6}  {insertions[corner]:9.1f}  {ratio:5.3f}  {hold:7.1f}  {setup:9.1f}"
              f"  {headroom_hold:13.1f}  {headroom_setup:14.1f}  {bounds[corner]:11.1f}")
    engines = sorted({key[0] for key in boundaries["SS"] if key[0] != "all"})
    print()
    print("engine     " + "  ".join(f"{corner} hold in / setup out" for corner in CORNERS))
    for engine in engines:
        cells = []
        for corner in CORNERS:
            hold = boundaries[corner].get((engine, "in", "hold"), (float("nan"),))[0]
            setup = boundaries[corner].get((engine, "out", "setup"), (float("nan"),))[0]
            cells.append(f"{hold:8.1f} / {setup:8.1f}")
        print(f"{engine:10} " + "  ".join(f"{cell:>21}" for cell in cells))
    corner = min(bounds, key=bounds.get)
    print()
    print(f"bound: the engine's insertion delay at SS (view, mean of min and max) may come at most "
          f"{bounds[corner]:.1f} ps later than {insertions['SS']:.1f} ps, set by {corner}")


if __name__ == "__main__":
    main()
