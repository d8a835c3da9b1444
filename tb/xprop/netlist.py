#!/usr/bin/env python3
"""Cell models and broken copies of a gate-level netlist for the four-state runs."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from check_clamps import CheckError, read_text  # noqa: E402
from scan_shift import write_cell_models  # noqa: E402


def instance_statement(text, name):
    """Find the one statement that instantiates NAME, and return its span and text."""
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape("\\" + name) + r"\s+\(.*?\);\n", re.S | re.M)
    found = list(pattern.finditer(text))
    if not found:
        pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(name) + r"\s+\(.*?\);\n", re.S | re.M)
        found = list(pattern.finditer(text))
    if len(found) != 1:
        raise CheckError(f"instance {name} found {len(found)} times")
    return found[0]


def pin_connection(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()\s]+)\s*\)", statement)
    if not match:
        raise CheckError(f"no single-net connection of pin {pin} in {statement.strip()[:80]!r}")
    return match


def cells(options):
    used = set()
    for netlist in options.netlist:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", read_text(netlist), re.M))
    suffixes = sorted({cell.rsplit("_", 1)[1] for cell in used})
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(options.cell_models, suffixes, pathlib.Path(options.out))
    missing = sorted(used - models)
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing[:8])}")
    print(f"{len(used)} cell types of suffixes {', '.join(suffixes)}, models written to {options.out}")


def break_copy(options):
    text = read_text(options.netlist)
    match = instance_statement(text, options.instance)
    statement = match.group(0)

    # remove: the clamp goes, and its output net is joined to the engine net
    if options.mode == "remove":
        source = pin_connection(statement, "A").group(1)
        target = pin_connection(statement, "Y").group(1)
        text = text[:match.start()] + text[match.end():]
        position = text.rindex("endmodule")
        text = text[:position] + f" assign {target} = {source};\n" + text[position:]
        action = f"removed {match.group(1)} {options.instance}, assign {target} = {source}"

    # foreign: the clamp takes its enable from another station's clamp
    elif options.mode == "foreign":
        if not options.donor:
            raise CheckError("--mode foreign needs --donor")
        donor = pin_connection(instance_statement(text, options.donor).group(0), "B").group(1)
        enable = pin_connection(statement, "B")
        broken = statement[:enable.start(1)] + donor + statement[enable.end(1):]
        text = text[:match.start()] + broken + text[match.end():]
        action = f"pin B of {options.instance} moved from {enable.group(1)} to {donor}, the enable of {options.donor}"

    # enable: the clamp stays, with its enable pin tied open
    else:
        enable = pin_connection(statement, "B")
        broken = statement[:enable.start(1)] + "1'b1" + statement[enable.end(1):]
        text = text[:match.start()] + broken + text[match.end():]
        action = f"tied pin B of {options.instance} to 1'b1 (was {enable.group(1)})"

    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text(text)
    print(f"{options.out}: {action}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("cells", help="write the kit's cell models for the cells a netlist uses")
    models.add_argument("--netlist", action="append", required=True, help="netlist (repeat)")
    models.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    models.add_argument("--out", required=True)

    broken = commands.add_parser("break", help="write a copy of a netlist with one clamp broken")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--instance", required=True, help="clamp cell, as the netlist names it")
    broken.add_argument("--mode", required=True, choices=["remove", "enable", "foreign"])
    broken.add_argument("--donor", help="clamp whose enable the foreign mode takes")
    broken.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        if options.command == "cells":
            cells(options)
        else:
            break_copy(options)
    except (CheckError, OSError) as error:
        print(f"netlist.py: error: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
