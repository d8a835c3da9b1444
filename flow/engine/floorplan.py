#!/usr/bin/env python3
"""Derive the fec_engine floorplan from its synthesized netlist."""

import argparse
import json
import math
import pathlib
import re
import sys

TARGET_UTILIZATION = 0.63
# The top stacks one row of engines above its 48 um spine in an outline of about 180 um, so the
# height is fixed and the width follows from the utilization.
DIE_HEIGHT = 128.0
MACRO_MASTER = "fakeram_256x128"
BANKS = 8

# ASAP7 grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
TAP_AREA = 0.054 * 0.270
TAP_DISTANCE = 25.0

# scan flops replace these flops one for one
SCAN_SWAP_GROWTH = {
    "DFFHQNx1_ASAP7_75t": 0.3645 - 0.2916,
    "DFFHQNx2_ASAP7_75t": 0.3791 - 0.3062,
    "DFFHQNx3_ASAP7_75t": 0.3937 - 0.3208,
}

# Placement adds port, repair and tie buffers to the synthesized cells. On the placed engine of
# run engine-s2 they came to 5.8% of the synthesized cell area (64.1% placed against 63.0%
# sized), so the outline makes room for them and the placed engine stands at 63%.
PLACEMENT_GROWTH = 0.058

# The core keeps four rows clear at each edge, so that port wires and buffers stay off the
# die's boundary.
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

# read data leaves the lowest 37 um of a bank's pin edge
READ_PINS_TOP = 38.0

