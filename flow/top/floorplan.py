#!/usr/bin/env python3
"""Floorplan of fec_top from its data flow: outline, engine row, spine, pins and bumps."""

import argparse
import json
import math
import pathlib
import re

# outline
# The block sits between neighbours on both long edges, so its ports use the short edges only.
DIE_WIDTH = 1440.0
DIE_HEIGHT = 180.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

# Engine origins sit on multiples of 1.728 um, the least common multiple of the site width and
# the M5 and M7 pitches, so that every copy meets the top's tracks alike.
LATTICE = 1.728
MAX_CHANNEL = 12.0
ENGINE_HALO = 1.08
FREE_STRIP = 6.0
ENGINE_MASTER = "fec_engine"
ENGINES = 6

# The west end holds ingress, dispatcher, registers and power control, the east end only the
# egress arbiter and port, so the width left beside the engine row goes two to one.
WEST_SHARE = 2.0 / 3.0

# units of the two ends, by instance name
WEST_UNITS = ["u_ingress.*", "u_dispatcher.*", "u_regs.*", "u_apb_bridge.*", "u_power_seq.*", "u_error_source.*", "u_reset_sync.*", "u_reset_sync_apb.*"]
EAST_UNITS = ["u_egress_arbiter.*", "u_egress_port.*", "east_rst_n*"]

# pins
PIN_LAYER = "M4"
PIN_OFFSET, PIN_PITCH = 0.012, 0.048
PIN_DEPTH = 0.192
PIN_WIDTH = 0.024

# bumps
# The chip's 50 um array is aligned to the block at half a pitch, which puts one row over the
# spine's centre and three over the engine row.
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 20.0


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def read_size(lef_path, master):
    text = pathlib.Path(lef_path).read_text()
    found = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"floorplan.py: no SIZE for {master} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def read_netlist(path, top):
    """Ports of the top module and the names of its engine instances."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"module\s+{top}\b(.*?)endmodule", text, re.S)
    if not body:
        raise SystemExit(f"floorplan.py: no module {top} in {path}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if not width:
                ports.append((name, direction))
                continue
            high, low = (int(bit) for bit in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.append((f"{name}[{bit}]", direction))
    engines = sorted(re.findall(rf"^\s*{ENGINE_MASTER}\s+(\S+)\s*\(", body.group(1), re.M), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    return ports, [name.lstrip("\\") for name in engines]


def port_order(ports):
    """West and east pin lists, each from south to north, following the streams."""
    names = [name for name, _ in ports]

    def take(pattern):
        chosen = [name for name in names if re.fullmatch(pattern, name)]
        for name in chosen:
            names.remove(name)
        return sorted(chosen, key=lambda name: (re.sub(r"\[.*", "", name), int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else -1))

    # West, in the spine's band: ingress around the core clock, which enters mid-spine height.
    ingress = take(r"s_axis_tdata\[\d+\]")
    half = len(ingress) // 2
    west_spine = ingress[:half] + take(r"s_axis_tvalid|s_axis_tlast|s_axis_tready") + take(r"clk|rst_n") + ingress[half:]

    # West, above the spine: registers, power handshake and test inputs.
    west_upper = take(r"pclk|presetn") + take(r"apb_.*") + take(r"pmu_vdds_req|pmu_vdds_ack") + take(r"scan_en|test_mode") + take(r"scan_in\[\d+\]")

    # East: egress in the spine's band, scan outputs above it.
    egress = take(r"m_axis_tdata\[\d+\]")
    half = len(egress) // 2
    east_spine = egress[:half] + take(r"m_axis_tvalid|m_axis_tlast|m_axis_tready") + egress[half:]
    east_upper = take(r"scan_out\[\d+\]")

    if names:
        raise SystemExit(f"floorplan.py: no edge for ports {names}")
    return west_spine, west_upper, east_spine, east_upper


def spread(names, low, high):
    """Pin centres on the pin layer's tracks, spread evenly over low..high."""
    if not names:
        return []
    step = (high - low) / len(names)
    if step < 2 * PIN_PITCH:
        raise SystemExit(f"floorplan.py: {len(names)} pins do not fit between {low:.2f} and {high:.2f} um")
    placed = []
    for index, name in enumerate(names):
        wanted = low + (index + 0.5) * step
        placed.append((name, snap_down(wanted, PIN_PITCH, PIN_OFFSET)))
    return placed


