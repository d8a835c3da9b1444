#!/usr/bin/env python3
"""Hold cells of a layout of either level, by the stage that inserted them and by path class, and
the gap between each repair's hold reading and sign-off's, per path class.

census: every hold cell of the final layout (instances named hold<N>, which the repairs insert,
and eco_hold*, which the top's routed ECO inserts) is given the stage database from which on it
stands without a break up to the final one, and the path class of the endpoint that it serves.
The endpoint is found by walking the final netlist forward from the cell through combinational
cells to registers, macros, engine pins and output ports; of those, the one with the worst hold
slack at FF in sign-off's timing is the one the cell serves, and its worst hold path (start and
end) gives the class. At the top (--level fec_top):

  scan and test       the end is a scan input (SI) or scan_out, or the start is scan_in,
                      scan_en or test_mode
  stream ports        the start is a stream input port or the end a stream output port
  dispatcher into engines   the end is an engine's input pin
  engines into top    the start is an engine's pin
  top internal        everything else, the APB ports and resets among them

In the engine (--level fec_engine):

  scan                the end is a scan input (SI) or scan_out, or the start is scan_in or
                      scan_en
  engine inputs       the start is an input port
  engine outputs      the end is an output port
  bank paths          the start or the end is a pin of an SRAM macro (fakeram_256x128)
  internal            everything else

A cell that reaches no endpoint timed at FF is counted as 'unclassified', never dropped.

gaps: for each endpoint, the hold slack that a repair's reading gives (hold_reading.tcl) less the
one sign-off gives (hold_signoff.tcl, the worst over the modes), per corner, summed up by class
over the worst endpoints of each class in sign-off's timing.

classes: per class, sign-off's hold at FF with and without the padding. Without padding is first
the slack less the hold cells' delay on the endpoint's worst path; with --unpadded-ff (sessions
in which every hold cell has zero delay) also the worst over all of the endpoint's paths, and
from it the endpoints that need a hold cell at each margin of --margin.

The script stops on a table it cannot read, an empty table or a line that it cannot parse.
"""
import argparse
import collections
import gzip
import math
import re
import statistics
import sys

LEVEL_CLASSES = {
    "fec_top": ["stream ports", "dispatcher into engines", "engines into top", "top internal",
                "scan and test"],
    "fec_engine": ["engine inputs", "engine outputs", "bank paths", "internal", "scan"],
}
STREAM_IN = re.compile(r"^(s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tlast|m_axis_tready)$")
STREAM_OUT = re.compile(r"^(m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast|s_axis_tready)$")
SCAN_IN = re.compile(r"^(scan_in\[\d+\]|scan_in|scan_en|test_mode)$")
SCAN_OUT = re.compile(r"^(scan_out\[\d+\]|scan_out)$")
ENGINE_SCAN_IN = re.compile(r"^(scan_in\[\d+\]|scan_in|scan_en)$")
SRAM = "fakeram_256x128"
HOLD_CELL = re.compile(r"^(hold\d+|eco_hold.*)$")


def fail(message):
    sys.exit(f"hold_census.py: {message}")


