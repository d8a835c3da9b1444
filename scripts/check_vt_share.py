#!/usr/bin/env python3
"""SLVT share of the cells of fec_engine, fec_top and the whole chip."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
ENGINE = "fec_engine"
ENGINE_COPIES = 6
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def skip_group(words, at, path):
    """Index after the bracketed group that opens at words[at]."""
    depth = 0
    for index in range(at, len(words)):
        if words[index] in "([{":
            depth += 1
        elif words[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable(f"{path}: unbalanced brackets")


def netlist_masters(path):
    """Instance count by master for each module of a structural netlist."""
    try:
        return read_modules(tokens(path), path)
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: the netlist ends inside a statement")


def read_modules(words, path):
    modules = {}
    at = 0
    while at < len(words):
        if words[at] != "module":
            raise Unreadable(f"{path}: expected a module, found '{words[at]}'")
        name = words[at + 1]
        at = words.index(";", at) + 1
        masters = modules.setdefault(name, Counter())
        while at < len(words) and words[at] != "endmodule":
            word = words[at]
            if word in DECLARATIONS:
                at = words.index(";", at) + 1
                continue
            master = word.lstrip("\\")
            at += 1
            if words[at] == "#":
                at = skip_group(words, at + 1, path)
            while True:
                if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", words[at]):
                    raise Unreadable(f"{path}: cannot read the instance of {master} at '{words[at]}'")
                at += 1
                if words[at] == "[":
                    at = skip_group(words, at, path)
                if words[at] != "(":
                    raise Unreadable(f"{path}: cannot read the instance of {master} at '{words[at]}'")
                at = skip_group(words, at, path)
                masters[master] += 1
                if words[at] == ";":
                    at += 1
                    break
                if words[at] != ",":
                    raise Unreadable(f"{path}: cannot read the instance of {master} at '{words[at]}'")
                at += 1
        if at >= len(words):
            raise Unreadable(f"{path}: module {name} has no endmodule")
        at += 1
    return modules


def def_masters(path):
    """Component count by master of a DEF, checked against its COMPONENTS count."""
    try:
        lines = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    declared = None
    masters = Counter()
    with lines:
        for line in lines:
            if declared is None:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters[found.group(2)] += 1
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def flatten(modules, top, path):
    """Cell count by master under module top, with the file's own modules expanded."""
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    total = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for cell, number in flatten(modules, master, path).items():
                total[cell] += number * count
        else:
            total[master] += count
    return total


def sort_cells(masters, macros, where):
    """Counts by flavour for logic cells, physical cells, and macros."""
    logic = Counter()
    physical = Counter()
    macro_count = 0
    for master, count in masters.items():
        found = CELL.match(master)
        if found:
            flavour = FLAVOURS[found.group(2)]
            (physical if PHYSICAL.match(found.group(1)) else logic)[flavour] += count
        elif master in macros:
            macro_count += count
        else:
            raise Unreadable(f"{where}: {count} instances of {master}, which is no kit cell and no macro")
    return logic, physical, macro_count


def level(netlist, def_path, top, macros, known):
    """All placed cells of one level by master: the netlist's, with the DEF's fill, tap and decap
    cells where the netlist leaves them out. Both must agree on every other cell."""
    from_netlist = flatten(netlist_masters(netlist), top, netlist)
    placed = def_masters(def_path)
    netlist_cells = {m: c for m, c in from_netlist.items() if not PHYSICAL.match(m)}
    placed_cells = {m: c for m, c in placed.items() if not PHYSICAL.match(m)}
    if netlist_cells != placed_cells:
        differ = sorted(m for m in set(netlist_cells) | set(placed_cells)
                        if netlist_cells.get(m) != placed_cells.get(m))
        shown = ", ".join(f"{m} {netlist_cells.get(m, 0)}/{placed_cells.get(m, 0)}" for m in differ[:5])
        raise Unreadable(f"{netlist} and {def_path} differ (netlist/DEF): {shown}")
    physical = {m: c for m, c in from_netlist.items() if PHYSICAL.match(m)}
    placed_physical = {m: c for m, c in placed.items() if PHYSICAL.match(m)}
    if physical and physical != placed_physical:
        raise Unreadable(f"{netlist} and {def_path} differ in fill, tap and decap cells")
    expanded = Counter()
    for master, count in placed.items():
        if master in known:
            for cell, number in known[master].items():
                expanded[cell] += number * count
        else:
            expanded[master] += count
    return placed, expanded


def share(counts, flavour="SLVT"):
    total = sum(counts.values())
    return 100.0 * counts[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"],
                        help="a hard macro's master, counted apart (fakeram_256x128 by default)")
    arguments = parser.parse_args()
    macros = set(arguments.macro)

    try:
        engine, _ = level(arguments.engine_netlist, arguments.engine_def, ENGINE, macros, {})
        top, chip = level(arguments.top_netlist, arguments.top_def, "fec_top", macros, {ENGINE: engine})
        if top[ENGINE] != ENGINE_COPIES:
            raise Unreadable(f"{arguments.top_def}: {top[ENGINE]} instances of {ENGINE}, not {ENGINE_COPIES}")
        del top[ENGINE]
        rows = [("fec_engine (one copy)", engine), ("fec_top (own cells)", top),
                (f"chip (top and {ENGINE_COPIES} engines)", chip)]
        sorted_rows = [(name, *sort_cells(masters, macros, name)) for name, masters in rows]
    except Unreadable as error:
        print(f"VT SHARE ERROR: {error}")
        return 2

    print(f"SLVT share of logic cells, limit {LIMIT_PCT:.0f}%. Fill, tap and decap cells and macros are")
    print("counted apart, and the last column gives the share over every placed cell.\n")
    header = ("level", "logic", "RVT", "LVT", "SLVT", "SRAM", "SLVT %", "fill/tap/decap", "macros", "SLVT % placed")
    print("{:<28} {:>8} {:>8} {:>8} {:>8} {:>5} {:>7} {:>15} {:>7} {:>14}".format(*header))
    over = []
    for name, logic, physical, macro_count in sorted_rows:
        placed = logic + physical
        logic_share = share(logic)
        placed_share = share(placed)
        print("{:<28} {:>8,} {:>8,} {:>8,} {:>8,} {:>5,} {:>7.2f} {:>15,} {:>7,} {:>14.2f}".format(
            name, sum(logic.values()), logic["RVT"], logic["LVT"], logic["SLVT"], logic["SRAM"],
            logic_share, sum(physical.values()), macro_count, placed_share))
        if max(logic_share, placed_share) > LIMIT_PCT:
            over.append(name)

    if over:
        print(f"\nVT SHARE FAIL: SLVT above {LIMIT_PCT:.0f}% in {', '.join(over)}")
        return 1
    print("\nVT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