def bump_net(column, row):
    """Row 0 lies over the spine and alternates VDD and VSS. The rows over the engines alternate VDDS and VSS in both directions."""
    if row == 0:
        return "VDD" if column % 2 == 0 else "VSS"
    return "VDDS" if (column + row) % 2 == 1 else "VSS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    ports, engine_names = read_netlist(args.netlist, args.top)
    if len(engine_names) != ENGINES:
        raise SystemExit(f"floorplan.py: {len(engine_names)} instances of {ENGINE_MASTER}, expected {ENGINES}")
    engine_width, engine_height = read_size(args.engine_lef, ENGINE_MASTER)

    # core
    core_x0, core_y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    rows = int(snap_down(DIE_HEIGHT - 2 * CORE_MARGIN_Y, ROW_HEIGHT) / ROW_HEIGHT + 0.5)
    core_y1 = core_y0 + rows * ROW_HEIGHT
    core_x1 = snap_down(DIE_WIDTH - CORE_MARGIN_X, SITE_WIDTH)

    # engine row
    # The engines stand flush with the core's north edge on a row boundary, and the rows under
    # them form the spine.
    engine_y = snap_down(core_y1 - engine_height, ROW_HEIGHT, core_y0)
    spine_top = engine_y - ENGINE_HALO
    engine_pitch = snap_down(engine_width + MAX_CHANNEL, LATTICE)
    channel = engine_pitch - engine_width
    if channel < 2 * ENGINE_HALO:
        raise SystemExit(f"floorplan.py: a {engine_width} um engine leaves a channel of {channel:.3f} um")
    row_width = ENGINES * engine_width + (ENGINES - 1) * channel
    spare = core_x1 - core_x0 - row_width
    if spare < 0:
        raise SystemExit(f"floorplan.py: the engine row is {row_width:.1f} um wide, over the core's {core_x1 - core_x0:.1f} um")
    engine_x0 = snap_down(core_x0 + spare * WEST_SHARE, LATTICE)
    engines = [(name, round(engine_x0 + index * engine_pitch, 3), round(engine_y, 3)) for index, name in enumerate(engine_names)]
    east_margin = DIE_WIDTH - (engines[-1][1] + engine_width)

    # regions
    # Each station's registers stay in the spine under their engine, and the units of each end in
    # the spine beside the engine row. Without them the placer pulls every station along the two
    # 256-bit chains towards the middle of the spine. A strip along the spine's top stays free
    # for the buffers that later steps add outside every region.
    half_channel = channel / 2
    strip = spine_top - FREE_STRIP
    west_x1 = engines[0][1] - half_channel
    east_x0 = engines[-1][1] + engine_width + half_channel
    regions = [("west", [(core_x0, core_y0, west_x1, strip)], WEST_UNITS)]
    for index, (name, x, _) in enumerate(engines):
        regions.append((f"station{index}", [(x - half_channel, core_y0, x + engine_width + half_channel, strip)], [f"g_station[{index}].u_station.*"]))
    regions.append(("east", [(east_x0, core_y0, core_x1, strip)], EAST_UNITS))

    # keep-out
    # VDD reaches the cells only in the spine, under its own bump row, so no cell of the top is
    # placed in the engine band, the margins beside the engine row included.
    blockages = [(core_x0, spine_top, core_x1, core_y1)]

    # pins
    west_spine, west_upper, east_spine, east_upper = port_order(ports)
    band_low, band_high = core_y0, spine_top
    upper_low, upper_high = engine_y, core_y1
    pins = []
    for names, low, high, edge in (
        (west_spine, band_low, band_high, "west"),
        (west_upper, upper_low, upper_high, "west"),
        (east_spine, band_low, band_high, "east"),
        (east_upper, upper_low, upper_high, "east"),
    ):
        x = PIN_DEPTH / 2 if edge == "west" else DIE_WIDTH - PIN_DEPTH / 2
        pins += [(name, round(x, 3), round(y, 3), edge) for name, y in spread(names, low, high)]

    # bumps
    bumps = []
    columns = int((DIE_WIDTH - BUMP_OFFSET) // BUMP_PITCH) + 1
    bump_rows = int((DIE_HEIGHT - BUMP_OFFSET) // BUMP_PITCH) + 1
    for row in range(bump_rows):
        for column in range(columns):
            bumps.append((bump_net(column, row), BUMP_OFFSET + column * BUMP_PITCH, BUMP_OFFSET + row * BUMP_PITCH))

    # supply straps on M8, which run east to west: VDD and VSS over the spine's rows, VDDS and
    # VSS over the engines.
    strap_width, strap_spacing = 1.6, 1.0
    strap_pitch = 2 * (strap_width + strap_spacing)
    spine_straps = int((spine_top - core_y0 - strap_width) // strap_pitch) + 1
    engine_strap_offset = engine_y - core_y0 + strap_width / 2 + 0.5
    engine_straps = int((engine_height - strap_width - 1.0) // strap_pitch)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {DIE_WIDTH:.3f} {DIE_HEIGHT:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n"
    )

    lines = [
        "# Written by flow/top/floorplan.py",
        f"set top_engine_master {ENGINE_MASTER}",
        f"set top_engine_halo {ENGINE_HALO}",
        "set top_engines {",
        *(f"  {{{name} {x} {y} R0}}" for name, x, y in engines),
        "}",
        f"set top_spine {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {spine_top:.3f}}}",
        "set top_regions {",
        *(f"  {{{name} {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in box) + '}' for box in boxes)}}} {{{' '.join(members)}}}}}" for name, boxes, members in regions),
        "}",
        "set top_blockages {",
        *(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}" for box in blockages),
        "}",
        f"set top_pin_layer {PIN_LAYER}",
        f"set top_pin_size {{{PIN_DEPTH} {PIN_WIDTH}}}",
        "set top_pins {",
        *(f"  {{{name} {x} {y}}}" for name, x, y, _ in pins),
        "}",
        f"set top_m8_strap {{{strap_width} {strap_spacing} {strap_pitch:.3f}}}",
        f"set top_m8_spine {{{strap_width / 2 + 0.5:.3f} {spine_straps}}}",
        f"set top_m8_engines {{{engine_strap_offset:.3f} {engine_straps}}}",
        f"set top_pad_size {PAD_SIZE}",
        "set top_bumps {",
        *(f"  {{{net} {x} {y}}}" for net, x, y in bumps),
        "}",
    ]
    (args.out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "level": "top",
        "die": [0, 0, DIE_WIDTH, DIE_HEIGHT],
        "core": [core_x0, core_y0, core_x1, round(core_y1, 3)],
        "engine": {"master": ENGINE_MASTER, "width": engine_width, "height": engine_height},
        "engines": [{"name": name, "x": x, "y": y, "orient": "R0"} for name, x, y in engines],
        "channel_um": round(channel, 3),
        "west_margin_um": round(engines[0][1], 3),
        "east_margin_um": round(east_margin, 3),
        "spine": [core_x0, core_y0, core_x1, round(spine_top, 3)],
        "regions": {name: {"boxes": [[round(v, 3) for v in box] for box in boxes], "members": members} for name, boxes, members in regions},
        "blockages": [[round(v, 3) for v in box] for box in blockages],
        "pin_layer": PIN_LAYER,
        "pins": {name: {"edge": edge, "x": x, "y": y} for name, x, y, edge in pins},
        "bump_pitch_um": BUMP_PITCH,
        "pad_um": PAD_SIZE,
        "bumps": [{"net": net, "x": x, "y": y} for net, x, y in bumps],
    }
    (args.out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(
        f"outline {DIE_WIDTH:.0f} x {DIE_HEIGHT:.0f} um, engines {engine_width:.3f} x {engine_height:.3f} um at pitch "
        f"{engine_pitch:.3f} (channel {channel:.3f}), west margin {engines[0][1]:.3f}, east margin {east_margin:.3f}, "
        f"spine {spine_top - core_y0:.2f} um high, {len(pins)} pins, {len(bumps)} bumps"
    )


if __name__ == "__main__":
    main()