def plain(name):
    """A name without escapes, as both OpenSTA and the netlist may write it."""
    return name.replace("\\", "").strip()


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Liberty: area and pin directions of each cell, its clock pins, and whether it is sequential, a
# clock gate or a memory.
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                text = line.split("/*")[0]
                m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if m:
                    cell = m.group(1)
                    cells.setdefault(cell, {"area": None, "pins": {}, "sequential": False, "clock_pins": set(),
                                            "clock_gate": False, "memory": False})
                    cell_depth = depth
                elif cell:
                    m = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", text)
                    if m and pin is None:
                        cells[cell]["area"] = float(m.group(1))
                    m = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                    if m:
                        pin = m.group(1)
                        pin_depth = depth
                    m = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
                    if m and pin is not None:
                        cells[cell]["pins"][pin] = m.group(1)
                    if pin is not None and re.match(r"\s*(clock|clock_gate_clock_pin)\s*:\s*true", text):
                        cells[cell]["clock_pins"].add(pin)
                    if re.match(r"\s*clock_gating_integrated_cell\b", text):
                        cells[cell]["clock_gate"] = True
                    if re.match(r"\s*(ff|latch|ff_bank|clock_gating_integrated_cell|statetable)\b", text):
                        cells[cell]["sequential"] = True
                    if re.search(r"\bmemory\b", text) or re.search(r"is_macro_cell\s*:\s*true", text):
                        cells[cell]["sequential"] = True
                        cells[cell]["memory"] = True
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# Final netlist: instances with their master and connections, and the top's ports.
def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    if not re.search(r"\bendmodule\b", text):
        fail(f"{path} ends before endmodule")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ident = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if rng:
                hi, lo = [int(v) for v in re.findall(r"\d+", rng)]
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"(" + ident + r")\s+(" + ident + r")\s*\((\s*\..*?)\)\s*;", re.S)
    for master, name, body in pattern.findall(text):
        master = plain(master)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(" + ident + r")\s*\(\s*([^()]*?)\s*\)", body):
            pin = plain(pin)
            if net.startswith("{"):
                # a bus pin joined from single nets, most significant bit first
                bits = [plain(b) for b in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    if bit and "'" not in bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    assigns = [(plain(a), plain(b)) for a, b in re.findall(r"\bassign\s+(" + ident + r"(?:\[\d+\])?)\s*=\s*(" + ident + r"(?:\[\d+\])?)\s*;", text)]
    if not instances:
        fail(f"no instance in {path}")
    return ports, instances, assigns


def pin_direction(lib, pin):
    if lib is None:
        return None
    return lib["pins"].get(pin) or lib["pins"].get(pin.split("[")[0])


def read_table(path, columns):
    rows = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path}:{number}: {len(fields)} fields, not {columns}")
            rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def read_endpoints(paths):
    """endpoint -> (slack, start, start master, end master, padding), the worst over the tables."""
    worst = {}
    for path in paths:
        for end, end_master, start, start_master, slack, padding in read_table(path, 6):
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}: slack '{slack}' is no number")
            end = plain(end)
            if end not in worst or value < worst[end][0]:
                worst[end] = (value, plain(start), start_master, end_master, float(padding))
    return worst


def classify_top(end, end_master, start, start_master):
    end_pin = end.rsplit("/", 1)[-1]
    start_port = start if start_master == "port" else None
    end_port = end if end_master == "port" else None
    if end_pin == "SI" or (end_port and SCAN_OUT.match(end_port)) or (start_port and SCAN_IN.match(start_port)):
        return "scan and test"
    if (start_port and STREAM_IN.match(start_port)) or (end_port and STREAM_OUT.match(end_port)):
        return "stream ports"
    if end_master == "fec_engine":
        return "dispatcher into engines"
    if start_master == "fec_engine":
        return "engines into top"
    return "top internal"


def classify_engine(end, end_master, start, start_master):
    end_pin = end.rsplit("/", 1)[-1]
    start_port = start if start_master == "port" else None
    end_port = end if end_master == "port" else None
    if end_pin == "SI" or (end_port and SCAN_OUT.match(end_port)) or (start_port and ENGINE_SCAN_IN.match(start_port)):
        return "scan"
    if start_port:
        return "engine inputs"
    if end_port:
        return "engine outputs"
    if start_master == SRAM or end_master == SRAM:
        return "bank paths"
    return "internal"


CLASSIFY = {"fec_top": classify_top, "fec_engine": classify_engine}


