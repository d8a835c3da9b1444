#!/usr/bin/env python3
"""Write the timing and IR records of both levels from their sign-off folders."""

import argparse
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

CORNERS = ("SS", "TT", "FF")

# The IR target is 3% of the supply at 1.25 times the workload's power. Sign-off solves at the
# workload's power, and static drop scales with current, so the sum of both levels is scaled.
IR_TARGET_PCT = 3.0
IR_POWER_FACTOR = 1.25

ITEM_SLACK = re.compile(
    r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least 0\), (.+?) to (.+?)"
    r"(?:; (\d+) of (\d+) endpoints miss, by (\d+(?:\.\d+)?(?:e-?\d+)?) ns in all)?$")
ITEM_DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+) \(")
ITEM_POWER = re.compile(r"^(\d+(?:\.\d+)?) mW on the run (\S+), mode (\S+), corner (\S+)$")
NOTE_TYPICAL = re.compile(r"paths that touch (\S+) are estimates")


class ResultError(Exception):
    pass


def fail(message):
    raise ResultError(message)


def need_file(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def load_toml(path, root):
    data = tomllib.loads(need_file(path).read_text())
    merged = {}
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        merge(merged, load_toml(root / include, root))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def ps(ns):
    return f"{ns * 1000:+.1f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return lines + [""]


def section(title, mark):
    return [title, mark * len(title), ""]


# sign-off folders

class Level:
    def __init__(self, folder, run, root):
        self.folder = folder
        self.run = run
        self.report = json.loads(need_file(folder / "report.json").read_text())
        self.name = self.report.get("name") or fail(f"{folder}/report.json has no name")
        self.verdict = self.report.get("verdict") or fail(f"{folder}/report.json has no verdict")
        self.figures = self.report.get("figures") or fail(f"{folder}/report.json has no figures")
        self.checks = self.report.get("checks") or fail(f"{folder}/report.json has no checks")
        self.config = load_toml(root / "signoff" / f"{self.name}.toml", root)
        self.modes = [mode["name"] for mode in self.config.get("mode", [])]
        if not self.modes:
            fail(f"signoff/{self.name}.toml names no mode")

    def check(self, name):
        if name not in self.checks:
            fail(f"{self.folder}/report.json has no check '{name}'")
        return self.checks[name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        fail(f"{self.folder}/report.json: check '{check}' has no item '{name}'")

    def figure(self, name):
        if name not in self.figures or self.figures[name] is None:
            fail(f"{self.folder}/report.json has no figure '{name}'")
        return float(self.figures[name])

    def title(self):
        return f"{self.name} (run {self.run}, SIGNOFF {self.verdict})"


# timing

class Corner:
    """One mode and corner: sign-off's slack items, its endpoint table and its path reports."""

    def __init__(self, level, mode, corner):
        self.mode = mode
        self.corner = corner
        folder = level.folder / "timing" / mode / corner
        self.folder = folder
        self.endpoints = {"max": [], "min": []}
        self.cells = {}
        for number, line in enumerate(need_file(folder / "sta.tsv").read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in self.endpoints:
                    fail(f"{folder}/sta.tsv:{number}: cannot read '{line[:80]}'")
                self.endpoints[fields[1]].append((float(fields[4]), fields[5], fields[6], fields[2]))
            elif fields[0] == "cell" and len(fields) > 3:
                self.cells[fields[1]] = fields[3:]
        for side in self.endpoints:
            if not self.endpoints[side]:
                fail(f"{folder}/sta.tsv has no {side} slack")

        self.setup = self.summary(level, "setup", "output_setup", "max")
        self.hold = self.summary(level, "hold", "output_hold", "min")
        self.setup_paths = read_paths(folder / "setup.rpt")
        self.hold_paths = read_paths(folder / "hold.rpt")

    def summary(self, level, register_item, port_item, side):
        worst = None
        total = 0.0
        failing = 0
        for name in (register_item, port_item):
            item = level.item("slack", f"{name}/{self.mode}/{self.corner}")
            match = ITEM_SLACK.match(item.get("text", ""))
            if not match:
                fail(f"{level.folder}/report.json: cannot read slack item {item.get('name')}: {item.get('text')}")
            slack = float(match.group(1))
            digits = len(match.group(1).split(".")[1]) if "." in match.group(1) else 0
            if worst is None or slack < worst[0]:
                worst = (slack, match.group(2), match.group(3), 0.6 * 10 ** -digits)
            if match.group(4):
                failing += int(match.group(4))
                total -= float(match.group(6))
            elif slack < 0 or item.get("status") != "pass":
                fail(f"{level.folder}/report.json: {item['name']} is {item.get('status')} at {slack} ns "
                     "without a count of failing endpoints")
        kind = "setup" if side == "max" else "hold"
        figure = level.figure(f"{kind}_slack_{self.mode}_{self.corner}_ns")
        if abs(figure - worst[0]) > max(worst[3], 5e-7):
            fail(f"{level.folder}: {kind} figure {figure} ns and items ({worst[0]} ns) disagree "
                 f"at {self.mode} {self.corner}")
        worst = (figure, worst[1], worst[2])

        # The endpoint table must give the same worst slack and the same count of failing endpoints.
        slacks = [entry[0] for entry in self.endpoints[side]]
        counted = sum(1 for slack in slacks if slack < 0)
        if abs(min(slacks) - worst[0]) > 5e-7 or counted != failing:
            fail(f"{self.folder}/sta.tsv reads {min(slacks)} ns and {counted} failing {kind} endpoints, "
                 f"the report {worst[0]} ns and {failing}")
        return {"worst": worst[0], "start": worst[1], "end": worst[2], "tns": total, "failing": failing}


def read_paths(path):
    """Path blocks of a timing report: start, end, group, slack and the report lines that name them."""
    paths = []
    block = None
    for line in need_file(path).read_text().splitlines():
        if line.startswith("Startpoint: "):
            block = {"start": line.split()[1], "lines": [line.rstrip()]}
        elif block is None:
            continue
        elif line.startswith("Endpoint: "):
            block["end"] = line.split()[1]
            block["lines"].append(line.rstrip())
        elif line.startswith("Path Group: "):
            block["group"] = line.split(": ", 1)[1]
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            block["slack"] = float(line.split()[0])
            block["lines"].append(line.strip())
            if "end" not in block:
                fail(f"{path}: a path without an endpoint")
            paths.append(block)
            block = None
    if not paths:
        fail(f"{path} holds no path")
    return paths


def worst_path(paths, slack, path):
    best = min(paths, key=lambda block: block["slack"])
    if abs(best["slack"] - slack) > 6e-5:
        fail(f"{path}: worst path reads {best['slack']} ns, sign-off {slack} ns")
    return best


def pin_instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class SramRule:
    """Which endpoints rest on a typical-only macro view.

    An endpoint is an estimate when it is a pin of such a macro, when a path to it starts at one,
    or when it is a register that such a macro feeds: an endpoint whose worst path starts at a macro
    pin in any mode, corner and check of the run. The last clause keeps the flag on a register whose
    worst path happens to start at another register in one corner."""

    def __init__(self, level, corners, prefix=""):
        masters = set()
        for note in level.check("slack").get("notes", []):
            masters.update(NOTE_TYPICAL.findall(note))
        for macro in level.config.get("macro", []):
            if "lib" not in macro:
                masters.add(macro["name"])
        self.masters = sorted(masters)
        self.instances = set()
        for corner in corners:
            for master in masters:
                self.instances.update(corner.cells.get(master, []))
        self.fed = set()
        for corner in corners:
            for side in ("max", "min"):
                for _, end, start, _ in corner.endpoints[side]:
                    if pin_instance(start) in self.instances:
                        self.fed.add(register_of(end))
        self.prefix = prefix

    def touches(self, start, end):
        return (pin_instance(start) in self.instances or pin_instance(end) in self.instances
                or register_of(end) in self.fed)

    def count(self, corner, side):
        return sum(1 for slack, end, start, _ in corner.endpoints[side]
                   if slack < 0 and self.touches(start, end))


def register_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


class TimingLevel:
    def __init__(self, level):
        self.level = level
        self.corners = {}
        for mode in level.modes:
            for corner in CORNERS:
                self.corners[(mode, corner)] = Corner(level, mode, corner)
        self.rule = SramRule(level, self.corners.values())

    def boundary_estimates(self):
        """Engine port paths whose inside end rests on a macro view, which the top then inherits."""
        found = []
        for corner in self.corners.values():
            for side in ("max", "min"):
                for _, end, start, kind in corner.endpoints[side]:
                    is_port = "/" not in end or "/" not in start
                    if is_port and self.rule.touches(start, end):
                        found.append((corner.mode, corner.corner, kind, start, end))
        return found


def timing_table(timing, engine_boundary_sram, engine_instances):
    rule = timing.rule
    rows = []
    for (mode, corner_name), corner in timing.corners.items():
        cells = [mode, corner_name]
        for side, result in (("max", corner.setup), ("min", corner.hold)):
            estimate = rule.touches(result["start"], result["end"])
            if engine_boundary_sram and (pin_instance(result["start"]) in engine_instances
                                         or pin_instance(result["end"]) in engine_instances):
                estimate = True
            figure = ps(result["worst"])
            if estimate:
                firm = [slack for slack, end, start, _ in corner.endpoints[side]
                        if not rule.touches(start, end)]
                figure += " (estimate"
                figure += f", {ps(min(firm))} without SRAM paths)" if firm else ")"
            cells.append(figure)
            cells.append(f"{result['tns'] * 1000:.1f}")
            failing = str(result["failing"])
            through = rule.count(corner, side)
            if through:
                failing += f" ({through} estimates)"
            cells.append(failing)
        rows.append(cells)
    header = ["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Setup failing",
              "Hold WNS (ps)", "Hold TNS (ps)", "Hold failing"]
    return table(header, rows)


def sram_worst(timing):
    main = timing.level.modes[0]
    parts = []
    for corner_name, side, kind in (("SS", "max", "setup"), ("SS", "min", "hold"), ("FF", "min", "hold")):
        corner = timing.corners[(main, corner_name)]
        marked = [slack for slack, end, start, _ in corner.endpoints[side] if timing.rule.touches(start, end)]
        if not marked:
            fail(f"{corner.folder}: no {kind} endpoint rests on the SRAM view")
        parts.append(f"{ps(min(marked))} ps {kind} at {corner_name}")
    return (f"Of the endpoints that rest on the SRAM view in mode {main}, the worst are at "
            + ", ".join(parts[:-1]) + f" and {parts[-1]} (estimates).")


def path_excerpts(timing, root):
    level = timing.level
    main = level.modes[0]
    lines = []
    for corner_name, side in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
        corner = timing.corners[(main, corner_name)]
        result = getattr(corner, side)
        paths = corner.setup_paths if side == "setup" else corner.hold_paths
        report = corner.folder / f"{side}.rpt"
        block = worst_path(paths, result["worst"], report)
        estimate = timing.rule.touches(block["start"], block["end"])
        where = relative(report, root)
        lines.append(f"Worst {side} path in {main} at {corner_name} ({where}"
                     + (", an estimate" if estimate else "") + "):")
        lines += ["", ".. code-block:: text", ""]
        lines += ["   " + text for text in block["lines"]]
        lines.append("")
    return lines


def clock_table(level):
    rows = []
    for mode in level.modes[:1]:
        for corner in CORNERS:
            for clock in clocks_of(level):
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in level.figures:
                    fail(f"{level.folder}/report.json has no figure {key}")
                item = level.item("clocks", f"port_skew/{mode}/{corner}/{clock}")
                spread = re.match(r"^(\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at most (\d+(?:\.\d+)?)\)",
                                  item.get("text", ""))
                if not spread:
                    fail(f"{level.folder}/report.json: cannot read {item['name']}: {item.get('text')}")
                rows.append([corner, clock, f"{level.figure(key) * 1000:.1f}",
                             f"{float(spread.group(1)) * 1000:.1f}", f"{float(spread.group(2)) * 1000:.1f}"])
    return table(["Corner", "Clock", "Mean arrival (ps)", "Farthest port register (ps)",
                  "Allowed (ps)"], rows)


def clocks_of(level):
    found = []
    for key in level.figures:
        match = re.match(rf"^clock_arrival_(\w+?)_{level.modes[0]}_SS_ns$", key)
        if match:
            found.append(match.group(1))
    if not found:
        fail(f"{level.folder}/report.json has no clock arrival figures")
    return sorted(found)


def flat_section(folder, run, engine_rule):
    lines = section("Flat timing", "-")
    rows = []
    header = None
    for corner in ("SS", "FF"):
        path = need_file(folder / corner / "summary.tsv")
        text = path.read_text().splitlines()
        if not text:
            fail(f"{path} is empty")
        columns = text[0].split("\t")
        for column in ("corner", "mode", "check", "paths", "worst_ps"):
            if column not in columns:
                fail(f"{path} has no column '{column}'")
        if header is None:
            header = columns
        elif columns != header:
            fail(f"{path} has other columns than the SS summary")
        for number, line in enumerate(text[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: cannot read '{line}'")
            row = dict(zip(columns, fields))
            if row["corner"] != corner:
                fail(f"{path}:{number}: corner {row['corner']} in the {corner} summary")
            worst = row["worst_ps"]
            if worst != "none":
                try:
                    float(worst)
                except ValueError:
                    fail(f"{path}:{number}: cannot read the slack '{worst}'")
            rows.append(row)
        if len(text) < 2:
            fail(f"{path} has no result")

    # Rows over all paths take in the engines' own paths, some of which run through the SRAMs.
    # Their figure is an estimate unless the flat report shows that the worst path touches none.
    shown = []
    extra = [column for column in header if column not in ("corner", "mode", "check", "paths", "worst_ps")]
    for row in rows:
        worst = row["worst_ps"]
        if worst == "none":
            figure = "no path"
        else:
            figure = f"{float(worst):+.1f}"
            if row["paths"] == "all" and flat_worst_touches_sram(folder, row, engine_rule):
                figure += " (estimate)"
        shown.append([row["corner"], row["mode"], row["check"], row["paths"], figure]
                     + [row[column] for column in extra])
    lines.append(f"Flat timing reads the top's netlist with every engine linked from the engine's own "
                 f"netlist and parasitics (run {run}, summaries in ``{folder}/{{SS,FF}}/summary.tsv``). "
                 "A row over all paths is marked as an estimate where the worst path of the flat report "
                 "rests on an SRAM by the rule above, or where no flat report shows that path.")
    lines.append("")
    lines += table(["Corner", "Mode", "Check", "Paths", "Worst (ps)"]
                   + [column.replace("_", " ").capitalize() for column in extra], shown)
    return lines


def flat_worst_touches_sram(folder, row, engine_rule):
    report = folder / row["corner"] / f"{row['mode']}_{row['check']}.rpt"
    if not report.is_file():
        return True
    text = report.read_text()
    heading = f"==== {row['check']}, {row['paths']}"
    if heading not in text:
        return True
    part = text.split(heading, 1)[1].split("\n====", 1)[0]
    start = re.search(r"^Startpoint: (\S+)", part, re.M)
    end = re.search(r"^Endpoint: (\S+)", part, re.M)
    if not start or not end:
        return True
    inside = []
    for pin in (start.group(1), end.group(1)):
        match = re.match(r"^u_engine\d+/(.+)$", pin)
        inside.append(match.group(1) if match else None)
    if inside[0] is None and inside[1] is None:
        return False
    return engine_rule.touches(inside[0] or "", inside[1] or "")


def relative(path, root):
    try:
        return str(path.resolve().relative_to(root.resolve()))
    except ValueError:
        return str(path)


def write_timing(engine, top, flat, flat_run, root):
    engine_timing = TimingLevel(engine)
    top_timing = TimingLevel(top)
    boundary = engine_timing.boundary_estimates()
    engine_instances = set()
    for corner in top_timing.corners.values():
        engine_instances.update(corner.cells.get(engine.name, []))

    lines = [f".. Generated by scripts/results.py from the sign-off folders of runs {engine.run} and "
             f"{top.run}. Edit the script, not this file.", ""]
    lines += ["Timing results", "==============", ""]
    lines.append(
        f"These are the slack figures of the sign-off runs {engine.run} ({engine.name}, SIGNOFF "
        f"{engine.verdict}) and {top.run} ({top.name}, SIGNOFF {top.verdict}), as sign-off timed them "
        "with extracted parasitics and 5% OCV at every mode and corner. The record is written by "
        "``scripts/results.py`` from each run's ``report.json``, endpoint tables (``sta.tsv``) and path "
        "reports (``setup.rpt``, ``hold.rpt``). WNS is the worst slack of register and port endpoints "
        "together, TNS the sum of the negative endpoint slacks, and a failing endpoint one with negative "
        "slack. Sign-off holds every figure below to zero or more, TT included.")
    lines.append("")
    masters = ", ".join(engine_timing.rule.masters) or "none"
    lines.append(
        f"The SRAM ({masters}) has a typical-only timing view, so a figure that rests on it is an "
        "estimate. We mark an endpoint as an estimate when it is an SRAM pin, when its path starts at "
        "one, or when it is a register that an SRAM feeds (an endpoint whose worst path starts at an "
        "SRAM pin in some mode, corner and check of the run). Paths that start at such a register are "
        "not marked, because they launch from the register's own clock. "
        f"In {engine.run} it finds {len(engine_timing.rule.fed):,} registers fed by the "
        f"{len(engine_timing.rule.instances)} SRAM instances. Where the worst path of a mode and corner "
        "is an estimate, the table also gives the worst slack of the endpoints that the rule leaves "
        "out, and a failing count says how many of its endpoints are estimates. The rule sees the worst "
        "path of each endpoint only, so a register that an SRAM feeds but whose worst path always starts "
        "elsewhere is not marked.")
    lines.append("")
    if boundary:
        lines.append(f"{len(boundary)} port paths of the engine rest on the SRAM view, so every top path "
                     "at an engine pin is marked as an estimate too.")
    else:
        lines.append("No port path of the engine starts or ends at an SRAM pin or at a register that an "
                     "SRAM feeds, so the top's paths at the engine pins, which are timed on the engine's "
                     "Liberty views, do not rest on the SRAM view.")
    lines.append("")

    for timing in (engine_timing, top_timing):
        level = timing.level
        lines += section(level.title(), "-")
        lines += timing_table(timing, bool(boundary) and timing is top_timing, engine_instances)
        others = []
        for item in level.check("slack").get("items", []):
            kind = item["name"].split("/")[0]
            if kind not in ("setup", "output_setup", "hold", "output_hold") and item.get("status") != "pass":
                others.append(f"{item['name']}: {item.get('text')}")
        kinds = sorted({item["name"].split("/")[0] for item in level.check("slack").get("items", [])}
                       - {"setup", "output_setup", "hold", "output_hold"})
        if others:
            lines.append("Other slack items that do not pass: " + "; ".join(others) + ".")
        else:
            lines.append(f"The other slack items of sign-off ({', '.join(k.replace('_', ' ') for k in kinds)}) "
                         "pass in every mode and corner.")
        lines.append("")
        if timing.rule.instances:
            lines.append(sram_worst(timing))
            lines.append("")
        lines += path_excerpts(timing, root)
        lines.append(f"Clock arrival at the port registers of {level.name} in mode {level.modes[0]}, "
                     "from which the port budgets count, and the distance of the farthest port register "
                     "from that mean:")
        lines.append("")
        lines += clock_table(level)

    if flat is not None:
        lines += flat_section(flat, flat_run, engine_timing.rule)
    else:
        lines += section("Flat timing", "-")
        lines.append("No flat timing summary was given to the script, so this record has no flat figures.")
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


# IR drop

def upf_rails(root):
    text = need_file(root / "upf" / "fec_top.upf").read_text()
    volts = {}
    ground = set()
    for net, states in re.findall(r"^add_port_state (\S+)((?: -state \{[^}]*\})+)", text, re.M):
        for name, value in re.findall(r"\{(\S+) (\S+)\}", states):
            if name == "GND":
                ground.add(net)
                volts[net] = float(value)
            elif value != "off":
                volts[net] = float(value)
    mapping = {}
    for net, ports in re.findall(r"^connect_supply_net (\S+) -ports \{([^}]*)\}", text, re.M):
        for port in ports.split():
            if "/" in port:
                mapping[port.split("/", 1)[1]] = net
    domains = {}
    for domain, power, ground_net in re.findall(
            r"^set_domain_supply_net (\S+) -primary_power_net (\S+) -primary_ground_net (\S+)", text, re.M):
        domains.setdefault(power, []).append(domain)
        domains.setdefault(ground_net, []).append(domain)
    if not volts or not mapping or not domains:
        fail("upf/fec_top.upf gives no port states, engine supply pins or domain supplies")
    return volts, ground, mapping, {net: ", ".join(names) for net, names in domains.items()}


def read_voltages(path):
    need_file(path)
    with path.open() as handle:
        header = handle.readline().strip().split(",")
        wanted = ["Instance", "X location", "Y location", "Voltage"]
        for column in wanted:
            if column not in header:
                fail(f"{path} has no column '{column}'")
        index = [header.index(column) for column in wanted]
        names, xs, ys, volts = [], [], [], []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(header):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            try:
                x, y, v = float(fields[index[1]]), float(fields[index[2]]), float(fields[index[3]])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            names.append(fields[index[0]].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(v)
    if not volts:
        fail(f"{path} holds no voltage")
    return names, np.array(xs), np.array(ys), np.array(volts)


class Rail:
    def __init__(self, level, net, supply, is_ground):
        self.net = net
        self.supply = supply
        path = level.folder / "ir" / f"{net}.voltage.csv"
        self.path = path
        names, self.x, self.y, volts = read_voltages(path)
        self.drop = volts if is_ground else supply - volts
        worst = int(np.argmax(self.drop))
        self.worst_mv = self.drop[worst] * 1000
        self.worst_pct = self.drop[worst] / supply * 100
        self.where = (names[worst], self.x[worst], self.y[worst])
        self.pins = len(volts)
        item = level.item("ir", f"drop/{net}")
        match = ITEM_DROP.match(item.get("text", ""))
        if not match:
            fail(f"{level.folder}/report.json: cannot read ir item drop/{net}: {item.get('text')}")
        self.limit_pct = float(match.group(2))
        if abs(float(match.group(1)) - self.worst_pct) > 0.005:
            fail(f"{path} reads {self.worst_pct:.4f}%, sign-off's drop/{net} {match.group(1)}%")
        power = need_file(level.folder / "ir" / f"{net}.log").read_text()
        found = re.search(r"^Total power\s*:\s*(\S+) W", power, re.M)
        if not found:
            fail(f"{level.folder}/ir/{net}.log has no total power")
        self.power_mw = float(found.group(1)) * 1000


def bumps(points):
    """Group a net's source points into bumps: points closer than 15 um share a pad."""
    coords = np.array([(x, y) for _, x, y in points])
    group = list(range(len(coords)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    order = np.argsort(coords[:, 0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if coords[second, 0] - coords[first, 0] > 15:
                break
            if abs(coords[second, 1] - coords[first, 1]) < 15:
                group[root(first)] = root(second)
    return len({root(index) for index in range(len(coords))})


def power_item(level):
    item = level.item("power", "total")
    match = ITEM_POWER.match(item.get("text", ""))
    if not match:
        fail(f"{level.folder}/report.json: cannot read the power item: {item.get('text')}")
    return float(match.group(1)), match.group(2), match.group(3), match.group(4)


def macro_power(levels):
    taken = {}
    for level in levels:
        for master, value in level.config.get("power", {}).get("macro_mw", {}).items():
            taken[master] = (float(value), level.name)
    if not taken:
        fail("no signoff/*.toml sets power.macro_mw")
    return taken


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}


def draw_text(pixels, text, left, top, scale=2, colour=(0, 0, 0)):
    for index, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    pixels[y:y + scale, x:x + scale] = colour
    return left + len(text) * 6 * scale


def colour_map(values):
    anchors = np.array([(48, 18, 59), (40, 120, 240), (30, 200, 160), (170, 220, 50), (250, 180, 40),
                        (200, 30, 20)], dtype=float)
    position = np.clip(values, 0, 1) * (len(anchors) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(anchors) - 1)
    fraction = (position - low)[..., None]
    return anchors[low] * (1 - fraction) + anchors[high] * fraction


def draw_map(path, rail, width_um, height_um):
    width = 960
    scale = width / width_um
    height = int(round(height_um * scale))
    grid = np.full((height, width), -1.0)
    columns = np.clip((rail.x * scale).astype(int), 0, width - 1)
    rows = np.clip(((height_um - rail.y) * scale).astype(int), 0, height - 1)
    np.maximum.at(grid, (rows, columns), rail.drop)

    # Sparse pins (engine supply pins, lone cells) are drawn as small squares to stay visible.
    spread = grid.copy()
    for dy in (-2, -1, 0, 1, 2):
        for dx in (-2, -1, 0, 1, 2):
            spread = np.maximum(spread, np.roll(np.roll(grid, dy, 0), dx, 1))
    spread = np.where(grid >= 0, grid, spread)
    top_drop = rail.drop.max()
    image = np.full((height + 50, width, 3), 255.0)
    body = np.full((height, width, 3), 225.0)
    known = spread >= 0
    body[known] = colour_map(spread[known] / top_drop)
    image[:height] = body
    image[height - 1:height + 1] = 0

    bar_top = height + 8
    bar = colour_map(np.linspace(0, 1, 600))
    image[bar_top:bar_top + 12, 40:640] = bar[None, :, :]
    labels_top = bar_top + 16
    for value in (0.0, top_drop / 2, top_drop):
        text = f"{value * 1000:.1f} mV"
        centre = 40 + int(599 * value / top_drop)
        left = centre - len(text) * 6
        image[bar_top + 12:bar_top + 15, centre:centre + 1] = 0
        draw_text(image, text, left, labels_top)
    draw_text(image, rail.net, 700, bar_top + 4)
    write_png(path, np.clip(image, 0, 255))


def write_ir(engine, top, root, picture):
    volts, ground, mapping, domains = upf_rails(root)
    supplies = {volts[net] for net in volts if net not in ground}
    if len(supplies) != 1:
        fail(f"upf/fec_top.upf gives the power nets {len(supplies)} voltages, and the record takes one")
    supply = supplies.pop()
    top_rails = {net: Rail(top, net, supply, net in ground) for net in sorted(volts)}
    engine_rails = {net: Rail(engine, net, supply, mapping[net] in ground) for net in sorted(mapping)}

    engine_power = power_item(engine)
    top_power = power_item(top)
    taken = macro_power([engine, top])
    engine_config = engine.config.get("power", {})
    top_sources = top.config.get("power", {}).get("sources", {})
    if not top_sources:
        fail(f"signoff/{top.name}.toml and its includes give no power.sources")
    engine_sources = engine_config.get("sources", {})
    timing_cells = TimingCells(engine)

    lines = [f".. Generated by scripts/results.py from the sign-off folders of runs {engine.run} and "
             f"{top.run}. Edit the script, not this file.", ""]
    lines += ["IR drop results", "===============", ""]
    lines.append(
        f"These are the static IR drops of the sign-off runs {engine.run} ({engine.name}) and {top.run} "
        f"({top.name}), written by ``scripts/results.py``. Each figure is the worst drop over every supply "
        "pin in the run's ``ir/NET.voltage.csv``: the supply less the lowest voltage on a power net, and "
        "the highest voltage on a ground net. The script stops where its reading differs from sign-off's "
        "own ir item by more than 0.005% of the supply. The SRAMs' power is only what their Liberty and "
        "power.macro_mw give, so every figure here is an estimate.")
    lines.append("")

    lines += section("Workload and sources", "-")
    rows = []
    for level, power in ((engine, engine_power), (top, top_power)):
        rows.append([level.name, level.run, power[1], f"{power[2]}, {power[3]}", f"{power[0]:.1f}",
                     f"{level.figure('macro_power_mw'):.1f}"])
    lines += table(["Level", "Run", "Workload", "Mode, corner", "Power (mW)", "Of it in macros (mW)"], rows)
    sram_lines = []
    for master, (value, where) in sorted(taken.items()):
        count = len(timing_cells.instances(master))
        sram_lines.append(f"{value:g} mW for each instance of {master} ({count} in each engine, "
                          f"{value * count:g} mW; power.macro_mw in signoff/{where}.toml or its include)")
    lines.append(
        "Sign-off takes the power of the bench run named in each level's [power] table, or of the run "
        f"named workload where the table names none (``signoff/{top.name}.toml`` sets only the mode). "
        "The SRAM power taken on top of the Liberty power is " + "; ".join(sram_lines) + ". "
        "At the top each engine counts with the power of its own run, as sign-off notes: "
        + "; ".join(top.check("power").get("notes", [])) + ".")
    lines.append("")
    rows = []
    for net in sorted(top_sources):
        points = top_sources[net]
        layers = ", ".join(sorted({point[0] for point in points}))
        rows.append([top.name, net, f"{bumps(points)} bumps, {len(points)} points on {layers}",
                     f"signoff/{top.name}.sources.toml"])
    if engine_sources:
        for net in sorted(engine_sources):
            points = engine_sources[net]
            rows.append([engine.name, net, f"{len(points)} points", f"signoff/{engine.name}.toml"])
    else:
        for note in engine.check("ir").get("notes", []):
            for net, shapes in re.findall(r"(\w+) over its (\d+ pin shapes on \w+)", note):
                rows.append([engine.name, net, shapes, "its own pins (no power.sources)"])
    lines += table(["Level", "Net", "Fed at", "From"], rows)

    lines += section("Drop at each level", "-")
    rows = []
    for level, rails in ((engine, engine_rails), (top, top_rails)):
        for net, rail in rails.items():
            outer = mapping.get(net, net) if level is engine else net
            name, x, y = rail.where
            within = "within" if rail.worst_pct <= rail.limit_pct else "over"
            rows.append([level.name, net if outer == net else f"{net} (on {outer})",
                         f"{rail.worst_mv:.2f}", f"{rail.worst_pct:.3f}",
                         f"{rail.limit_pct:g}% ({within})", f"``{name}`` ({x:.1f}, {y:.1f})"])
    lines += table(["Level", "Net", "Worst drop (mV)", "% of supply", "Share", "Where"], rows)
    limits = {level.name: level.config.get("limits", {}).get("ir_drop_pct") for level in (engine, top)}
    for level, rails in ((engine, engine_rails), (top, top_rails)):
        locked = limits[level.name]
        if locked is None:
            fail(f"signoff/{level.name}.toml and its includes set no limits.ir_drop_pct")
        for rail in rails.values():
            if abs(rail.limit_pct - float(locked)) > 1e-9:
                fail(f"{level.name}: sign-off held {rail.net} to {rail.limit_pct}%, the limits file to {locked}%")
    lines.append(
        f"The shares are the locked limits.ir_drop_pct of each level ({limits[engine.name]:g}% for "
        f"{engine.name}, {limits[top.name]:g}% for {top.name}), which sign-off holds each rail to at the "
        "workload's power. The engine's rails are its own VDD and VSS, which the UPF joins to "
        + ", ".join(sorted({f'{outer}' for outer in mapping.values()})) + " at the top.")
    lines.append("")

    lines += section("Both levels together", "-")
    share_sum = float(limits[engine.name]) + float(limits[top.name])
    rows = []
    for net, rail in top_rails.items():
        inner = [engine_rails[pin] for pin, outer in mapping.items() if outer == net]
        engine_pct = max((r.worst_pct for r in inner), default=0.0)
        total = rail.worst_pct + engine_pct
        scaled = total * IR_POWER_FACTOR
        verdict = "met" if scaled <= IR_TARGET_PCT else "missed"
        rows.append([f"{net} ({domains.get(net, 'no domain')})", f"{rail.worst_pct:.3f}",
                     f"{engine_pct:.3f}" if inner else "none", f"{total:.3f}",
                     f"{scaled:.3f}", f"{IR_TARGET_PCT:g} ({verdict})"])
    lines += table(["Top rail", f"{top.name} %", f"{engine.name} %", "Sum %",
                    f"Sum x {IR_POWER_FACTOR:g} %", "Target %"], rows)
    lines.append(
        f"The requirement holds IR to {IR_TARGET_PCT:g}% at {IR_POWER_FACTOR:g} times the workload's power. "
        f"Static drop is linear in current, so the sum at the workload's power is scaled by "
        f"{IR_POWER_FACTOR:g}, and the locked shares add to {share_sum:g}% "
        f"({share_sum * IR_POWER_FACTOR:g}% at {IR_POWER_FACTOR:g} times). The sum adds the worst points "
        "of the two levels, which need not lie on one current path, so it is an upper bound. VDD feeds "
        "the top's own cells alone and has no engine part.")
    lines.append("")

    worst = max(top_rails.values(), key=lambda rail: rail.worst_pct)
    draw_map(picture, worst, top.figure("die_width_um"), top.figure("die_height_um"))
    lines += section(f"Drop map of {worst.net} at the top", "-")
    lines += [f".. image:: {picture.name}", "   :width: 960",
              f"   :alt: static drop on {worst.net} over the top, {worst.pins} supply pins", ""]
    lines.append(
        f"{worst.net} is the top's worst rail in run {top.run}. Each pixel is {top.figure('die_width_um') / 960:.1f} um "
        f"and shows the worst drop of the supply pins in it, drawn from ``{relative(worst.path, root)}`` "
        f"({worst.pins} pins). Grey has no pin of the net. The engine row has one point for each "
        "engine, because the top sees an engine as one instance.")
    lines.append("")
    lines.append("Not covered here: the current files (``ir/NET.current.csv``) were not read, so "
                 "electromigration is unchecked, and decap and the drop while VDDS switches are not modelled.")
    return "\n".join(lines).rstrip() + "\n"


class TimingCells:
    """Instance lists of the macro masters, from the first endpoint table of a level."""

    def __init__(self, level):
        path = need_file(level.folder / "timing" / level.modes[0] / "TT" / "sta.tsv")
        self.cells = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "cell" and len(fields) > 3:
                self.cells[fields[1]] = fields[3:]

    def instances(self, master):
        if master not in self.cells:
            fail(f"no instance of {master} in the endpoint table")
        return self.cells[master]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, type=Path, help="engine sign-off folder")
    parser.add_argument("--engine-run", required=True)
    parser.add_argument("--top", required=True, type=Path, help="top sign-off folder")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--flat", type=Path, help="flat timing folder with SS/ and FF/ summaries")
    parser.add_argument("--flat-run", help="what the flat timing read, such as 'top-s4 with engine-s4'")
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--timing", type=Path, default=Path("runs/timing_results.rst"))
    parser.add_argument("--ir", type=Path, default=Path("runs/ir_results.rst"))
    parser.add_argument("--picture", type=Path, default=Path("runs/top_ir_drop.png"))
    args = parser.parse_args()
    if args.flat is not None and not args.flat_run:
        parser.error("--flat needs --flat-run")

    try:
        engine = Level(args.engine, args.engine_run, args.root)
        top = Level(args.top, args.top_run, args.root)
        timing = write_timing(engine, top, args.flat, args.flat_run, args.root)
        picture = args.picture.with_suffix(".tmp.png")
        ir = write_ir(engine, top, args.root, picture)
    except ResultError as error:
        print(f"results.py: {error}", file=sys.stderr)
        return 1

    # Nothing is written until every figure has been read.
    args.timing.write_text(timing)
    args.ir.write_text(ir.replace(picture.name, args.picture.name))
    picture.replace(args.picture)
    print(f"wrote {args.timing}, {args.ir} and {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
