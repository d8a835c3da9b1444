#!/usr/bin/env python3
"""Judge a level's final layout from the reports of flow/checks and of the router."""

import argparse
import fnmatch
import pathlib
import re
import sys

CORNERS = ("slow", "fast")
SIDES = ("setup", "hold")
PLACED = ("PLACED", "FIRM", "LOCKED")
UPRIGHT = ("R0", "MX", "MY", "R180")

MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\]")


class Unreadable(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace")


def read_results(path, forms):
    """Lines of a check session's results, each held to one of the known forms."""
    lines = read(path).splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with 'end', so its session stopped early")
    records = []
    for line in lines[:-1]:
        words = line.split(" ")
        if words[0] not in forms or not re.fullmatch(forms[words[0]], line):
            raise Unreadable(f"{path}: unparsed line '{line}'")
        records.append(words)
    return records


def first(records, key):
    found = [words for words in records if words[0] == key]
    if not found:
        raise Unreadable(f"no '{key}' line in the check's results")
    return found[0]


# own constraints

CONSTRAINT_FORMS = {
    "level": r"level \S+",
    "layout": r"layout \S+",
    "sdc": r"sdc (read \S+|error .*)",
    "check_setup": r"check_setup \S+",
}


def check_constraints(checks):
    records = read_results(checks / "constraints.txt", CONSTRAINT_FORMS)
    sdc = first(records, "sdc")
    log = read(checks / "constraints.log").splitlines()
    if "check: constraints begin" not in log or "check: constraints end" not in log:
        raise Unreadable("constraints.log lacks the marks around the SDC")
    begin = log.index("check: constraints begin")
    end = log.index("check: constraints end")
    faults = [line for line in log[begin + 1:end]
              if line.strip() and not line.startswith("[INFO") and not re.match(r"read \S+ generated-by", line)]
    if sdc[1] == "error":
        faults.append(" ".join(sdc))
    if faults:
        return False, [f"{count(len(faults), 'line')} from reading the SDC"] + faults[:20]
    return True, [f"{sdc[2]} matched the layout, with no message"]


def check_endpoints(checks):
    records = read_results(checks / "constraints.txt", CONSTRAINT_FORMS)
    report = checks / first(records, "check_setup")[1]
    gaps = []
    notes = []
    for line in read(report).splitlines():
        if not line.strip():
            continue
        if MESSAGE.match(line):
            if line.startswith("[ERROR"):
                gaps.append(line)
            continue
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.?", line)
        if match:
            gaps.append(f"{match.group(1)} {match.group(2)}")
            continue
        if line.startswith("  ") and line.strip():
            notes.append(line.strip())
            continue
        raise Unreadable(f"{report}: unparsed line '{line}'")
    if gaps:
        return False, gaps + [f"first: {', '.join(notes[:10])}"]
    return True, ["check_setup found no unconstrained endpoint, unclocked register, loop or missing delay"]


# final layout

LAYOUT_FORMS = {
    "level": r"level \S+",
    "layout": r"layout \S+",
    "sdc": r"sdc error .*",
    "spef": r"spef error .*",
    "time_unit": r"time_unit [0-9.eE+-]+",
    "slack": r"slack (slow|fast) (setup|hold) (none|-?[0-9.eE+-]+ \d+ -?[0-9.eE+-]+)",
    "placement": r"placement (checked|error .*)",
    "macros": r"macros \d+",
    "macro": r"macro \S+ \S+ \S+ \S+ inside [01] rows \d+ overlaps \d+ pins \d+ off_track \d+",
    "supply_open": r"supply_open \S+ \S+",
    "supply_mismatch": r"supply_mismatch \S+ \S+ \S+",
    "supply_pins": r"supply_pins \d+ unconnected \d+ mismatched \d+",
    "supply_net": r"supply_net \S+ wires \d+ ports \d+",
    "grid": r"grid \S+ (connected|error .*)",
    "unrouted": r"unrouted \S+",
    "signal_nets": r"signal_nets \d+ unrouted \d+",
    "extraction": r"extraction (clean|error .*)",
    "drc": r"drc (\S+|error .*)",
}


def layout_records(checks):
    records = read_results(checks / "layout.txt", LAYOUT_FORMS)
    errors = [" ".join(words) for words in records if words[0] in ("sdc", "spef")]
    if errors:
        raise Unreadable("; ".join(errors))
    return records


def check_placement(checks):
    records = layout_records(checks)
    result = first(records, "placement")
    if result[1] != "checked":
        report = checks / "placement.txt"
        detail = read(report).splitlines()[:10] if report.is_file() else []
        return False, [" ".join(result)] + detail
    return True, ["check_placement found every cell legal"]


def check_macros(checks):
    records = layout_records(checks)
    count = int(first(records, "macros")[1])
    macros = [words for words in records if words[0] == "macro"]
    if len(macros) != count:
        raise Unreadable(f"{count} macros counted and {len(macros)} listed")
    faults = []
    for words in macros:
        name, master, status, orientation = words[1:5]
        figures = dict(zip(words[5::2], (int(value) for value in words[6::2])))
        problems = []
        if status not in PLACED:
            problems.append(f"status {status}")
        if orientation not in UPRIGHT:
            problems.append(f"orientation {orientation}")
        if not figures["inside"]:
            problems.append("outside the core")
        if figures["rows"]:
            problems.append(f"over {figures['rows']} placement rows")
        if figures["overlaps"]:
            problems.append(f"overlaps {figures['overlaps']} other macros")
        if not figures["pins"]:
            problems.append("no signal pin found")
        if figures["off_track"]:
            problems.append(f"{figures['off_track']} of {figures['pins']} pin shapes off their tracks")
        if problems:
            faults.append(f"{name} ({master}): {', '.join(problems)}")
    if faults:
        return False, faults
    return True, [f"{count} macros placed inside the core, clear of the rows and each other, pins on track"]


def check_supplies(checks):
    records = layout_records(checks)
    pins = first(records, "supply_pins")
    total, unconnected, mismatched = int(pins[1]), int(pins[3]), int(pins[5])
    faults = [" ".join(words) for words in records if words[0] in ("supply_open", "supply_mismatch")]
    if not total:
        faults.append("no supply pin found on any instance")
    if unconnected:
        faults.insert(0, f"{count(unconnected, 'supply pin')} on no net")
    if mismatched:
        faults.insert(0, f"{count(mismatched, 'supply pin')} on a net of the other kind")
    nets = [words for words in records if words[0] == "supply_net"]
    grids = {words[1]: words[2:] for words in records if words[0] == "grid"}
    if not nets:
        faults.append("no supply net")
    for words in nets:
        if words[3] == "0":
            faults.append(f"{words[1]} has no special wires")
        state = grids.get(words[1])
        if state is None:
            raise Unreadable(f"no grid check of {words[1]}")
        if state[0] != "connected":
            faults.append(f"{words[1]} grid: {' '.join(state)}")
    if faults:
        return False, faults
    names = ", ".join(words[1] for words in nets)
    return True, [f"{total} supply pins on their nets, and the grids of {names} connected"]


def check_nets(checks):
    records = layout_records(checks)
    nets = first(records, "signal_nets")
    total, unrouted = int(nets[1]), int(nets[3])
    extraction = first(records, "extraction")
    faults = []
    if not total:
        faults.append("no signal net")
    if unrouted:
        named = [words[1] for words in records if words[0] == "unrouted"]
        faults.append(f"{count(unrouted, 'net')} without wires: {', '.join(named)}")
    if extraction[1] != "clean":
        log = read(checks / "layout.log").splitlines()
        faults.append(" ".join(extraction))
        faults += [line for line in log if line.startswith("[WARNING RCX")][:20]
    if faults:
        return False, faults
    return True, [f"{total} signal nets routed, and extraction found no open or short"]


def count_markers(path):
    """Violations in a design-rule report, three lines each."""
    count = 0
    for line in read(path).splitlines():
        if line.startswith("violation type:"):
            count += 1
        elif not re.fullmatch(r"\s+(srcs:.*|bbox = .* on Layer \S+)|\s*", line):
            raise Unreadable(f"{path}: unparsed line '{line}'")
    return count


def check_drc(checks, route_log, route_report):
    records = layout_records(checks)
    counts = re.findall(r"Number of violations = (\d+)", read(route_log))
    if not counts:
        raise Unreadable(f"{route_log} gives no violation count")
    last = int(counts[-1])
    routed = count_markers(route_report)
    result = first(records, "drc")
    if result[1] == "error":
        raise Unreadable(" ".join(result))
    final = count_markers(checks / result[1])
    detail = [f"router: {count(last, 'violation')} at its last iteration, {routed} in {route_report}",
              f"final layout: {final} in {checks / result[1]}"]
    return last == 0 and routed == 0 and final == 0, detail


# slack against the open items

def read_pending(path):
    rows = []
    for line in read(path).splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows.append((key, reason.strip()))
    return rows


def slack_row(rows, level):
    """The row that lists the level's slack: LEVEL:slack or LEVEL:slack:ITEM."""
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) in (2, 3) and parts[1] == "slack" and fnmatch.fnmatchcase(level, parts[0]):
            return key, reason
    return None


