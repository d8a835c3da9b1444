#!/usr/bin/env python3
"""Broken copies of a passing engine LEF, each of which the abstract check must fail."""

import argparse
import pathlib
import re
import subprocess
import sys
from decimal import Decimal

CHECK = pathlib.Path(__file__).with_name("engine_abstract.py")
MOVED_PIN = "in_data[0]"
REMOVED_PIN = "out_data[127]"
STRAP_PIN = "VDD"


class BreakError(Exception):
    pass


def block(lines, start, end):
    """Index range of the lines from start to end, both included."""
    try:
        first = lines.index(start)
        last = lines.index(end, first)
    except ValueError:
        raise BreakError(f"no block from '{start.strip()}' to '{end.strip()}'")
    return first, last


def layer_pitch(tech_lef, layer):
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", tech_lef.read_text(), re.M | re.S)
    pitch = found and re.search(r"^\s*PITCH\s+([\d.]+)\s*;", found.group(1), re.M)
    if not pitch:
        raise BreakError(f"{tech_lef}: no PITCH for {layer}")
    return Decimal(pitch.group(1))


def edit_rect(line, change):
    words = line.split()
    if words[0] != "RECT" or words[-1] != ";" or len(words) != 6:
        raise BreakError(f"not a plain RECT line: {line.strip()}")
    box = change([Decimal(word) for word in words[1:5]])
    indent = line[: len(line) - len(line.lstrip())]
    return indent + "RECT  " + " ".join(str(value) for value in box) + " ;"


def move_pin(lines, pitch):
    first, last = block(lines, f"  PIN {MOVED_PIN}", f"  END {MOVED_PIN}")
    rects = [index for index in range(first, last) if lines[index].split()[:1] == ["RECT"]]
    if len(rects) != 1:
        raise BreakError(f"pin {MOVED_PIN} has {len(rects)} RECT lines, not one")
    lines[rects[0]] = edit_rect(lines[rects[0]], lambda box: [box[0] + pitch, box[1], box[2] + pitch, box[3]])
    return lines


def remove_pin(lines):
    first, last = block(lines, f"  PIN {REMOVED_PIN}", f"  END {REMOVED_PIN}")
    return lines[:first] + lines[last + 1 :]


def shorten_strap(lines):
    first, last = block(lines, f"  PIN {STRAP_PIN}", f"  END {STRAP_PIN}")
    index = next((index for index in range(first, last) if lines[index].split()[:1] == ["RECT"]), None)
    if index is None:
        raise BreakError(f"pin {STRAP_PIN} has no RECT")
    lines[index] = edit_rect(lines[index], lambda box: [box[0], box[1], box[2], box[3] - Decimal("0.001")])
    return lines


def drop_obs_layer(lines, layer):
    first, last = block(lines, "  OBS", "  END")
    start = next((index for index in range(first, last) if lines[index].split() == ["LAYER", layer, ";"]), None)
    if start is None:
        raise BreakError(f"OBS has no {layer}")
    stop = start + 1
    while stop < last and lines[stop].split()[:1] == ["RECT"]:
        stop += 1
    if stop == start + 1:
        raise BreakError(f"OBS on {layer} has no RECT")
    return lines[:start] + lines[stop:]


def run_check(lef, reference, obs_layers):
    command = [sys.executable, str(CHECK), "check", str(lef), "--reference", str(reference), "--obs-layers", *obs_layers]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path, help="an engine LEF that passes the check")
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True)
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    status, output = run_check(args.lef, args.reference, args.obs_layers)
    print("\n".join(output))
    if status != 0 or not output or not output[-1].endswith(": PASS"):
        print(f"abstract break: FAIL {args.lef} does not pass, so its broken copies would show nothing")
        return 1

    try:
        lines = args.lef.read_text().splitlines()
        pitch = layer_pitch(args.tech_lef, "M5")
        copies = {
            "pin_moved": (f"pin {MOVED_PIN} one M5 track ({pitch} um) east", f"pin {MOVED_PIN}:",
                          move_pin(list(lines), pitch)),
            "pin_removed": (f"pin {REMOVED_PIN} removed", f"pin {REMOVED_PIN} is missing", remove_pin(list(lines))),
            "strap_shortened": (f"first {STRAP_PIN} strap 0.001 um shorter at its north end", f"pin {STRAP_PIN}: strap",
                                shorten_strap(list(lines))),
            "obs_m7_removed": ("OBS on M7 removed", "OBS M7 ", drop_obs_layer(list(lines), "M7")),
        }
    except (BreakError, OSError) as error:
        print(f"abstract break: FAIL {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, (change, expected, broken) in copies.items():
        path = args.out / f"fec_engine_{name}.lef"
        path.write_text("\n".join(broken) + "\n")
        status, output = run_check(path, args.reference, args.obs_layers)
        findings = [line for line in output if line.startswith("abstract: FAIL ")]
        unrelated = [line for line in findings if expected not in line]
        print(f"--- {path.name}: {change}")
        print("\n".join(output))
        if status == 1 and findings and not unrelated and output[-1].endswith(": FAIL"):
            print(f"abstract break: {name} fails, as it must")
        else:
            failed += 1
            print(f"abstract break: FAIL {name}: exit {status}, {len(findings)} findings, {len(unrelated)} not about the change")
    if failed:
        print(f"abstract break: {failed} of {len(copies)} broken copies not caught: FAIL")
        return 1
    print(f"abstract break: all {len(copies)} broken copies fail the check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
