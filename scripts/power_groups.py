#!/usr/bin/env python3
"""Power of a level at TT with the workload, by group, from sign-off's own power outputs.

Each instance of sign-off's instance table (power/instances.tsv) goes to one group:

  clock buffers and inverters   cells that the clock reaches from its port through cells that
                                are neither registers nor macros
  clock gates                   integrated clock gates on that path
  registers                     flops and latches, with the internal power of their clock pins
  combinational logic           every other cell with Liberty, but the hold cells
  hold cells                    instances named hold<N> or eco_hold*
  SRAM macros                   the macros' own Liberty power
  SRAM figure                   what sign-off adds for each macro ([power] macro_mw of the
                                sign-off configuration)

Cells that the netlist leaves out (fill, taps, decaps) must have no power. The total must equal
sign-off's power_mw, and the groups its clock, sequential, combinational and macro figures, or
the script fails.
"""
import argparse
import collections
import json
import sys
import tomllib
from pathlib import Path

from hold_census import HOLD_CELL, pin_direction, plain, read_liberty, read_netlist, read_table

GROUPS = ["clock buffers and inverters", "clock gates", "registers", "combinational logic", "hold cells",
          "SRAM macros", "SRAM figure"]
TOLERANCE_MW = 0.001


def fail(message):
    sys.exit(f"power_groups.py: {message}")


def read_config(path):
    """[power] macro_mw of a sign-off configuration and the files that it includes, whose paths
    count from the project's root, as sign-off reads them."""
    figures = {}
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        figures.update(read_config(name))
    figures.update(config.get("power", {}).get("macro_mw", {}))
    return figures


def clock_network(clock, ports, instances, libs):
    """Cells between the clock port and the register and macro clock pins, and the clock gates."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_direction(libs[master], pin) == "input":
                loads[net].append((name, pin))
    if ports.get(clock) != "input":
        fail(f"the netlist has no input port {clock}")
    cells = set()
    seen = set()
    queue = [clock]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            lib = libs[master]
            if lib["clock_gate"]:
                if pin not in lib["clock_pins"]:
                    continue
            elif lib["sequential"]:
                continue
            cells.add(name)
            queue.extend(onet for opin, onet in pins.items() if pin_direction(lib, opin) == "output")
    if not cells:
        fail(f"{clock} reaches no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--config", required=True, help="the sign-off configuration that the run read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_table(args.power, 6)
    if rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.power}: unexpected header {rows[0]}")
    try:
        report = json.loads(Path(args.report).read_text())
        figures = report["figures"]
        signoff = {key: float(figures[key]) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                   "combinational_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
                   "leakage_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read sign-off's power figures from {args.report}: {error!r}")
    macro_mw = read_config(args.config)
    libs = read_liberty(args.liberty)
    ports, instances, _ = read_netlist(args.netlist)
    missing = sorted({m for m, _ in instances.values() if m not in libs})
    if missing:
        fail(f"masters without Liberty: {' '.join(missing[:10])}")
    clock_cells = clock_network(args.clock, ports, instances, libs)

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    physical = 0
    listed = set()
    for name, cell, *values in rows[1:]:
        name = plain(name)
        listed.add(name)
        try:
            internal, switching, leakage, total = (float(v) * 1e3 for v in values)
        except ValueError:
            fail(f"{args.power}: {name} has a power that is no number")
        if abs(internal + switching + leakage - total) > 1e-6:
            fail(f"{args.power}: {name}'s parts do not add up to its total")
        if name not in instances:
            if total != 0.0:
                fail(f"{name} ({cell}) has power but is not in {args.netlist}")
            physical += 1
            continue
        master = instances[name][0]
        if master != cell:
            fail(f"{name} is {cell} in {args.power} but {master} in {args.netlist}")
        lib = libs[master]
        if lib["memory"]:
            group = "SRAM macros"
        elif name in clock_cells:
            group = "clock gates" if lib["clock_gate"] else "clock buffers and inverters"
        elif lib["sequential"]:
            group = "registers"
        elif HOLD_CELL.match(name):
            group = "hold cells"
        else:
            group = "combinational logic"
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    absent = sorted(set(instances) - listed)
    if absent:
        fail(f"{len(absent)} instances of the netlist are not in {args.power}, first {absent[0]}")

    # sign-off's own addition for each macro
    macros = collections.Counter(instances[name][0] for name in instances if libs[instances[name][0]]["memory"])
    for master, count in macros.items():
        if master not in macro_mw:
            fail(f"{args.config} gives no macro_mw for {master}")
        sums["SRAM figure"][0] += count
        sums["SRAM figure"][4] += count * float(macro_mw[master])

    total = sum(entry[4] for entry in sums.values())
    print(f"power at TT with the workload, {args.power}, {physical} cells without power left out")
    print(f"{'group':<30}{'cells':>8}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>11}{'share':>8}")
    for group in GROUPS:
        cells, internal, switching, leakage, watts = sums[group]
        print(f"{group:<30}{cells:>8}{internal:>13.3f}{switching:>14.3f}{leakage:>12.3f}{watts:>11.3f}{watts / total * 100:>7.1f}%")
    clock = [sum(sums[g][i] for g in GROUPS[:2]) for i in range(5)]
    print(f"{'clock network':<30}{clock[0]:>8}{clock[1]:>13.3f}{clock[2]:>14.3f}{clock[3]:>12.3f}{clock[4]:>11.3f}{clock[4] / total * 100:>7.1f}%")
    every = [sum(sums[g][i] for g in GROUPS) for i in range(5)]
    every[0] -= sums["SRAM figure"][0]
    print(f"{'every group':<30}{every[0]:>8}{every[1]:>13.3f}{every[2]:>14.3f}{every[3]:>12.3f}{every[4]:>11.3f}")
    print("registers hold the internal power of their clock pins, which the instance table does not split")

    # against sign-off's own split
    mine = {"power_mw": total, "clock_power_mw": clock[4], "sequential_power_mw": sums["registers"][4],
            "combinational_power_mw": sums["combinational logic"][4] + sums["hold cells"][4],
            "macro_power_mw": sums["SRAM macros"][4] + sums["SRAM figure"][4],
            "internal_power_mw": every[1], "switching_power_mw": every[2], "leakage_power_mw": every[3]}
    status = 0
    for key, value in mine.items():
        same = abs(value - signoff[key]) <= TOLERANCE_MW
        print(f"{key:<24} groups {value:10.3f}  sign-off {signoff[key]:10.3f}  {'agree' if same else 'DIFFER'}")
        status |= not same
    if args.out:
        with open(args.out, "w") as out:
            out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for group, entry in list(sums.items()) + [("clock network", clock), ("every group", every)]:
                out.write(f"{group}\t{entry[0]}\t" + "\t".join(f"{v:.4f}" for v in entry[1:]) + "\n")
    if status:
        fail("the groups do not add up to sign-off's figures")


if __name__ == "__main__":
    main()
