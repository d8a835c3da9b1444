#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of a level."""

import argparse
import json
import pathlib
import re
import sys

# targets by level
TARGETS = {
    "engine": {
        "utilization": 0.63,
        # The outline allows for the buffers that placement adds, so the placed engine must
        # round to the target.
        "placed_utilization_margin": 0.005,
        "keepout_um": 1.0,
        "keepout_around": "the banks",
        "macro": "fakeram_256x128",
        "macro_count": 8,
        "pin_edge": "south",
        "pin_layer": "M5",
        "west_pins": ("in_", "ctl_"),
        "east_pins": ("out_", "sts_"),
        "supply_pins": {"VDD": "M7", "VSS": "M7"},
        "routing_layers": ("M2", "M6"),
        "scan_master": "SDFH",
        "chains": 4,
    },
    "top": {
        "block": "fec_engine",
        "blocks": 6,
        "block_name": "u_engine{}",
        "block_orientation": "R0",
        # The row is snapped down to the placement rows, so it may stand up to one row below the
        # core's north edge.
        "north_gap_um": 0.27,
        "max_channel_um": 12.0,
        "keepout_um": 1.08,
        "keepout_around": "the engines",
        "pin_layer": "M4",
        "west_pins": (r"s_axis_\w+(\[\d+\])?", r"apb_\w+(\[\d+\])?", r"pmu_vdds_(req|ack)", r"clk", r"rst_n",
                      r"pclk", r"presetn", r"scan_en", r"test_mode", r"scan_in\[\d+\]"),
        "east_pins": (r"m_axis_\w+(\[\d+\])?", r"scan_out\[\d+\]"),
        # M1 holds only the cells' own pins and rails, so the router's range starts at M2.
        "routing_layers": ("M2", "M7"),
        "scan_master": "SDFH",
        "block_chains": 4,
        "own_chains": 4,
    },
}

# Repair may put buffers and inverter pairs on the scan path, and both keep the chain.
BUFFER_MASTERS = ("BUF", "HB", "INV", "CKINV")
GATE_MASTERS = ("AND2", "OR2")
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90",
                   "FE": "MX90", "FW": "MY90"}


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files")
    return sizes


def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if not match:
            unplaced = re.match(r"-\s+(\S+)\s+(\S+)", item)
            components[unescape(unplaced.group(1))] = {"master": unplaced.group(2), "placed": False}
            continue
        name, master, status, x, y, orientation = match.groups()
        components[unescape(name)] = {"master": master, "placed": True, "status": status,
                                      "x": int(x) / scale, "y": int(y) / scale,
                                      "orientation": DEF_ORIENTATION.get(orientation, orientation)}
    design["components"] = components

    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[name] = {"layers": layers, "use": use.group(1) if use else "SIGNAL",
                      "x": int(place.group(1)) / scale if place else None,
                      "y": int(place.group(2)) / scale if place else None}
    design["pins"] = pins

    nets = {}
    for item in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    design["nets"] = nets
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures.append(text)


