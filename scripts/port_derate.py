#!/usr/bin/env python3
"""Derate on the worst stream port paths, read from sign-off's timing reports."""
import argparse
import pathlib
import re
import sys

DERATE = 0.05

# interface: (ports whose paths count, as start or end)
INTERFACES = {
    "ingress": re.compile(r"^s_axis_"),
    "egress": re.compile(r"^m_axis_"),
}


class ReportError(Exception):
    pass


def blocks(path):
    text = path.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: ") and "slack" in block:
            yield block


def point(block, key):
    match = re.search(rf"^{key}: (\S+)", block, re.M)
    return match.group(1)


def times(lines):
    """(time, description) of each row with a time column."""
    rows = []
    for line in lines:
        match = re.match(r"^\s*(?:\d+\s+[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+(.*)$", line)
        if match:
            rows.append((float(match.group(2)), match.group(3).strip()))
    return rows


def port_path(block, check):
    """Reference pin arrival, port register clock arrival, the edge time and the slack."""
    lines = block.splitlines()
    edges = [number for number, line in enumerate(lines) if re.search(r"clock clk \((rise|fall) edge\)", line)]
    if len(edges) != 2:
        raise ReportError(f"{len(edges)} clock edges in the path from {point(block, 'Startpoint')}")
    launch = times(lines[edges[0]:edges[1]])
    capture = times(lines[edges[1]:])
    edge = capture[0][0]

    # launch clock: up to the input delay, or up to the launching register's clock pin
    launch_clock = None
    for position, (time, text) in enumerate(launch):
        if text.endswith("input external delay"):
            launch_clock = launch[position - 1]
            break
        if re.search(r"/CLK \(", text):
            launch_clock = (time, text)
            break
    capture_clock = None
    for time, text in capture:
        if re.search(r"/CLK \(", text) or text.endswith("output external delay"):
            capture_clock = (time, text)
            break
        if text.endswith("clock reconvergence pessimism") or text.endswith("clock uncertainty"):
            break
    slack = re.search(r"^\s*([-\d.]+)\s+slack", block, re.M)
    if launch_clock is None or capture_clock is None or slack is None:
        raise ReportError(f"cannot read the clock arrivals of the path from {point(block, 'Startpoint')}")
    return launch_clock, capture_clock, edge, float(slack.group(1))


def derate_share(check, launch, capture):
    """Picoseconds that the 5% derate takes off the path, on the launch and on the capture side."""
    if check == "setup":
        return launch * (1 - 1 / (1 + DERATE)), capture * (1 / (1 - DERATE) - 1)
    return launch * (1 / (1 - DERATE) - 1), capture * (1 - 1 / (1 + DERATE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder of the top")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    failed = False
    print(f"{args.signoff} mode {args.mode}")
    print(f"{'path':<18} {'slack':>7} {'launch clock':>13} {'capture clock':>14} {'derate':>14}  endpoints")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        report = args.signoff / "timing" / args.mode / corner / f"{check}.rpt"
        if not report.exists():
            print(f"missing report {report}")
            failed = True
            continue
        for interface, pattern in INTERFACES.items():
            found = None
            for block in blocks(report):
                start, end = point(block, "Startpoint"), point(block, "Endpoint")
                if pattern.match(start) or pattern.match(end):
                    found = block
                    break
            if found is None:
                print(f"{interface} {check} {corner}: no path in {report}")
                failed = True
                continue
            try:
                launch, capture, edge, slack = port_path(found, check)
            except ReportError as error:
                print(f"{interface} {check} {corner}: {error}")
                failed = True
                continue
            launch_time = launch[0]
            capture_time = capture[0] - edge
            early, late = derate_share(check, launch_time * 1000, capture_time * 1000)
            print(f"{interface + ' ' + check + ' ' + corner:<18} {slack * 1000:7.1f} {launch_time * 1000:13.1f} "
                  f"{capture_time * 1000:14.1f} {early + late:7.1f} ps    "
                  f"{point(found, 'Startpoint')} to {point(found, 'Endpoint')}")
            print(f"{'':<18} launch {launch[1]}, capture {capture[1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
