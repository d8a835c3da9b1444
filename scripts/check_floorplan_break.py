#!/usr/bin/env python3
"""Broken copies of the top's passing placed DEF and settings, each of which the floorplan check must fail."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECK = pathlib.Path(__file__).with_name("check_floorplan.py")
MOVED_PIN = "apb_psel"
WIDENED_ENGINE = "u_engine5"
MIRRORED_ENGINE = "u_engine3"
CHANNEL_WEST, CHANNEL_EAST = "u_engine2", "u_engine3"
UNCLAMPED_ENGINE, UNCLAMPED_BIT, UNCLAMPED_CHAIN = "u_engine2", 1, 9
LATTICE = 1728


class BreakError(Exception):
    pass


def section_span(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END {name}", text, re.S | re.M)
    if not match:
        raise BreakError(f"the DEF has no {name} section")
    return match.span()


def die(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise BreakError("the DEF has no DIEAREA")
    return [int(value) for value in match.groups()]


def component(text, name):
    start, end = section_span(text, "COMPONENTS")
    pattern = re.compile(rf"^(\s*- {re.escape(name)} (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.M)
    match = pattern.search(text, start, end)
    if not match:
        raise BreakError(f"no placed component {name}")
    return match


def block_width(lef, master):
    found = re.search(rf"^MACRO\s+{master}\b.*?^\s*SIZE\s+([\d.]+)\s+BY", lef.read_text(), re.S | re.M)
    if not found:
        raise BreakError(f"{lef}: no SIZE for {master}")
    return round(float(found.group(1)) * 1000)


def move_pin(text):
    start, end = section_span(text, "PINS")
    pattern = re.compile(rf"^\s*- {re.escape(MOVED_PIN)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                         re.S | re.M)
    match = pattern.search(text, start, end)
    if not match:
        raise BreakError(f"no placed pin {MOVED_PIN}")
    x0, _, x1, y1 = die(text)
    place = f"( {(x0 + x1) // 2} {y1 - 96} ) S"
    return text[: match.start(1) - 2] + place + text[match.end(3):]


def move_engine(text, shift):
    match = component(text, WIDENED_ENGINE)
    x = int(match.group(3)) + shift
    return text[: match.start(3)] + str(x) + text[match.end(3):]


def mirror_engine(text):
    match = component(text, MIRRORED_ENGINE)
    return text[: match.start(6)] + "FN" + text[match.end(6):]


def cell_into_channel(text, width):
    """The first plainly named cell of the top, moved into the channel east of CHANNEL_WEST."""
    west = component(text, CHANNEL_WEST)
    start, end = section_span(text, "COMPONENTS")
    pattern = re.compile(r"^(\s*- ([A-Za-z_]\w*) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \) )", re.M)
    for match in pattern.finditer(text, start, end):
        if match.group(3) != "fec_engine" and not match.group(3).startswith("TAPCELL"):
            x = int(west.group(3)) + width + 1080
            y = int(west.group(4))
            return match.group(2), text[: match.start(4)] + f"{x} {y}" + text[match.end(5):]
    raise BreakError("no placed cell to move")


def bypass_clamp(text):
    """The engine's scan output joins its clamp's output net, so the chain no longer passes the clamp."""
    start, end = section_span(text, "NETS")
    entries = list(re.finditer(r"^\s*- \S+ [^;]*;", text[start:end], re.M))
    engine_pin = f"( {UNCLAMPED_ENGINE} scan_out[{UNCLAMPED_BIT}] )"
    source = [entry for entry in entries if engine_pin in entry.group()]
    if len(source) != 1:
        raise BreakError(f"{len(source)} nets hold {engine_pin}")
    loads = re.findall(r"\( (\S+) A \)", source[0].group())
    if len(loads) != 1:
        raise BreakError(f"the net of {engine_pin} has {len(loads)} gate inputs, not one")
    clamp_output = f"( {loads[0]} Y )"
    target = [entry for entry in entries if clamp_output in entry.group()]
    if len(target) != 1:
        raise BreakError(f"{len(target)} nets hold {clamp_output}")

    edits = [(source[0], source[0].group().replace(engine_pin + " ", "", 1)),
             (target[0], target[0].group().replace(clamp_output, f"{clamp_output} {engine_pin}", 1))]
    body = text[start:end]
    for entry, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        body = body[: entry.start()] + replacement + body[entry.end():]
    return text[:start] + body + text[end:]


def raise_layer(config):
    changed, count = re.subn(r"^(export MAX_ROUTING_LAYER\s*=\s*)M7\s*$", r"\1M8", config, flags=re.M)
    if count != 1:
        raise BreakError("the flow settings have no MAX_ROUTING_LAYER = M7 line")
    return changed


def run_check(def_file, config, settings, lefs):
    command = [sys.executable, str(CHECK), "--level", "top", "--def", str(def_file), "--settings", str(settings),
               "--config", str(config), "--lef", *map(str, lefs)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path, help="a placed top DEF that passes the check")
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    status, output = run_check(args.def_file, args.config, args.settings, args.lef)
    print("\n".join(output[-3:]))
    if status != 0 or not output or output[-1] != "check_floorplan: every target met":
        print(f"floorplan break: FAIL {args.def_file} does not pass, so its broken copies would show nothing")
        return 1

    try:
        text = args.def_file.read_text()
        config = args.config.read_text()
        engine_lef = next((lef for lef in args.lef if lef.name == "fec_engine.lef"), None)
        if engine_lef is None:
            raise BreakError("no fec_engine.lef among the LEF files")
        width = block_width(engine_lef, "fec_engine")
        moved_cell, in_channel = cell_into_channel(text, width)
        copies = {
            "pin_north": (f"pin {MOVED_PIN} on the north edge", MOVED_PIN, move_pin(text), None),
            "channel_wide": (f"{WIDENED_ENGINE} {LATTICE / 1000} um east, a channel of over 12 um",
                             f"to {WIDENED_ENGINE} ", move_engine(text, LATTICE), None),
            "engine_mirrored": (f"{MIRRORED_ENGINE} mirrored (MY)", f"{MIRRORED_ENGINE} MY", mirror_engine(text), None),
            "cell_in_channel": (f"cell {moved_cell} in the channel east of {CHANNEL_WEST}", moved_cell, in_channel, None),
            "chain_unclamped": (f"{UNCLAMPED_ENGINE} scan_out[{UNCLAMPED_BIT}] wired past its clamp",
                                f"chain {UNCLAMPED_CHAIN} ", bypass_clamp(text), None),
            "layer_m8": ("flow settings with MAX_ROUTING_LAYER = M8", "flow: M2 to M8", None, raise_layer(config)),
        }
    except (BreakError, OSError) as error:
        print(f"floorplan break: FAIL {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, (change, expected, broken_def, broken_config) in copies.items():
        def_file, config_file = args.def_file, args.config
        if broken_def is not None:
            def_file = args.out / f"fec_top_{name}.def"
            def_file.write_text(broken_def)
        if broken_config is not None:
            config_file = args.out / f"config_{name}.mk"
            config_file.write_text(broken_config)
        status, output = run_check(def_file, config_file, args.settings, args.lef)
        findings = [line for line in output if line.startswith("FAIL ")]
        unrelated = [line for line in findings if expected not in line]
        print(f"--- {name}: {change}")
        print("\n".join(findings + output[-1:]))
        if status == 1 and findings and not unrelated:
            print(f"floorplan break: {name} fails, as it must")
        else:
            failed += 1
            print(f"floorplan break: FAIL {name}: exit {status}, {len(findings)} findings, "
                  f"{len(unrelated)} not about the change")
    if failed:
        print(f"floorplan break: {failed} of {len(copies)} broken copies not caught: FAIL")
        return 1
    print(f"floorplan break: all {len(copies)} broken copies fail the check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