PIN_LAYER = "M5"
PIN_SIZE = (0.024, 0.192)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_macro_size(lef_path):
    text = pathlib.Path(lef_path).read_text()
    match = re.search(rf"MACRO {MACRO_MASTER}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {MACRO_MASTER} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def read_netlist(path):
    """Ports of fec_engine, the bank instances and the flop counts by master."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"\bmodule\s+fec_engine\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"floorplan.py: no module fec_engine in {path}")
    body = module.group(1)

    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+|logic\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        size = 1
        if width:
            high, low = (int(bit) for bit in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)

    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    banks = sorted((name.lstrip("\\") for master, name in instances if master == MACRO_MASTER),
                   key=natural_key)
    flops = {}
    for master, _ in instances:
        for stem in SCAN_SWAP_GROWTH:
            if master.startswith(stem):
                flops[stem] = flops.get(stem, 0) + 1
    return ports, banks, flops


def read_cell_area(path):
    """Standard-cell area from the synthesis cell report, without the macros."""
    total = macros = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells" and total is None:
            total = float(fields[1])
        elif len(fields) == 3 and fields[2] == MACRO_MASTER:
            macros = float(fields[1])
    if total is None or macros is None:
        sys.exit(f"floorplan.py: {path} gives no total or no {MACRO_MASTER} line")
    return total - macros


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def pin_order(ports):
    """Port bits from west to east along the south edge.

    Words from the top enter in the west half and words to the top leave in the east half,
    because both streams run eastward through the station under the engine. Valid, ready and
    last stand at the inner end of each group, next to the loader and drain control. The clock
    and the test controls sit in the middle, and each scan chain has its ports in its own
    quarter of the edge.
    """
    def group(prefixes):
        return [name for name in ports if name.split("[")[0].startswith(prefixes)]

    def expand(names):
        return [bit for name in names for bit in bits(name, ports[name][1])]

    west_data = expand(["in_data"])
    west_control = expand(group(("in_valid", "in_last", "in_ready", "ctl_")))
    east_data = expand(["out_data"])
    east_control = expand(group(("out_valid", "out_last", "out_ready", "sts_")))
    middle = expand(["rst_n", "clk", "scan_en", "test_mode"])
    chains = ports["scan_in"][1]

    def with_scan(data, first_chain, count):
        """Puts each chain's scan_in and scan_out in the middle of its share of the data bits."""
        result = []
        share = len(data) // count
        for part in range(count):
            chunk = data[part * share:(part + 1) * share if part < count - 1 else len(data)]
            chain = first_chain + part
            half = len(chunk) // 2
            result += chunk[:half] + [f"scan_in[{chain}]", f"scan_out[{chain}]"] + chunk[half:]
        return result

    west = with_scan(west_data, 0, chains // 2) + west_control
    east = east_control + with_scan(east_data, chains // 2, chains - chains // 2)
    placed = set(west + middle + east)
    missing = {bit for name in ports for bit in bits(name, ports[name][1])} - placed
    if missing:
        sys.exit(f"floorplan.py: no place on the south edge for {sorted(missing)}")
    return west, middle, east


def spread(names, start, end):
    """Pins evenly between two x positions, each on an M5 track."""
    first = math.ceil((start - M5_OFFSET) / M5_PITCH)
    last = math.floor((end - M5_OFFSET) / M5_PITCH)
    if last - first + 1 < len(names):
        sys.exit(f"floorplan.py: {len(names)} pins don't fit between {start:.2f} and {end:.2f} um")
    step = (last - first) / max(len(names) - 1, 1)
    return [(name, round(M5_OFFSET + (first + round(index * step)) * M5_PITCH, 3))
            for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell report of the synthesis")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, banks, flops = read_netlist(args.netlist)
    if len(banks) != BANKS:
        sys.exit(f"floorplan.py: {len(banks)} instances of {MACRO_MASTER}, expected {BANKS}")
    macro_width, macro_height = read_macro_size(args.macro_lef)
    cell_area = read_cell_area(args.cells)

    # outline
    # The core holds the synthesized cells, the growth of the scan swap, the taps and the
    # banks at the target utilization. The taps are bounded by two end caps and one tap every
    # 25 um in each row, counted from a first guess of the width.
    macro_area = BANKS * macro_width * macro_height
    scan_growth = sum(SCAN_SWAP_GROWTH[stem] * count for stem, count in flops.items())
    placement_growth = PLACEMENT_GROWTH * cell_area
    die_height = DIE_HEIGHT
    core_y0 = CORE_MARGIN_Y
    rows = int(snap_down(die_height - 2 * CORE_MARGIN_Y, ROW_HEIGHT) / ROW_HEIGHT + 0.5)
    core_height = rows * ROW_HEIGHT
    core_y1 = core_y0 + core_height
    core_width = (cell_area + scan_growth + placement_growth + macro_area) / TARGET_UTILIZATION / core_height
    taps = 0
    for _ in range(3):
        taps = rows * (2 + math.floor(core_width / TAP_DISTANCE))
        needed = cell_area + scan_growth + placement_growth + taps * TAP_AREA + macro_area
        core_width = snap_up(needed / TARGET_UTILIZATION / core_height, 8 * SITE_WIDTH)
    core_x0 = CORE_MARGIN_X
    core_x1 = core_x0 + core_width
    die_width = core_x1 + CORE_MARGIN_X
    core_area = core_width * core_height
    utilization = needed / core_area

    # banks
    # A row keeps its low half in bank 2k and its high half in bank 2k+1, so these two form a
    # pair, the first mirrored so that both pin edges face one channel. Pairs abut back to
    # back, and the outer banks stand flush with the core's west and east edges, so that no row
    # narrower than a channel is left beside a bank. The bank's pins fall on M4 tracks only
    # when its origin is on the M4 pitch.
    pairs = BANKS // 2
    pair_pitch = snap_down(core_width / pairs, SITE_WIDTH)
    channel = pair_pitch - 2 * macro_width
    # A channel takes the read data of two banks down and their write data, addresses and
    # controls up, some 530 wires, which need about 12 um of M3 and M5 tracks.
    if channel < 12.0:
        sys.exit(f"floorplan.py: the channel between paired banks would be {channel:.2f} um")
    macro_y = snap_down(core_y1 - macro_height, M4_PITCH)
    macros = []
    for pair in range(pairs):
        west_x = core_x0 + pair * pair_pitch
        east_x = west_x + macro_width + channel
        if pair == pairs - 1:
            east_x = core_x1 - macro_width
        macros.append((banks[2 * pair], round(west_x, 3), round(macro_y, 3), "MY"))
        macros.append((banks[2 * pair + 1], round(east_x, 3), round(macro_y, 3), "R0"))

    # channel tops
    # The address, control and write-data pins stand in the upper part of each channel, above
    # the read data. The crossbar that drives them takes its inputs from every unit, the loader
    # and MBIST, so placed beside these pins it would carry those words across the banks, where
    # only M6 runs east and west. A soft blockage keeps global placement out of the channel
    # tops, so that the crossbar stays in the band and only its outputs climb the channels.
    read_top = macro_y + READ_PINS_TOP
    channel_tops = []
    for pair in range(pairs):
        west_x = core_x0 + pair * pair_pitch + macro_width
        east_x = macros[2 * pair + 1][1]
        channel_tops.append((round(west_x, 3), round(read_top, 3), round(east_x, 3), round(core_y1, 3)))

    # pins
    # The clock and the test controls take the middle 4 um of the edge, and each half of the
    # rest takes its own group.
    west, middle, east = pin_order(ports)
    centre = (core_x0 + core_x1) / 2
    placed = (spread(west, core_x0, centre - 2.0) + spread(middle, centre - 1.5, centre + 1.5)
              + spread(east, centre + 2.0, core_x1))
    pins = [(name, x, round(PIN_SIZE[1] / 2, 3)) for name, x in placed]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    lines = [f"set engine_macro_master {MACRO_MASTER}",
             f"set engine_pin_layer {PIN_LAYER}",
             f"set engine_pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}",
             "set engine_macros {"]
    lines += [f"  {{{name} {x} {y} {orient}}}" for name, x, y, orient in macros]
    lines += ["}", "set engine_channel_tops {"]
    lines += [f"  {{{x0} {y0} {x1} {y1}}}" for x0, y0, x1, y1 in channel_tops]
    lines += ["}", "set engine_pins {"]
    lines += [f"  {{{name} {x} {y}}}" for name, x, y in pins]
    lines += ["}"]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    record = {
        "level": "engine",
        "target_utilization": TARGET_UTILIZATION,
        "cell_area_um2": round(cell_area, 3),
        "scan_growth_um2": round(scan_growth, 3),
        "placement_growth_um2": round(placement_growth, 3),
        "taps": taps,
        "macro_area_um2": round(macro_area, 3),
        "die": [0, 0, round(die_width, 3), die_height],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x1, 3), round(core_y1, 3)],
        "core_area_um2": round(core_area, 3),
        "utilization": round(utilization, 4),
        "channel_um": round(channel, 3),
        "channel_tops": channel_tops,
        "macros": [{"name": name, "x": x, "y": y, "orient": orient} for name, x, y, orient in macros],
        "pins": {name: x for name, x, _ in pins},
        "pin_edge": "south",
        "pin_layer": PIN_LAYER,
    }
    (out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"floorplan: cells {cell_area:.1f} um2 + scan {scan_growth:.1f} + "
          f"placement {placement_growth:.1f} + taps {taps} + "
          f"banks {macro_area:.1f} over core {core_width:.3f} x {core_height:.3f} um "
          f"= {100 * utilization:.1f}%, channels {channel:.2f} um")


if __name__ == "__main__":
    main()