def census(args):
    classes = LEVEL_CLASSES[args.level]
    classify = CLASSIFY[args.level]
    libs = read_liberty(args.liberty)
    stages = []
    for entry in args.stage:
        if "=" not in entry:
            fail(f"--stage {entry}: give NAME=TABLE")
        name, path = entry.split("=", 1)
        stages.append((name, {plain(r[0]): r[1] for r in read_table(path, 4)}))
    final_name, final_cells = stages[-1]
    ports, instances, assigns = read_netlist(args.netlist)
    endpoints = read_endpoints(args.endpoints)
    power = {}
    leakage = {}
    if args.power:
        # sign-off's instance table: instance, cell, internal, switching, leakage and total in W
        rows = read_table(args.power, 6)
        if rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.power}: unexpected header {rows[0]}")
        for name, cell, internal, switching, leak, total in rows[1:]:
            power[plain(name)] = float(total)
            leakage[plain(name)] = float(leak)
        block = sum(power.values())
        if args.level == "fec_top":
            engines = {n for n, (m, _) in instances.items() if m == "fec_engine"}
            own = sum(v for n, v in power.items() if n not in engines)
            own_leak = sum(v for n, v in leakage.items() if n not in engines)
            print(f"power at TT with the workload: block {block * 1e3:.2f} mW, engines {(block - own) * 1e3:.2f} mW, "
                  f"top's own {own * 1e3:.2f} mW, of it leakage {own_leak * 1e3:.3f} mW")
        else:
            print(f"power at TT with the workload: instance table {block * 1e3:.2f} mW, of it leakage "
                  f"{sum(leakage.values()) * 1e3:.3f} mW, without the SRAM figure that sign-off adds")

    # net -> loads, and the ports that each net reaches
    loads = collections.defaultdict(list)
    port_of = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        lib = libs.get(master)
        for pin, net in pins.items():
            direction = pin_direction(lib, pin)
            if direction == "input":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "output":
            port_of[port].append(port)
    for left, right in assigns:
        if left in ports and ports[left] == "output":
            port_of[right].append(left)

    cut_short = []

    def reached(cell):
        master, pins = instances[cell]
        outputs = [net for pin, net in pins.items() if pin_direction(libs[master], pin) == "output"]
        seen = set()
        ends = set()
        queue = list(outputs)
        steps = 0
        while queue and steps < 20000:
            net = queue.pop()
            steps += 1
            if net in seen:
                continue
            seen.add(net)
            for port in port_of.get(net, []):
                ends.add(port)
            for load, pin in loads.get(net, []):
                load_master = instances[load][0]
                lib = libs[load_master]
                if lib["sequential"] or load_master == "fec_engine":
                    ends.add(f"{load}/{pin}")
                else:
                    for opin, onet in instances[load][1].items():
                        if pin_direction(lib, opin) == "output":
                            queue.append(onet)
        if queue:
            cut_short.append(cell)
        return ends

    missing = sorted({m for m, _ in instances.values() if m not in libs})
    if missing:
        fail(f"masters without Liberty: {' '.join(missing[:10])}")

    # A name that leaves a stage database and comes back later belongs to a new cell, which is
    # counted from the stage that made it again.
    rows = []
    made_again = 0
    for cell, master in final_cells.items():
        if not HOLD_CELL.match(cell):
            continue
        if cell not in instances:
            fail(f"hold cell {cell} of the final database is not in {args.netlist}")
        held = [cell in cells for _, cells in stages]
        first = len(held) - 1
        while first > 0 and held[first - 1]:
            first -= 1
        if any(held[:first]):
            made_again += 1
        stage = stages[first][0]
        if cell.startswith("eco_hold"):
            stage = args.eco_stage
        # Ties go to the first name, so that a run repeats whatever the order of the walk.
        ends = [e for e in reached(cell) if e in endpoints]
        if ends:
            end = min(ends, key=lambda e: (endpoints[e][0], e))
            slack, start, start_master, end_master, _ = endpoints[end]
            kind = classify(end, end_master, start, start_master)
        else:
            end, slack, kind = "-", "", "unclassified"
        area = libs[master]["area"]
        if area is None:
            fail(f"no area for {master}")
        rows.append((cell, master, stage, kind, area, power.get(cell), end, slack))
    if not rows:
        fail("no hold cell in the final database")

    stage_names = [s for s, _ in stages] + ([args.eco_stage] if args.eco_stage not in [s for s, _ in stages] else [])
    kinds = classes + ["unclassified"]
    table = collections.Counter((r[2], r[3]) for r in rows)
    area_by = collections.defaultdict(float)
    for r in rows:
        area_by[(r[2], r[3])] += r[4]
    with open(args.out, "w") as out:
        out.write("cell\tmaster\tstage\tclass\tarea_um2\tpower_w\tendpoint\tslack_ff_ps\n")
        for r in sorted(rows):
            out.write("\t".join(str(v) if v is not None else "" for v in r) + "\n")
    total_area = sum(r[4] for r in rows)
    print(f"hold cells of {final_name}: {len(rows)}, area {total_area:.2f} um2")
    header = f"{'stage':<16}" + "".join(f"{k[:22]:>24}" for k in kinds) + f"{'all':>10}{'area um2':>12}"
    print(header)
    for stage in stage_names:
        counts = [table[(stage, k)] for k in kinds]
        area = sum(area_by[(stage, k)] for k in kinds)
        if sum(counts):
            print(f"{stage:<16}" + "".join(f"{c:>24}" for c in counts) + f"{sum(counts):>10}{area:>12.2f}")
    counts = [sum(table[(s, k)] for s in stage_names) for k in kinds]
    areas = [sum(area_by[(s, k)] for s in stage_names) for k in kinds]
    print(f"{'every stage':<16}" + "".join(f"{c:>24}" for c in counts) + f"{sum(counts):>10}{total_area:>12.2f}")
    print(f"{'area um2':<16}" + "".join(f"{a:>24.2f}" for a in areas))
    if power:
        known = [r[5] for r in rows if r[5] is not None]
        if len(known) != len(rows):
            fail(f"{len(rows) - len(known)} hold cells have no power in {args.power}")
        block = sum(power.values())
        hold_leak = sum(leakage[r[0]] for r in rows)
        share = "of the block" if args.level == "fec_top" else "of the instance table"
        print(f"power of the hold cells: {sum(known) * 1e3:.3f} mW ({sum(known) / block * 100:.3f} % {share}), "
              f"of it leakage {hold_leak * 1e3:.4f} mW")
        by_class = collections.defaultdict(float)
        for r in rows:
            if r[5] is not None:
                by_class[r[3]] += r[5]
        print("power by class, mW: " + ", ".join(f"{k} {by_class[k] * 1e3:.3f}" for k in kinds))
    by_master = collections.Counter(r[1] for r in rows)
    print("masters: " + ", ".join(f"{m} {c}" for m, c in by_master.most_common()))
    if made_again:
        print(f"names made again: {made_again} hold cells left a stage database under a name that came back later")
    if cut_short:
        print(f"walks cut short: {len(cut_short)} hold cells reach more nets than the walk follows, first {cut_short[0]}")

    # count, area and power by stage and class, for the record's tables
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("stage\tclass\tcells\tarea_um2\tpower_mw\n")
            for stage in stage_names + ["every stage"]:
                for kind in kinds + ["all"]:
                    chosen = [r for r in rows if (stage == "every stage" or r[2] == stage) and (kind == "all" or r[3] == kind)]
                    if not chosen and stage != "every stage":
                        continue
                    watts = sum(r[5] for r in chosen if r[5] is not None)
                    out.write(f"{stage}\t{kind}\t{len(chosen)}\t{sum(r[4] for r in chosen):.3f}\t"
                              f"{watts * 1e3 if power else float('nan'):.4f}\n")


