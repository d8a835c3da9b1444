#!/usr/bin/env python3
"""Congestion map of the engine's global route: overflow by layer and floorplan region, the nets
on the overflowed gcells by class, and the cells that the repairs at global route put there.

map: reads the tables of flow/checks/congestion_map.tcl for one or more routes (NAME=FOLDER,
each with the DEF of the same database), the floorplan settings (floorplan.json) and the cell
LEFs. Every overflowed gcell goes to the first region of its floorplan that holds its centre:

  pin edge of bank K         within EDGE um of the bank's pin edge, from MOUTH um below the
                             banks' lower edge up
  channel C mouth            inside the channel, from MOUTH below to MOUTH_TOP above that edge
  channel C                  inside the channel, higher up
  band under bank K's pins   below the mouth, within BAND um of the pin edge
  band under channel C       below the mouth, between the pin edges
  over bank K, band          the rest

Each net with a route guide on an overflowed gcell, on that gcell's layer, gets one class, the
first that fits:

  clock                      a clock net, or all its loads (through buffers) are clock pins
  scan                       all its loads are scan inputs, scan enables or scan_out, or it comes
                             from scan_en, scan_in or test_mode
  bank address/write data    it drives a bank input pin through buffers, or its logic cone
                             reaches the inputs of one bank only
  bank read data             it comes from a bank output through buffers, or from logic within
                             READ_DEPTH levels of one
  crossbar broadcast word    its logic cone reaches the inputs of two banks or more
  other                      the rest, named by the module of the registers that drive it

reserve: reads the router's own capacity figures (its routing resources and final congestion
tables) from the logs of global routes of one database, with and without the supply straps of some
layers and at several layer adjustments, and sets them side by side.

crossbar: finds in a DEF each bank's crossbar slice (the logic cone behind the bank's address,
enable and write-data pins, back to registers, ports and banks) and tells where it is placed;
cells that feed more than one bank are counted apart.

profile: from the full map of one layer (CHECK_FULL_LAYERS of congestion_map.tcl), the free
tracks (capacity less usage) summed over each gcell column in a band of rows, at the least and
most over every bank's width, for the lower and upper half of the bank rows and for the band
below them.

cells: compares the cells of two stage databases (stage_cells.tcl) and counts, for each region
of the later route's map, the cells that each repair put in it, by the repair's instance prefix
(hold, rebuffer, remap, load_slew, ...), and the cells resized or removed there.

The script stops on a table that it cannot read or parse, and on a route with no overflowed
gcell table.
"""
import argparse
import collections
import csv
import gzip
import json
import re
import sys

CLASSES = ["crossbar broadcast word", "bank read data", "bank address/write data", "clock", "scan",
           "other"]