def check_slack(checks, level, pending):
    records = layout_records(checks)
    scale = float(first(records, "time_unit")[1]) / 1e-12
    found = {(words[1], words[2]): words[3:] for words in records if words[0] == "slack"}
    negative = []
    detail = []
    for corner in CORNERS:
        for side in SIDES:
            figures = found.get((corner, side))
            if figures is None:
                raise Unreadable(f"no {side} slack at the {corner} corner")
            if figures[0] == "none":
                detail.append(f"{corner} {side}: no path")
                continue
            worst = float(figures[0]) * scale
            ends, total = int(figures[1]), float(figures[2]) * scale
            text = f"{corner} {side} {worst:.1f} ps"
            if worst < 0:
                text += f", {ends} endpoints, TNS {total:.1f} ps"
                negative.append(text)
            detail.append(text)
    return accept(negative, detail, level, pending)


def accept(negative, detail, level, pending):
    """Pass without negative slack, else open under the level's slack row, else fail."""
    if not negative:
        return True, detail
    row = slack_row(read_pending(pending), level)
    if row is None:
        return False, detail + [f"no row for {level}:slack in {pending}"]
    key, reason = row
    return "open", detail + [f"accepted {count(len(negative), 'negative figure')} by the row {key} in {pending}:",
                             f"  {key} {reason}"]