def gaps(args):
    classes = LEVEL_CLASSES[args.level]
    classify = CLASSIFY[args.level]
    signoff = {}
    for corner, paths in (("FF", args.signoff_ff), ("SS", args.signoff_ss)):
        signoff[corner] = read_endpoints(paths)
    print(f"{'reading':<16}{'corner':<7}{'class':<26}{'ends':>6}{'worst sign-off':>16}{'gap min':>9}{'gap mean':>10}{'gap max':>9}  worst end (reading - sign-off)")
    for entry in args.reading:
        name, fast, slow = entry.split("=", 1)[0], *entry.split("=", 1)[1].split(",")
        for corner, path in (("FF", fast), ("SS", slow)):
            reading = read_endpoints([path])
            by_class = collections.defaultdict(list)
            for end, (slack, start, start_master, end_master, _) in signoff[corner].items():
                if end not in reading:
                    continue
                kind = classify(end, end_master, start, start_master)
                by_class[kind].append((slack, reading[end][0] - slack, end))
            for kind in classes:
                ends = sorted(by_class[kind])[:args.worst]
                if not ends:
                    print(f"{name:<16}{corner:<7}{kind:<26}{0:>6}")
                    continue
                diffs = [d for _, d, _ in ends]
                print(f"{name:<16}{corner:<7}{kind:<26}{len(ends):>6}{ends[0][0]:>16.1f}{min(diffs):>9.1f}"
                      f"{statistics.mean(diffs):>10.1f}{max(diffs):>9.1f}  {ends[0][2]} ({ends[0][1]:+.1f})")