def check_utilization(check, target, settings, design, sizes):
    core = settings["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        used += width * height
    placed = used / core_area
    check.expect(abs(settings["utilization"] - target["utilization"]) <= 0.005,
                 f"outline sized at {100 * settings['utilization']:.1f}% utilization "
                 f"(target {100 * target['utilization']:.0f}%)")
    floor = target["utilization"] - target["placed_utilization_margin"]
    ceiling = target["utilization"] + target["placed_utilization_margin"]
    check.expect(floor <= placed < ceiling,
                 f"placed utilization {100 * placed:.2f}% within "
                 f"{100 * floor:.1f}% to {100 * ceiling:.1f}%")
    check.expect(all(component["placed"] for component in design["components"].values()),
                 "every instance is placed")


def report_counts(design):
    masters = [component["master"] for component in design["components"].values()]
    def count(prefixes):
        return sum(master.startswith(prefixes) for master in masters)
    buffers = count(BUFFER_MASTERS[:2])
    print(f"      cells {len(masters)}, {len(masters) - buffers} without buffers, {buffers} buffers, "
          f"{count(('DFF', 'SDF'))} flops, {count(('TAPCELL',))} taps")


def macro_boxes(target, design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] == target["macro"] and component["placed"]:
            width, height = sizes[component["master"]]
            boxes[name] = (component["x"], component["y"], component["x"] + width,
                           component["y"] + height, component["orientation"])
    return boxes


def check_macros(check, target, settings, design, sizes):
    boxes = macro_boxes(target, design, sizes)
    check.expect(len(boxes) == target["macro_count"],
                 f"{len(boxes)} placed {target['macro']} (expected {target['macro_count']})")
    if not boxes:
        return

    # Banks stand in a row flush with the north edge of the core, in mirrored pairs whose
    # pin edges face one channel. The LEF has the pins on the west edge, so MY turns them east.
    core_top = settings["core"][3]
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    check.expect(all(core_top - box[3] < 0.05 for _, box in ordered),
                 "every bank is flush with the north edge of the core")
    pairs_ok = True
    for index in range(0, len(ordered) - 1, 2):
        (west_name, west), (east_name, east) = ordered[index], ordered[index + 1]
        if west[4] != "MY" or east[4] != "R0" or east[0] - west[2] < 12.0:
            pairs_ok = False
            print(f"      {west_name} {west[4]} and {east_name} {east[4]}, channel {east[0] - west[2]:.2f} um")
    check.expect(pairs_ok, "banks in pairs MY then R0, pins facing a channel of at least 12 um")
    lows = sorted(int(re.findall(r"\d+", name)[0]) for name, _ in ordered[0::2]) if all(
        re.findall(r"\d+", name) for name, _ in ordered) else []
    check.expect(lows == list(range(0, target["macro_count"], 2)),
                 "each pair holds banks 2k and 2k+1")

    # keep-outs
    keepout = target["keepout_um"]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == target["macro"] or not component["placed"]:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        for box in boxes.values():
            if (x0 < box[2] + keepout and x0 + width > box[0] - keepout
                    and y0 < box[3] + keepout and y0 + height > box[1] - keepout):
                intruders.append(name)
                break
    check.expect(not intruders, f"no cell within {keepout} um of a bank"
                 + (f" ({len(intruders)} are, such as {intruders[0]})" if intruders else ""))


def check_pins(check, target, settings, design):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    wrong_edge, wrong_side, wrong_layer, missing = [], [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            missing.append(name)
            continue
        if target["pin_edge"] == "south" and pin["y"] > die[1] + 0.5:
            wrong_edge.append(name)
        if pin["layers"] != [target["pin_layer"]]:
            wrong_layer.append(name)
        if name.startswith(target["west_pins"]) and pin["x"] > middle:
            wrong_side.append(name)
        if name.startswith(target["east_pins"]) and pin["x"] < middle:
            wrong_side.append(name)
    check.expect(not missing, "every signal pin is placed" + (f" ({missing[:3]} are not)" if missing else ""))
    check.expect(not wrong_edge, f"every signal pin on the {target['pin_edge']} edge"
                 + (f" ({wrong_edge[:3]} are not)" if wrong_edge else ""))
    check.expect(not wrong_layer, f"every signal pin on {target['pin_layer']}"
                 + (f" ({wrong_layer[:3]} are not)" if wrong_layer else ""))
    check.expect(not wrong_side, "inputs from the top in the west half, outputs in the east half"
                 + (f" ({wrong_side[:3]} are not)" if wrong_side else ""))
    for net, layer in target["supply_pins"].items():
        pin = design["pins"].get(net)
        check.expect(pin is not None and pin["layers"] and set(pin["layers"]) == {layer},
                     f"supply pin {net} on {layer}")


def check_layers(check, target, config):
    low, high = target["routing_layers"]
    check.expect(config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
                 f"signals routed on {low} to {high} "
                 f"(flow: {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')})")
    halo = [float(value) for value in (config.get("MACRO_ROWS_HALO_X", "0"), config.get("MACRO_ROWS_HALO_Y", "0"))]
    check.expect(min(halo) >= target["keepout_um"],
                 f"the flow cuts rows {min(halo)} um round {target['keepout_around']} (keep-out {target['keepout_um']} um)")


def check_chains(check, target, design):
    components, nets = design["components"], design["nets"]
    scan = {name for name, component in components.items()
            if component["master"].startswith(target["scan_master"])}
    pin_nets = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_nets.setdefault((inst, pin), net)

    def forward(net):
        """Scan inputs reached from a net through buffers, and whether a port is reached."""
        inputs, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in scan and pin == "SI":
                    inputs.append(inst)
                elif inst in components and components[inst]["master"].startswith(BUFFER_MASTERS) and pin == "A":
                    output = pin_nets.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return inputs, ports

    chained = set()
    lengths = []
    for chain in range(target["chains"]):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        length, net, end = 0, start, None
        while net is not None:
            inputs, ports = forward(net)
            if f"scan_out[{chain}]" in ports:
                end = True
            if len(inputs) != 1:
                break
            flop = inputs[0]
            if flop in chained:
                break
            chained.add(flop)
            length += 1
            net = pin_nets.get((flop, "QN"))
        lengths.append(length)
        check.expect(start is not None and end and length > 0,
                     f"chain {chain} runs from scan_in[{chain}] through {length} flops to scan_out[{chain}]")
    check.expect(len(chained) == len(scan), f"{len(chained)} of {len(scan)} scan flops on a chain")
    if lengths and max(lengths):
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by at most one")


def check_engine_row(check, target, settings, design, sizes):
    engines = sorted(((name, component) for name, component in design["components"].items()
                      if component["master"] == target["block"]), key=lambda item: item[1].get("x", 0.0))
    names = [name for name, _ in engines]
    expected = [target["block_name"].format(index) for index in range(target["blocks"])]
    check.expect(names == expected, f"{len(names)} {target['block']} from west to east "
                 f"({', '.join(names) or 'none'}; expected {expected[0]} to {expected[-1]})")
    unplaced = [name for name, component in engines if not component["placed"]]
    check.expect(not unplaced, "every engine is placed" + (f" ({unplaced} are not)" if unplaced else ""))
    engines = [(name, component) for name, component in engines if component["placed"]]
    if not engines:
        return None

    turned = [f"{name} {component['orientation']}" for name, component in engines
              if component["orientation"] != target["block_orientation"]]
    check.expect(not turned, f"every engine {target['block_orientation']}, pins facing the spine"
                 + (f" (not {', '.join(turned)})" if turned else ""))

    # one row along the north side
    width, height = sizes[target["block"]]
    core_top = settings["core"][3]
    heights = sorted({round(component["y"], 3) for _, component in engines})
    gaps = [core_top - (component["y"] + height) for _, component in engines]
    check.expect(len(heights) == 1 and all(-0.001 <= gap < target["north_gap_um"] for gap in gaps),
                 f"engines in one row within {target['north_gap_um']} um of the core's north edge "
                 f"(y = {', '.join(f'{value:.3f}' for value in heights)}, gap {max(gaps):.3f} um)")

    channels = []
    for (west_name, west), (east_name, east) in zip(engines, engines[1:]):
        channels.append((east["x"] - west["x"] - width, west_name, east_name))
    wide = [f"{west_name} to {east_name} {channel:.3f} um" for channel, west_name, east_name in channels
            if not 0 < channel <= target["max_channel_um"] + 0.0005]
    check.expect(not wide, f"channels between engines at most {target['max_channel_um']} um "
                 f"({', '.join(f'{channel:.3f}' for channel, _, _ in channels)})"
                 + (f", not {'; '.join(wide)}" if wide else ""))
    return min(component["y"] for _, component in engines)


def check_band_keepout(check, target, design, sizes, row_bottom):
    """No cell of the top in the engine band or within the keep-out below the engine row."""
    if row_bottom is None:
        return
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    check.expect(not unplaced, "every cell is placed"
                 + (f" ({len(unplaced)} are not, such as {unplaced[0]})" if unplaced else ""))
    keepout = target["keepout_um"]
    ceiling = row_bottom - keepout
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == target["block"] or not component["placed"]:
            continue
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        height = sizes[component["master"]][1]
        if component["y"] + height > ceiling + 0.0005:
            intruders.append(name)
    check.expect(not intruders, f"no cell of the top above y = {ceiling:.3f} um, {keepout} um below the engine row"
                 + (f" ({len(intruders)} found, such as {intruders[0]})" if intruders else ""))


def check_sides(check, target, design):
    die = design["die"]
    tolerance = 0.5
    missing, inside, long_edge, wrong_layer, wrong_side, unknown = [], [], [], [], [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            missing.append(name)
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if distances[edge] > tolerance:
            inside.append(name)
        elif edge in ("north", "south"):
            long_edge.append(f"{name} on the {edge} edge")
        if pin["layers"] != [target["pin_layer"]]:
            wrong_layer.append(name)
        if any(re.fullmatch(pattern, name) for pattern in target["west_pins"]):
            side = "west"
        elif any(re.fullmatch(pattern, name) for pattern in target["east_pins"]):
            side = "east"
        else:
            unknown.append(name)
            continue
        if edge != side:
            wrong_side.append(f"{name} on the {edge} edge")

    def example(found):
        return f" ({len(found)} found, such as {', '.join(found[:3])})" if found else ""

    check.expect(not missing, "every signal pin is placed" + example(missing))
    check.expect(not inside, f"every signal pin within {tolerance} um of the die edge" + example(inside))
    check.expect(not long_edge, "no signal pin on the north or south edge"
                 + (f" ({', '.join(long_edge[:3])})" if long_edge else ""))
    check.expect(not wrong_layer, f"every signal pin on {target['pin_layer']}" + example(wrong_layer))
    check.expect(not unknown, "every signal pin is a port of the interface with a side" + example(unknown))
    check.expect(not wrong_side, "ingress, APB, power handshake, clocks, resets and test inputs on the west edge, "
                 "egress and scan_out on the east edge" + example(wrong_side))


class Netlist:
    """Connections of the placed DEF, traced through buffers, inverters and two-input gates."""

    def __init__(self, design):
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_nets = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_nets.setdefault(member, net)

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else ""

    def loads(self, net):
        """Cell inputs reached from a net through buffers and inverters, other than theirs."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst != "PIN" and self.master(inst).startswith(BUFFER_MASTERS):
                    if pin == "A":
                        todo.append(self.pin_nets.get((inst, "Y")))
                elif inst != "PIN" and pin not in ("Y", "QN"):
                    found.append((inst, pin))
        return found

    def from_port(self, net, port):
        """Whether a net is driven from a port through buffers and inverters only."""
        for _ in range(1000):
            members = self.nets.get(net, [])
            if ("PIN", port) in members:
                return True
            drivers = [inst for inst, pin in members
                       if pin == "Y" and self.master(inst).startswith(BUFFER_MASTERS)]
            if len(drivers) != 1:
                return False
            net = self.pin_nets.get((drivers[0], "A"))
        return False

    def route(self, net, port):
        """Two-input gates on a path from a net to an output port, each with the net of its other input."""
        todo, seen = [(net, [])], set()
        while todo:
            current, gates = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if pin == port:
                        return gates
                    continue
                master = self.master(inst)
                if master.startswith(BUFFER_MASTERS) and pin == "A":
                    todo.append((self.pin_nets.get((inst, "Y")), gates))
                elif master.startswith(GATE_MASTERS) and pin in ("A", "B"):
                    other = self.pin_nets.get((inst, "B" if pin == "A" else "A"))
                    todo.append((self.pin_nets.get((inst, "Y")), gates + [(inst, other)]))
        return None


def check_top_chains(check, target, design):
    netlist = Netlist(design)
    scan = {name for name, component in design["components"].items()
            if component["master"].startswith(target["scan_master"])}
    block_chains = target["blocks"] * target["block_chains"]
    chains = block_chains + target["own_chains"]
    port_nets = {pin: netlist.pin_nets.get(("PIN", pin)) for pin in design["pins"]}

    def start(chain):
        net = port_nets.get(f"scan_in[{chain}]")
        return netlist.loads(net) if net else []

    def ending(net, chain):
        """The gates between a chain's last cell and its scan_out, split by whether scan_en drives them."""
        gates = netlist.route(net, f"scan_out[{chain}]")
        if gates is None:
            return None
        return ["scan_en" if netlist.from_port(other, "scan_en") else "clamp" for _, other in gates]

    def found(gates, chain):
        if gates is None:
            return f" (no path to scan_out[{chain}])"
        return f" (gates on the way out: {', '.join(gates) or 'none'})"

    chained = set()
    for chain in range(chains):
        if chain < block_chains:
            engine = target["block_name"].format(chain // target["block_chains"])
            bit = chain % target["block_chains"]
            loads = start(chain)
            entered = loads == [(engine, f"scan_in[{bit}]")]
            output = netlist.pin_nets.get((engine, f"scan_out[{bit}]"))
            gates = ending(output, chain) if output else None
            check.expect(entered and gates == ["clamp", "scan_en"],
                         f"chain {chain} runs from scan_in[{chain}] into {engine} scan_in[{bit}], and from its "
                         f"scan_out[{bit}] through its clamp and the scan_en gate to scan_out[{chain}]"
                         + ("" if entered else f" (scan_in[{chain}] reaches {loads[:3]})")
                         + ("" if gates == ["clamp", "scan_en"] else found(gates, chain)))
            continue

        length, net, last, broken = 0, port_nets.get(f"scan_in[{chain}]"), None, ""
        while net is not None:
            inputs = [inst for inst, pin in netlist.loads(net) if inst in scan and pin == "SI"]
            if not inputs:
                break
            if len(inputs) > 1 or inputs[0] in chained:
                broken = f", then {len(inputs)} scan inputs after {length} flops"
                break
            last = inputs[0]
            chained.add(last)
            length += 1
            net = netlist.pin_nets.get((last, "QN"))
        gates = ending(net, chain) if last and not broken else None
        check.expect(length > 0 and gates == ["scan_en"],
                     f"chain {chain} runs from scan_in[{chain}] through {length} of the top's flops and the "
                     f"scan_en gate to scan_out[{chain}]" + broken
                     + ("" if gates == ["scan_en"] or broken else found(gates, chain)))
    check.expect(len(chained) == len(scan), f"{len(chained)} of the top's {len(scan)} scan flops on chains "
                 f"{block_chains} to {chains - 1}")
    extra = sorted(pin for pin in design["pins"] if re.fullmatch(r"scan_(in|out)\[(\d+)\]", pin)
                   and int(re.search(r"\d+", pin).group()) >= chains)
    check.expect(not extra, f"{chains} chains and no more" + (f" ({extra[:3]} too)" if extra else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    target = TARGETS[args.level]
    try:
        sizes = read_lef_sizes(args.lef)
        settings = json.loads(pathlib.Path(args.settings).read_text())
        config = read_config(args.config)
        design = read_def(args.def_file)
        check = Check()
        report_counts(design)
        if args.level == "engine":
            check_utilization(check, target, settings, design, sizes)
            check_macros(check, target, settings, design, sizes)
            check_pins(check, target, settings, design)
            check_layers(check, target, config)
            check_chains(check, target, design)
        else:
            row_bottom = check_engine_row(check, target, settings, design, sizes)
            check_band_keepout(check, target, design, sizes, row_bottom)
            check_sides(check, target, design)
            check_layers(check, target, config)
            check_top_chains(check, target, design)
    # An input that can't be read is no pass: exit 2, apart from the 1 of a missed target.
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"check_floorplan: can't judge {args.def_file}: {error}")
        return 2

    if check.failures:
        print(f"check_floorplan: {len(check.failures)} targets missed")
        return 1
    print("check_floorplan: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
