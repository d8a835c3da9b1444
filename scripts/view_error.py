#!/usr/bin/env python3
"""Error of the engine views against flat timing at the engine boundary, per corner: the slack
that the views give less the flat slack (the table's flat less views difference, negated), for setup and hold, into and out of the engines.

Reads the boundary table of each corner's flat session (FOLDER/CORNER/boundary.tsv, written by
scripts/flat_timing.tcl with the views' figures beside the flat ones). A positive error means that
the views read more slack than flat timing, so a margin of that size must be added wherever the
top is repaired against the views. The tightest pins are those with the least flat slack of their
side and check. The script stops on a missing table, an unparsed line or a side without pins.
"""
import argparse
import csv
import statistics
import sys

COLUMNS = ["engine", "port", "direction", "check", "view_slack_ps", "flat_slack_ps", "slack_difference_ps"]


def fail(message):
    sys.exit(f"view_error.py: {message}")


def read_boundary(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or not set(COLUMNS) <= set(rows[0]):
        fail(f"{path} has no rows or lacks the columns {COLUMNS}")
    pins = []
    for number, row in enumerate(rows, 2):
        try:
            view = float(row["view_slack_ps"])
            flat = float(row["flat_slack_ps"])
            error = -float(row["slack_difference_ps"])
        except ValueError:
            fail(f"{path}:{number}: no slack in {row['view_slack_ps']!r}, {row['flat_slack_ps']!r} "
                 f"or {row['slack_difference_ps']!r}")
        if row["direction"] not in ("in", "out") or row["check"] not in ("setup", "hold"):
            fail(f"{path}:{number}: unknown side {row['direction']} or check {row['check']}")
        pins.append((row["direction"], row["check"], f"{row['engine']}/{row['port']}", view, flat, error))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True, help="flat timing folder with one subfolder a corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tightest", type=int, default=50, help="pins of least flat slack per side and check")
    args = parser.parse_args()

    header = ["corner", "side", "check", "pins", "worst", "mean", "worst pin", "flat worst",
              f"worst of {args.tightest} tightest", "mean of them"]
    rows = []
    for corner in args.corners:
        pins = read_boundary(f"{args.flat}/{corner}/boundary.tsv")
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                group = [pin for pin in pins if pin[0] == side and pin[1] == check]
                if not group:
                    fail(f"{corner}: no pin {side} for {check}")
                errors = [(error, name) for _, _, name, _, _, error in group]
                worst, worst_pin = max(errors)
                tight = sorted(group, key=lambda pin: pin[4])[:args.tightest]
                tight_errors = [pin[5] for pin in tight]
                rows.append([corner, "into engines" if side == "in" else "out of engines", check, len(group),
                             f"{worst:+.1f}", f"{statistics.mean(e for e, _ in errors):+.1f}", worst_pin,
                             f"{min(pin[4] for pin in group):+.1f}", f"{max(tight_errors):+.1f}",
                             f"{statistics.mean(tight_errors):+.1f}"])
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print("View less flat slack at the engine boundary (ps); positive where the views read more slack")
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if i in (0, 1, 2, 6) else str(cell).rjust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))))


if __name__ == "__main__":
    main()