BANK_INPUTS = {"addr_in", "wd_in", "ce_in", "we_in"}
BANK_OUTPUTS = {"rd_out"}
SCAN_PORTS = re.compile(r"^(scan_en|test_mode|scan_in\[\d+\])$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
LOGIC_DEPTH = 6
READ_DEPTH = 3


def fail(message):
    sys.exit(f"engine_congestion.py: {message}")


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if rows and not set(columns) <= set(rows[0]):
        fail(f"{path} lacks the columns {sorted(set(columns) - set(rows[0]))}")
    return rows


# cell library: pin directions and kinds of the masters
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            block = re.search(r"CLASS BLOCK", macro.group(2)) is not None
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
            masters[macro.group(1)] = {"pins": pins, "block": block, "size": (width, height),
                                       "area": width * height}
    if not masters:
        fail("no MACRO in the LEFs")
    return masters


def kind_of(master):
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "physical"
    return "logic"


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """Connectivity and placement of a DEF."""

    def __init__(self, path, masters):
        try:
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            fail(f"{path} has no UNITS")
        dbu = float(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not die:
            fail(f"{path} has no DIEAREA")
        self.die = tuple(int(value) / dbu for value in die.groups())
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        if not section or not nets or not pins:
            fail(f"{path} lacks its COMPONENTS, PINS or NETS section")
        inputs = set()
        for m in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", pins.group(1), re.S | re.M):
            if re.search(r"\+ DIRECTION INPUT", m.group(2)):
                inputs.add(plain(m.group(1)))
        self.master = {}
        self.place = {}
        for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
            name = plain(m.group(1))
            self.master[name] = m.group(2)
            location = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", m.group(3))
            if location:
                self.place[name] = (int(location.group(1)) / dbu, int(location.group(2)) / dbu)
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_nets = set()
        for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
            net = plain(m.group(1))
            body = m.group(2)
            if re.search(r"\+ USE CLOCK", body):
                self.clock_nets.add(net)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                inst = plain(inst)
                if inst == "PIN":
                    if plain(pin) in inputs:
                        self.driver[net] = ("PIN", plain(pin))
                    else:
                        self.loads[net].append(("PIN", plain(pin)))
                    continue
                master = self.master.get(inst)
                if master is None:
                    fail(f"{path}: net {net} names an unknown instance {inst}")
                if master not in masters:
                    fail(f"{path}: no LEF for {master}")
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    direction = masters[master]["pins"].get(bus_base(pin), "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
        if not self.driver:
            fail(f"{path} has no driven net")

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.master[inst]
        if self.masters[master]["block"]:
            return "macro"
        return kind_of(master)

    def through_buffers(self, net):
        """The loads of a net, past buffers and inverters."""
        seen = {net}
        stack = [net]
        loads = []
        while stack:
            current = stack.pop()
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.kind(inst) in ("buffer", "inverter"):
                    for out in self.outputs[inst]:
                        if out not in seen:
                            seen.add(out)
                            stack.append(out)
                else:
                    loads.append((inst, pin))
        return loads

    def source(self, net):
        """The driver of a net, before buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN" or self.kind(inst) not in ("buffer", "inverter"):
                return driver
            inputs = [n for n, loads in self.inputs_of(inst)]
            if not inputs:
                return driver
            net = inputs[0]
        return None

    def inputs_of(self, inst):
        if not hasattr(self, "_inputs"):
            self._inputs = collections.defaultdict(list)
            for net, loads in self.loads.items():
                for load_inst, pin in loads:
                    self._inputs[load_inst].append((net, pin))
        return self._inputs.get(inst, [])

    def banks_reached(self, net):
        """Banks whose input pins the logic cone of a net reaches within LOGIC_DEPTH levels."""
        banks = set()
        frontier = {net}
        seen = {net}
        for _ in range(LOGIC_DEPTH):
            following = set()
            for current in frontier:
                for inst, pin in self.through_buffers(current):
                    if inst == "PIN":
                        continue
                    kind = self.kind(inst)
                    if kind == "macro" and bus_base(pin) in BANK_INPUTS:
                        banks.add(inst)
                    elif kind == "logic":
                        for out in self.outputs[inst]:
                            if out not in seen:
                                seen.add(out)
                                following.add(out)
            frontier = following
            if not frontier:
                break
        return banks

    def near_read_data(self, net):
        frontier = {net}
        seen = {net}
        for _ in range(READ_DEPTH):
            following = set()
            for current in frontier:
                driver = self.source(current)
                if driver is None:
                    continue
                inst, pin = driver
                if inst == "PIN":
                    continue
                kind = self.kind(inst)
                if kind == "macro" and bus_base(pin) in BANK_OUTPUTS:
                    return True
                if kind == "logic":
                    for input_net, _ in self.inputs_of(inst):
                        if input_net not in seen:
                            seen.add(input_net)
                            following.add(input_net)
            frontier = following
        return False

    def driving_module(self, net):
        """Module of the registers, ports or banks that drive a net's logic cone."""
        modules = collections.Counter()
        frontier = {net}
        seen = {net}
        for _ in range(LOGIC_DEPTH):
            following = set()
            for current in frontier:
                driver = self.source(current)
                if driver is None:
                    continue
                inst, pin = driver
                if inst == "PIN":
                    modules["ports"] += 1
                    continue
                kind = self.kind(inst)
                if kind in ("register", "gate", "macro"):
                    modules[module_of(inst)] += 1
                elif kind == "logic":
                    for input_net, _ in self.inputs_of(inst):
                        if input_net not in seen:
                            seen.add(input_net)
                            following.add(input_net)
            frontier = following
            if modules:
                break
        return modules.most_common(1)[0][0] if modules else "unknown"

    def classify(self, net):
        loads = self.through_buffers(net)
        driver = self.source(net)
        clock_pins = [(i, p) for i, p in loads if i != "PIN" and p in ("CLK", "clk")]
        if net in self.clock_nets or net.startswith("clknet") or (loads and len(clock_pins) == len(loads)):
            return "clock", "clock tree"
        if driver and driver[0] == "PIN" and SCAN_PORTS.match(driver[1]):
            return "scan", driver[1]
        scan_loads = [(i, p) for i, p in loads if (i == "PIN" and SCAN_OUT.match(p)) or p in ("SI", "SE")]
        if loads and len(scan_loads) == len(loads):
            return "scan", "chain" if any(p == "SI" or i == "PIN" for i, p in scan_loads) else "scan_en"
        if any(i != "PIN" and self.kind(i) == "macro" and bus_base(p) in BANK_INPUTS for i, p in loads):
            return "bank address/write data", self.bank_pins(loads)
        if driver and driver[0] != "PIN" and self.kind(driver[0]) == "macro" and bus_base(driver[1]) in BANK_OUTPUTS:
            return "bank read data", f"{bank_of(driver[0])} rd_out"
        banks = self.banks_reached(net)
        if len(banks) >= 2:
            return "crossbar broadcast word", self.driving_module(net)
        if len(banks) == 1:
            return "bank address/write data", f"{bank_of(next(iter(banks)))} crossbar"
        if self.near_read_data(net):
            return "bank read data", f"select in {self.driving_module(net)}"
        return "other", self.driving_module(net)

    def bank_pins(self, loads):
        names = sorted({f"{bank_of(i)} {bus_base(p)}" for i, p in loads if i != "PIN" and self.kind(i) == "macro"})
        return ", ".join(names)


def module_of(inst):
    parts = inst.split(".")
    if len(parts) == 1:
        return "fec_engine"
    scope = ".".join(parts[:-1])
    scope = re.sub(r"\.u_macro$|\.u_gate.*$", "", scope)
    return scope


def bank_of(inst):
    m = re.match(r"g_bank\[(\d+)\]", inst)
    return f"bank {m.group(1)}" if m else inst


# floorplan regions
class Floorplan:
    def __init__(self, path, args):
        try:
            settings = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        self.core = settings["core"]
        self.edge = args.edge
        self.mouth = args.mouth
        self.mouth_top = args.mouth_top
        self.band = args.band
        self.banks = []
        for macro in settings["macros"]:
            index = int(re.search(r"g_bank\[(\d+)\]", macro["name"]).group(1))
            x = macro["x"]
            self.banks.append({"index": index, "x0": x, "x1": x + args.bank_width, "y0": macro["y"],
                               "y1": macro["y"] + args.bank_height,
                               "pin_x": x + args.bank_width if macro["orient"] == "MY" else x})
        self.banks.sort(key=lambda bank: bank["x0"])
        self.low = min(bank["y0"] for bank in self.banks)
        self.channels = []
        for index in range(0, len(self.banks) - 1):
            west, east = self.banks[index], self.banks[index + 1]
            if west["pin_x"] == west["x1"] and east["pin_x"] == east["x0"]:
                self.channels.append({"index": len(self.channels), "x0": west["x1"], "x1": east["x0"],
                                      "banks": (west["index"], east["index"])})
        if not self.channels:
            fail(f"{path}: no channel between facing pin edges")

    def region(self, x, y):
        low = self.low
        if y >= low - self.mouth:
            for bank in self.banks:
                if abs(x - bank["pin_x"]) <= self.edge:
                    return f"pin edge of bank {bank['index']}"
        for channel in self.channels:
            if channel["x0"] < x < channel["x1"]:
                if y >= low + self.mouth_top:
                    return f"channel {channel['index']}"
                if y >= low - self.mouth:
                    return f"channel {channel['index']} mouth"
                return f"band under channel {channel['index']}"
        if y < low:
            for bank in self.banks:
                if abs(x - bank["pin_x"]) <= self.band:
                    return f"band under bank {bank['index']}'s pins"
            return "band, elsewhere"
        for bank in self.banks:
            if bank["x0"] <= x <= bank["x1"]:
                return f"over bank {bank['index']}"
        return "elsewhere"

    def areas(self, step):
        """Area of each region outside the banks, by sampling the core at STEP um."""
        counts = collections.Counter()
        x0, y0, x1, y1 = self.core
        y = y0 + step / 2
        while y < y1:
            x = x0 + step / 2
            while x < x1:
                if not any(b["x0"] <= x <= b["x1"] and b["y0"] <= y <= b["y1"] for b in self.banks):
                    counts[self.region(x, y)] += 1
                x += step
            y += step
        return {region: count * step * step for region, count in counts.items()}

    def order(self):
        names = []
        for channel in self.channels:
            west, east = channel["banks"]
            names += [f"pin edge of bank {west}", f"pin edge of bank {east}", f"channel {channel['index']} mouth",
                      f"channel {channel['index']}", f"band under bank {west}'s pins",
                      f"band under bank {east}'s pins", f"band under channel {channel['index']}"]
        names += [f"over bank {bank['index']}" for bank in self.banks]
        return names + ["band, elsewhere", "elsewhere"]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


def read_route(folder):
    layers = read_tsv(f"{folder}/layers.tsv", ["layer", "direction", "capacity", "usage", "over_gcells",
                                               "over_tracks"])
    gcells = read_tsv(f"{folder}/gcells.tsv", ["layer", "direction", "x0", "y0", "x1", "y1", "capacity", "usage"])
    nets = read_tsv(f"{folder}/nets.tsv", ["layer", "x0", "y0", "net"])
    if not layers:
        fail(f"{folder}/layers.tsv is empty")
    return layers, gcells, nets


def read_report(path):
    """Overflow of each gcell in a router congestion report: (x centre, y centre, direction, tracks)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    entries = []
    for m in re.finditer(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\)", text, re.S):
        x = (float(m.group(3)) + float(m.group(5))) / 2
        y = (float(m.group(4)) + float(m.group(6))) / 2
        entries.append((x, y, m.group(1).lower(), int(m.group(2))))
    if text.strip() and not entries:
        fail(f"{path}: no entry parsed")
    return entries


def command_map(args):
    masters = read_lefs(args.lef)
    floorplan = Floorplan(args.floorplan, args)
    order = floorplan.order()
    routes = []
    for item in args.route:
        name, folder, def_path = item.split("=", 1)[0], *item.split("=", 1)[1].split(",")
        layers, gcells, nets = read_route(folder)
        routes.append((name, folder, layers, gcells, nets, def_path))

    # overflow per layer
    print("Overflow per layer (tracks over capacity on gcells over capacity)")
    layer_names = [row["layer"] for row in routes[0][2]]
    rows = []
    for name in layer_names:
        row = [name, routes[0][2][layer_names.index(name)]["direction"]]
        for route in routes:
            match = [r for r in route[2] if r["layer"] == name]
            row += [f"{match[0]['over_tracks']} on {match[0]['over_gcells']}" if match else "-"]
        rows.append(row)
    totals = ["total", ""]
    for route in routes:
        totals.append(f"{sum(float(r['over_tracks']) for r in route[2]):.0f} on "
                      f"{sum(int(r['over_gcells']) for r in route[2])}")
    print(table(["layer", "direction"] + [route[0] for route in routes], rows + [totals]))

    # overflow per region
    print("\nOverflow per region and layer (tracks)")
    region_layer = []
    for route in routes:
        counts = collections.defaultdict(collections.Counter)
        for gcell in route[3]:
            x = (float(gcell["x0"]) + float(gcell["x1"])) / 2
            y = (float(gcell["y0"]) + float(gcell["y1"])) / 2
            counts[floorplan.region(x, y)][gcell["layer"]] += float(gcell["usage"]) - float(gcell["capacity"])
        region_layer.append(counts)
    rows = []
    for region in order:
        if not any(region in counts for counts in region_layer):
            continue
        row = [region]
        for counts in region_layer:
            cells = counts.get(region, collections.Counter())
            total = sum(cells.values())
            detail = " ".join(f"{layer} {cells[layer]:.0f}" for layer in layer_names if cells[layer])
            row.append(f"{total:.0f} ({detail})" if total else "0")
        rows.append(row)
    print(table(["region"] + [route[0] for route in routes], rows))

    # router reports by repair step
    if args.report:
        print("\nOverflow per region after each step, from the router's own congestion reports (tracks)")
        steps = []
        for item in args.report:
            name, path = item.split("=", 1)
            counts = collections.Counter()
            for x, y, direction, tracks in read_report(path):
                counts[floorplan.region(x, y)] += tracks
            steps.append((name, counts))
        rows = [[region] + [f"{counts[region]}" for _, counts in steps] for region in order
                if any(counts[region] for _, counts in steps)]
        rows.append(["total"] + [f"{sum(counts.values())}" for _, counts in steps])
        print(table(["region"] + [name for name, _ in steps], rows))

    # nets on the hot gcells
    gcell_region = {}
    earlier = None
    for route in routes:
        name, folder, layers, gcells, nets, def_path = route
        design = Design(def_path, masters)
        if earlier is None:
            earlier = set(design.master)
        for gcell in gcells:
            x = (float(gcell["x0"]) + float(gcell["x1"])) / 2
            y = (float(gcell["y0"]) + float(gcell["y1"])) / 2
            gcell_region[(name, gcell["layer"], gcell["x0"], gcell["y0"])] = floorplan.region(x, y)
        crossings = collections.defaultdict(collections.Counter)
        made_by = collections.defaultdict(collections.Counter)
        distinct = collections.defaultdict(lambda: collections.defaultdict(set))
        details = collections.defaultdict(collections.Counter)
        classes = {}
        out = open(f"{folder}/net_classes.tsv", "w")
        out.write("net\tclass\tdetail\n")
        pairs = set()
        for row in nets:
            if (row["layer"], row["x0"], row["y0"], row["net"]) in pairs:
                continue
            pairs.add((row["layer"], row["x0"], row["y0"], row["net"]))
            region = gcell_region.get((name, row["layer"], row["x0"], row["y0"]))
            if region is None:
                fail(f"{folder}/nets.tsv names gcell {row['layer']} {row['x0']} {row['y0']}, not in gcells.tsv")
            net = plain(row["net"])
            if net not in classes:
                classes[net] = design.classify(net)
                out.write(f"{net}\t{classes[net][0]}\t{classes[net][1]}\n")
            kind, detail = classes[net]
            crossings[region][kind] += 1
            made_by[region][net_step(design, net, earlier)] += 1
            distinct[region][kind].add(net)
            details[(region, kind)][detail] += 1
        out.close()
        print(f"\nNets on the overflowed gcells, {name}: distinct nets (gcell crossings) by class")
        rows = []
        for region in order:
            if region not in crossings:
                continue
            rows.append([region] + [f"{len(distinct[region][kind])} ({crossings[region][kind]})"
                                    if crossings[region][kind] else "-" for kind in CLASSES])
        every = collections.Counter()
        every_nets = collections.defaultdict(set)
        for region in crossings:
            every.update(crossings[region])
            for kind in CLASSES:
                every_nets[kind] |= distinct[region][kind]
        rows.append(["all"] + [f"{len(every_nets[kind])} ({every[kind]})" for kind in CLASSES])
        print(table(["region"] + CLASSES, rows))
        steps = sorted({step for counts in made_by.values() for step in counts})
        if steps != ["netlist"]:
            print(f"\nGcell crossings of {name} by the repair that added the net's driver, or a load on a net"
                  f" that it split (netlist: a net of {routes[0][0]})")
            rows = [[region] + [made_by[region][step] for step in steps] for region in order if region in made_by]
            rows.append(["all"] + [sum(made_by[region][step] for region in made_by) for step in steps])
            print(table(["region"] + steps, rows))
        print(f"\nLargest groups, {name} (gcell crossings)")
        rows = []
        for region in order:
            for kind in CLASSES:
                for detail, count in details[(region, kind)].most_common(args.groups):
                    if count >= args.min_crossings:
                        rows.append([region, kind, detail, count])
        print(table(["region", "class", "source or pins", "crossings"], rows))


def net_step(design, net, earlier):
    """The repair that added a net's driver, or else one of its loads, or 'netlist'."""
    driver = design.driver.get(net)
    candidates = [driver[0]] if driver and driver[0] != "PIN" else []
    candidates += [inst for inst, _ in design.loads.get(net, []) if inst != "PIN"]
    for inst in candidates:
        if inst not in earlier:
            return repair_step(inst)
    return "netlist"


def read_cells(path):
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{path}:{number}: expected 4 fields")
                rows[plain(fields[0])] = (fields[1], float(fields[2]), float(fields[3]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} is empty")
    return rows


def repair_step(name):
    leaf = name.split(".")[-1]
    m = re.match(r"^([a-z_]+?)_?\d+$", leaf)
    return m.group(1) if m else "netlist"


def command_cells(args):
    floorplan = Floorplan(args.floorplan, args)
    order = floorplan.order()
    before = read_cells(args.before)
    after = read_cells(args.after)
    hot = set()
    for gcell in read_tsv(args.gcells, ["layer", "x0", "y0", "x1", "y1"]):
        hot.add((round(float(gcell["x0"]), 3), round(float(gcell["y0"]), 3)))
    pitch = args.gcell
    added = collections.defaultdict(collections.Counter)
    near = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in after.items():
        if name in before:
            continue
        step = repair_step(name)
        region = floorplan.region(x, y)
        added[region][step] += 1
        column = int(x // pitch)
        row = int(y // pitch)
        if any((round(c * pitch, 3), round(r * pitch, 3)) in hot for c in range(column - 1, column + 2)
               for r in range(row - 1, row + 2)):
            near[region][step] += 1
    masters = read_lefs(args.lef)
    area = {"before": collections.Counter(), "after": collections.Counter()}
    for stage, cells in (("before", before), ("after", after)):
        for name, (master, x, y) in cells.items():
            if master not in masters:
                fail(f"no LEF for {master}")
            if not masters[master]["block"]:
                area[stage][floorplan.region(x, y)] += masters[master]["area"]
    room = floorplan.areas(args.sample)
    resized = collections.Counter()
    removed = collections.Counter()
    for name, (master, x, y) in before.items():
        region = floorplan.region(x, y)
        if name not in after:
            removed[region] += 1
        elif after[name][0] != master:
            resized[region] += 1
    steps = sorted({step for counts in added.values() for step in counts})
    if not steps:
        fail("no cell was added between the two databases")
    print(f"Cells added at global route by the repair that named them ({args.after} against {args.before});")
    print("in brackets those within one gcell of an overflowed gcell of the later map")
    rows = []
    for region in order:
        if not (added[region] or resized[region] or removed[region]):
            continue
        density = [f"{100 * area[stage][region] / room[region]:.0f}%" if room.get(region) else "-"
                   for stage in ("before", "after")]
        rows.append([region] + [f"{added[region][step]} ({near[region][step]})" for step in steps]
                    + [resized[region], removed[region]] + density)
    rows.append(["all"] + [f"{sum(added[r][step] for r in added)} ({sum(near[r][step] for r in near)})"
                           for step in steps] + [sum(resized.values()), sum(removed.values()), "", ""])
    print(table(["region"] + steps + ["resized", "removed", "density before", "after"], rows))
    print("density: standard-cell area over the region's area outside the banks")


def command_crossbar(args):
    masters = read_lefs(args.lef)
    floorplan = Floorplan(args.floorplan, args)
    design = Design(args.def_path, masters)
    owners = collections.defaultdict(set)
    drivers = collections.defaultdict(list)
    for net, loads in design.loads.items():
        for inst, pin in loads:
            if inst == "PIN" or design.kind(inst) != "macro" or bus_base(pin) not in BANK_INPUTS:
                continue
            bank = bank_of(inst)
            driver = design.driver.get(net)
            if driver and driver[0] != "PIN" and driver[0] in design.place and bus_base(pin) == "wd_in":
                drivers[bank].append(design.place[driver[0]][0])
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = design.driver.get(current)
                if not driver or driver[0] == "PIN" or design.kind(driver[0]) not in ("logic", "buffer", "inverter"):
                    continue
                owners[driver[0]].add(bank)
                stack += [input_net for input_net, _ in design.inputs_of(driver[0])]
    if not owners:
        fail(f"{args.def_path}: no logic drives a bank input")
    print(f"Crossbar slices in {args.def_path}: cells whose cone ends at one bank's inputs")
    rows = []
    for bank in sorted({bank for banks in owners.values() for bank in banks}, key=lambda b: int(b.split()[1])):
        cells = [inst for inst, banks in owners.items() if banks == {bank} and inst in design.place]
        area = sum(masters[design.master[inst]]["area"] for inst in cells)
        regions = collections.Counter(floorplan.region(*design.place[inst]) for inst in cells)
        xs = sorted(design.place[inst][0] for inst in cells)
        wd = sorted(drivers[bank])
        rows.append([bank, len(cells), f"{area:.1f}", f"{xs[len(xs) // 2]:.0f}",
                     f"{wd[len(wd) // 2]:.0f}" if wd else "-",
                     ", ".join(f"{region} {count}" for region, count in regions.most_common(3))])
    shared = [inst for inst, banks in owners.items() if len(banks) > 1 and inst in design.place]
    regions = collections.Counter(floorplan.region(*design.place[inst]) for inst in shared)
    rows.append(["shared", len(shared), f"{sum(masters[design.master[i]]['area'] for i in shared):.1f}", "", "",
                 ", ".join(f"{region} {count}" for region, count in regions.most_common(3))])
    print(table(["bank", "cells", "area um2", "median x", "wd_in drivers' median x", "most cells in"], rows))


def command_profile(args):
    floorplan = Floorplan(args.floorplan, args)
    rows = read_tsv(args.full, ["x0", "y0", "capacity", "usage"])
    if not rows:
        fail(f"{args.full} is empty")
    low = floorplan.low
    high = max(bank["y1"] for bank in floorplan.banks)
    middle = (low + high) / 2
    zones = {"band": (0.0, low), "lower half": (low, middle), "upper half": (middle, high)}
    columns = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        x, y = float(row["x0"]), float(row["y0"])
        for zone, (bottom, top) in zones.items():
            if bottom <= y < top:
                columns[x][zone] += float(row["capacity"]) - float(row["usage"])
                columns[x][zone + " capacity"] += float(row["capacity"])
    print(f"Free tracks across each gcell column of {args.full}, least to most over each bank's width,"
          f" of the column's capacity")
    out = []
    for bank in floorplan.banks:
        inside = [x for x in columns if bank["x0"] <= x and x + args.gcell <= bank["x1"]]
        if not inside:
            fail(f"no gcell column over bank {bank['index']}")
        row = [f"bank {bank['index']}", f"{bank['x0']:.2f}-{bank['x1']:.2f}"]
        for zone in zones:
            free = [columns[x][zone] for x in inside]
            row.append(f"{min(free):.0f} to {max(free):.0f} of {columns[inside[0]][zone + ' capacity']:.0f}")
        out.append(row)
    print(table(["bank", "x (um)"] + [f"{zone} (y {zones[zone][0]:.1f}-{zones[zone][1]:.1f})" for zone in zones], out))


def read_router_log(path):
    """The router's resources table (original and derated tracks) and final congestion table."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    resources = {}
    block = re.search(r"Routing resources analysis:(.*?)\n-+\n(.*?)\n-+\n", text, re.S)
    if not block:
        fail(f"{path}: no routing resources table")
    for line in block.group(2).splitlines():
        m = re.match(r"\s*(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if not m:
            fail(f"{path}: cannot read the resources line {line!r}")
        resources[m.group(1)] = (int(m.group(3)), int(m.group(4)))
    final = {}
    block = re.search(r"Final congestion report:\n.*?\n-+\n(.*?)\n-+\n(Total.*?)\n", text, re.S)
    if not block:
        fail(f"{path}: no final congestion table")
    for line in block.group(1).splitlines() + [block.group(2)]:
        m = re.match(r"\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)", line)
        if not m:
            fail(f"{path}: cannot read the congestion line {line!r}")
        final[m.group(1)] = (int(m.group(2)), int(m.group(3)), int(m.group(5)))
    total = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    overflow = (int(total.group(2)), int(total.group(1))) if total else (0, 0)
    if not total and final["Total"][2]:
        fail(f"{path}: overflow in the table but no GRT-9010 line")
    return resources, final, overflow


def command_reserve(args):
    runs = []
    for item in args.run:
        name, path = item.split("=", 1)
        runs.append((name, *read_router_log(path)))
    print("Router's capacity per layer (tracks): original, derated by the adjustment, and their ratio")
    header = ["layer"] + [name for name, *_ in runs]
    rows = []
    for layer in args.layers:
        row = [layer]
        for name, resources, final, overflow in runs:
            if layer not in resources:
                fail(f"{name}: no layer {layer}")
            original, derated = resources[layer]
            row.append(f"{original} / {derated} ({100 * derated / original:.1f}%)")
        rows.append(row)
    print(table(header, rows))
    print("\nFirst route: demand and tracks over capacity per layer")
    rows = []
    for layer in args.layers + ["Total"]:
        row = [layer]
        for name, resources, final, overflow in runs:
            resource, demand, over = final[layer]
            row.append(f"{demand} of {resource}, {over} over")
        rows.append(row)
    print(table(header, rows))
    print("\nOverflow: " + ", ".join(f"{name} {overflow[0]} tracks on {overflow[1]} edges"
                                     for name, _, _, overflow in runs))
    if args.compare:
        print("\nDerated tracks, one run against another")
        rows = []
        for pair in args.compare:
            first, second = pair.split(":")
            found = {name: resources for name, resources, _, _ in runs}
            if first not in found or second not in found:
                fail(f"--compare {pair} names a run not given")
            rows.append([f"{first} / {second}"] + [f"{100 * found[first][layer][1] / found[second][layer][1]:.1f}%"
                                                    for layer in args.layers])
        print(table(["runs"] + args.layers, rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the engine")
    parser.add_argument("--bank-width", type=float, default=16.72)
    parser.add_argument("--bank-height", type=float, default=84.0)
    parser.add_argument("--edge", type=float, default=2.5, help="half width of a pin edge column (um)")
    parser.add_argument("--mouth", type=float, default=4.0, help="mouth depth below the banks (um)")
    parser.add_argument("--mouth-top", type=float, default=10.0, help="mouth height above the banks' edge (um)")
    parser.add_argument("--band", type=float, default=8.0, help="half width of the band under a pin edge (um)")
    sub = parser.add_subparsers(dest="command", required=True)
    map_parser = sub.add_parser("map")
    map_parser.add_argument("--route", action="append", required=True, help="NAME=FOLDER,DEF")
    map_parser.add_argument("--report", action="append", default=[], help="STEP=congestion report")
    map_parser.add_argument("--lef", nargs="+", required=True)
    map_parser.add_argument("--groups", type=int, default=3)
    map_parser.add_argument("--min-crossings", type=int, default=5)
    reserve_parser = sub.add_parser("reserve")
    reserve_parser.add_argument("--run", action="append", required=True, help="NAME=router log")
    reserve_parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6"])
    reserve_parser.add_argument("--compare", action="append", default=[], help="RUN:RUN, derated tracks")
    crossbar_parser = sub.add_parser("crossbar")
    crossbar_parser.add_argument("--def", dest="def_path", required=True)
    crossbar_parser.add_argument("--lef", nargs="+", required=True)
    profile_parser = sub.add_parser("profile")
    profile_parser.add_argument("--full", required=True, help="full_LAYER.tsv of congestion_map.tcl")
    profile_parser.add_argument("--gcell", type=float, default=0.57, help="gcell pitch (um)")
    cells_parser = sub.add_parser("cells")
    cells_parser.add_argument("--before", required=True, help="stage_cells.tcl table of the earlier stage")
    cells_parser.add_argument("--after", required=True, help="stage_cells.tcl table of the later stage")
    cells_parser.add_argument("--gcells", required=True, help="gcells.tsv of the later stage's map")
    cells_parser.add_argument("--gcell", type=float, default=0.57, help="gcell pitch (um)")
    cells_parser.add_argument("--lef", nargs="+", required=True)
    cells_parser.add_argument("--sample", type=float, default=0.27, help="sampling step of region areas (um)")
    args = parser.parse_args()
    commands = {"map": command_map, "reserve": command_reserve, "cells": command_cells,
                "crossbar": command_crossbar, "profile": command_profile}
    commands[args.command](args)


if __name__ == "__main__":
    main()