def classes(args):
    """Per class: hold at FF with and without the hold cells' delay, and setup at SS."""
    classes = LEVEL_CLASSES[args.level]
    classify = CLASSIFY[args.level]
    hold = read_endpoints(args.signoff_ff)
    setup = read_endpoints(args.setup_ss)
    by_class = collections.defaultdict(list)
    for end, (slack, start, start_master, end_master, padding) in hold.items():
        kind = classify(end, end_master, start, start_master)
        by_class[kind].append((slack, padding, setup[end][0] if end in setup else None, end))
    print(f"{'class':<26}{'ends':>7}{'padded':>8}{'padding ps':>12}{'worst hold':>12}{'worst unpadded':>16}"
          f"{'unpadded < 5':>14}{'worst setup':>13}{'setup of padded, min':>22}")
    for kind in classes:
        rows = by_class[kind]
        if not rows:
            print(f"{kind:<26}{0:>7}")
            continue
        padded = [r for r in rows if r[1] > 0]
        unpadded = [r[0] - r[1] for r in rows]
        setups = [r[2] for r in rows if r[2] is not None]
        padded_setup = [r[2] for r in padded if r[2] is not None]
        print(f"{kind:<26}{len(rows):>7}{len(padded):>8}{sum(r[1] for r in rows):>12.1f}{min(r[0] for r in rows):>12.1f}"
              f"{min(unpadded):>16.1f}{sum(1 for u in unpadded if u < 5):>14}"
              f"{(min(setups) if setups else float('nan')):>13.1f}{(min(padded_setup) if padded_setup else float('nan')):>22.1f}")
    ideal = needs(args, hold, by_class, classes) if args.unpadded_ff else None
    if args.out:
        with open(args.out, "w") as out:
            out.write("endpoint\tclass\thold_ff_ps\tpadding_ps\tsetup_ss_ps" + ("\tunpadded_ff_ps\tunpadded_ss_ps" if ideal else "") + "\n")
            for kind in classes:
                for slack, padding, setup_slack, end in sorted(by_class[kind]):
                    extra = "".join(f"\t{ideal[c][end]:.2f}" if end in ideal[c] else "\t" for c in ("FF", "SS")) if ideal else ""
                    out.write(f"{end}\t{kind}\t{slack:.2f}\t{padding:.2f}\t{'' if setup_slack is None else f'{setup_slack:.2f}'}{extra}\n")