# slack in OpenSTA, one session a mode and corner (flow/checks/slack.tcl)

SLACK_FORMS = {
    "mode": r"mode \S+ corner \S+",
    "netlist": r"netlist \S+",
    "spef": r"spef \S+",
    "sdc": r"sdc \S+",
    "cells": r"cells \d+",
    "unannotated": r"unannotated \d+",
    "time_unit": r"time_unit [0-9.eE+-]+",
    "slack": r"slack (setup|hold) (none|-?[0-9.eE+-]+ \d+ -?[0-9.eE+-]+ \S+)",
}


def read_session(checks, mode, corner):
    """Seconds and {side: (worst ps, failing endpoints, TNS ps, worst endpoint)} of one session."""
    name = f"{mode}_{corner}"
    status = read(checks / f"slack_{name}.exit").split()
    if len(status) != 2 or not all(word.isdigit() for word in status):
        raise Unreadable(f"slack_{name}.exit holds '{' '.join(status)}'")
    code, seconds = int(status[0]), int(status[1])
    if code:
        log = checks / f"slack_{name}.log"
        errors = [line for line in read(log).splitlines() if line.startswith("Error")] if log.is_file() else []
        reason = "timed out" if code == 124 else f"exited with {code}"
        raise Unreadable(f"the session {reason} after {seconds} s" + (f": {errors[-1]}" if errors else ""))
    records = read_results(checks / f"slack_{name}.txt", SLACK_FORMS)
    if first(records, "mode")[1:] != [mode, "corner", corner]:
        raise Unreadable(f"slack_{name}.txt holds {' '.join(first(records, 'mode'))}")
    scale = float(first(records, "time_unit")[1]) / 1e-12
    found = {words[1]: words[2:] for words in records if words[0] == "slack"}
    figures = {}
    for side in SIDES:
        if side not in found:
            raise Unreadable(f"slack_{name}.txt has no {side} slack")
        values = found[side]
        if values[0] == "none":
            raise Unreadable(f"no {side} path was timed")
        figures[side] = (float(values[0]) * scale, int(values[1]), float(values[2]) * scale, values[3])
    return seconds, figures


def check_session_slack(checks, level, pending, modes, corners):
    negative = []
    detail = []
    faults = []
    for corner in corners:
        for mode in modes:
            try:
                seconds, figures = read_session(checks, mode, corner)
            except (Unreadable, OSError, ValueError, IndexError) as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            texts = []
            for side in SIDES:
                worst, ends, total, endpoint = figures[side]
                texts.append(f"{side} {worst:.1f} ps")
                if worst < 0:
                    negative.append(f"{mode} {corner} {side} {worst:.1f} ps, {count(ends, 'endpoint')}, "
                                    f"TNS {total:.1f} ps, worst at {endpoint}")
            detail.append(f"{mode} {corner}: {', '.join(texts)} ({seconds} s)")
    if faults:
        return False, [f"cannot judge: {len(faults)} of {len(modes) * len(corners)} sessions gave no figures"] \
            + faults + detail
    return accept(negative, detail + negative, level, pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--checks", required=True, type=pathlib.Path)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--route-report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--slack-modes", nargs="+",
                        help="judge slack from the OpenSTA sessions of these modes (slack_MODE_CORNER.txt)")
    parser.add_argument("--slack-corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    items = [
        ("constraints", lambda: check_constraints(args.checks)),
        ("endpoints", lambda: check_endpoints(args.checks)),
        ("placement", lambda: check_placement(args.checks)),
        ("macros", lambda: check_macros(args.checks)),
        ("supplies", lambda: check_supplies(args.checks)),
        ("nets", lambda: check_nets(args.checks)),
        ("drc", lambda: check_drc(args.checks, args.route_log, args.route_report)),
        ("slack", lambda: check_session_slack(args.checks, args.level, args.pending, args.slack_modes,
                                              args.slack_corners)
         if args.slack_modes else check_slack(args.checks, args.level, args.pending)),
    ]
    failed = []
    for name, item in items:
        try:
            verdict, detail = item()
        except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
            verdict, detail = False, [f"cannot judge: {error}"]
        label = {True: "PASS", False: "FAIL", "open": "OPEN"}[verdict]
        print(f"{label:5} {name:12} {detail[0]}")
        for line in detail[1:]:
            print(f"      {'':12} {line}")
        if verdict is False:
            failed.append(name)

    if failed:
        print(f"FLOW CHECK FAIL {args.level}: {', '.join(failed)}")
        return 1
    print(f"FLOW CHECK PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
