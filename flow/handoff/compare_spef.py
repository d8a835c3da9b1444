#!/usr/bin/env python3
"""Compare the net totals of two SPEF files of one layout."""

import argparse
import statistics
import sys


def read_totals(path):
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = [float(words[2]), 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key.startswith("*") and not key[1:].isdigit():
                section = None
            elif section == "map" and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif section == "res" and len(words) == 4:
                totals[net][1] += float(words[3])
    return totals


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ours")
    parser.add_argument("reference")
    parser.add_argument("--net", action="append", default=[], help="net to print (repeatable)")
    arguments = parser.parse_args()

    ours = read_totals(arguments.ours)
    reference = read_totals(arguments.reference)
    common = sorted(set(ours) & set(reference))
    if not common:
        sys.exit("no net in common")
    print(f"nets: {len(ours)} ours, {len(reference)} reference, {len(common)} in common")
    for label, index in (("capacitance", 0), ("resistance", 1)):
        pairs = [(ours[net][index], reference[net][index]) for net in common]
        ratios = [mine / theirs for mine, theirs in pairs if theirs > 0]
        print(f"{label}: total {sum(p[0] for p in pairs):.6g} ours, {sum(p[1] for p in pairs):.6g} reference; "
              f"ratio per net median {statistics.median(ratios):.3f}, "
              f"5% {percentile(ratios, 0.05):.3f}, 95% {percentile(ratios, 0.95):.3f}")
    for net in arguments.net:
        if net not in ours or net not in reference:
            sys.exit(f"net {net} is missing from one file")
        print(f"{net}: C {ours[net][0] * 1000:.3f} fF / {reference[net][0] * 1000:.3f} fF, "
              f"R {ours[net][1]:.1f} / {reference[net][1]:.1f} ohm")


if __name__ == "__main__":
    main()