def needs(args, hold, by_class, classes):
    """Endpoints that need a hold cell at each margin, from the sessions with ideal hold cells."""
    ideal = {"FF": {end: v[0] for end, v in read_endpoints(args.unpadded_ff).items()},
             "SS": {end: v[0] for end, v in read_endpoints(args.unpadded_ss).items()} if args.unpadded_ss else {}}
    missing = [end for end in hold if end not in ideal["FF"]]
    if missing:
        fail(f"{len(missing)} endpoints of sign-off's hold tables are not in the unpadded ones, first {missing[0]}")
    delays = [float(r[2]) for r in read_table(args.delays, 3) if r[2] != ""] if args.delays else []
    mean_delay = statistics.mean(delays) if delays else None

    print()
    print("unpadded at FF: the worst path's slack less its hold cells' delay, and the worst over every path with the hold cells at zero delay")
    print(f"{'class':<26}{'ends':>7}{'worst hold':>12}{'worst path':>12}{'every path':>12}{'ends worse':>12}{'most worse':>12}")
    for kind in classes:
        rows = by_class[kind]
        if not rows:
            print(f"{kind:<26}{0:>7}")
            continue
        worse = [(r[0] - r[1]) - ideal["FF"][r[3]] for r in rows]
        print(f"{kind:<26}{len(rows):>7}{min(r[0] for r in rows):>12.1f}{min(r[0] - r[1] for r in rows):>12.1f}"
              f"{min(ideal['FF'][r[3]] for r in rows):>12.1f}{sum(1 for w in worse if w > 0.5):>12}{max(worse):>12.1f}")

    print()
    unit = f", cells at the hold cells' mean delay of {mean_delay:.1f} ps" if mean_delay else ""
    print(f"ends that need a hold cell at margin M above zero at FF, every path with the hold cells at zero delay: "
          f"ends, padding ps{unit}")
    print(f"{'M ps':<6}" + "".join(f"{kind[:24]:>26}" for kind in classes) + f"{'all':>26}")
    for margin in args.margin:
        cells = []
        for kind in classes + ["all"]:
            rows = [r for k in classes for r in by_class[k]] if kind == "all" else by_class[kind]
            short = [margin - ideal["FF"][r[3]] for r in rows if ideal["FF"][r[3]] < margin]
            text = f"{len(short)}, {sum(short):.0f}"
            if mean_delay:
                text += f", {sum(math.ceil(p / mean_delay) for p in short)}"
            cells.append(text)
        print(f"{margin:<6g}" + "".join(f"{c:>26}" for c in cells))
    if ideal["SS"]:
        for margin in args.margin:
            only = [end for end, u in ideal["SS"].items() if u < margin and ideal["FF"].get(end, margin) >= margin]
            print(f"at SS, margin {margin:g} ps: {len(only)} ends under it unpadded that FF does not count" +
                  (f", first {only[0]}" if only else ""))
    return ideal


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("census")
    c.add_argument("--stage", action="append", required=True, help="NAME=cells table, in flow order, the final last")
    c.add_argument("--eco-stage", default="routed ECO")
    c.add_argument("--netlist", required=True)
    c.add_argument("--liberty", action="append", required=True)
    c.add_argument("--endpoints", action="append", required=True, help="sign-off's hold tables at FF")
    c.add_argument("--power", help="sign-off's power/instances.tsv")
    c.add_argument("--out", required=True)
    c.add_argument("--summary", help="count, area and power by stage and class")
    g = sub.add_parser("gaps")
    g.add_argument("--signoff-ff", action="append", required=True)
    g.add_argument("--signoff-ss", action="append", required=True)
    g.add_argument("--reading", action="append", required=True, help="NAME=FAST_TABLE,SLOW_TABLE")
    g.add_argument("--worst", type=int, default=20)
    k = sub.add_parser("classes")
    k.add_argument("--signoff-ff", action="append", required=True)
    k.add_argument("--setup-ss", action="append", required=True)
    k.add_argument("--unpadded-ff", action="append", help="hold at FF with every hold cell at zero delay")
    k.add_argument("--unpadded-ss", action="append", help="the same at SS")
    k.add_argument("--delays", help="the hold cells' delays at FF, from the unpadded session")
    k.add_argument("--margin", action="append", type=float, default=None, help="margins in ps (0, 2, 5 and 10)")
    k.add_argument("--out")
    for command in (c, g, k):
        command.add_argument("--level", choices=sorted(LEVEL_CLASSES), required=True)
    args = parser.parse_args()
    if args.command == "classes" and not args.margin:
        args.margin = [0, 2, 5, 10]
    {"census": census, "gaps": gaps, "classes": classes}[args.command](args)


if __name__ == "__main__":
    main()
