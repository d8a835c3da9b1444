#!/usr/bin/env python3
"""Check that every hand-off view is in the folder and whole."""

import argparse
import os
import sys

LEVELS = {"fec_engine": {"corners": ["SS", "TT", "FF"], "modes": ["func", "shift"], "clocks": 1},
          "fec_top": {"corners": ["SS", "FF"], "modes": ["func", "off", "shift"], "clocks": 2}}
ENGINES = 6


def expected_views():
    views = [("upf/fec_top.upf", "upf", "fec_top")]
    for level, plan in LEVELS.items():
        views += [(f"gds/{level}.gds", "gds", level),
                  (f"lef/{level}.lef", "lef", level),
                  (f"netlist/{level}.v", "verilog", level),
                  (f"netlist/{level}.pg.v", "verilog", level),
                  (f"spef/{level}.spef", "spef", level)]
        views += [(f"lib/{level}_{corner}.lib", "lib", level) for corner in plan["corners"]]
        views += [(f"sdc/{level}_{mode}.sdc", "sdc", level) for mode in plan["modes"]]
    return views


def text_faults(path, kind, level):
    with open(path, errors="replace") as view:
        text = view.read()
    faults = []
    if kind == "lef":
        if f"MACRO {level}\n" not in text or f"END {level}\n" not in text:
            faults.append(f"no MACRO {level}")
        if "\n  PIN " not in text:
            faults.append("no pin")
    elif kind == "lib":
        if f'cell ("{level}")' not in text:
            faults.append(f"no cell {level}")
        if "timing_type" not in text:
            faults.append("no timing arc")
        if not text.rstrip().endswith("}"):
            faults.append("cut short")
    elif kind == "verilog":
        if f"module {level} " not in text and f"module {level}(" not in text:
            faults.append(f"no module {level}")
        if not text.rstrip().endswith("endmodule"):
            faults.append("cut short")
    elif kind == "spef":
        if f'*DESIGN "{level}"' not in text:
            faults.append(f"not of {level}")
        nets = text.count("\n*D_NET ")
        if nets == 0 or text.count("\n*END") != nets:
            faults.append(f"{nets} nets, {text.count(chr(10) + '*END')} ends")
    elif kind == "sdc":
        clocks = text.count("\ncreate_clock ")
        if clocks != LEVELS[level]["clocks"]:
            faults.append(f"{clocks} clocks")
        if "set_input_delay" not in text or "set_output_delay" not in text:
            faults.append("no port budget")
    elif kind == "upf":
        if "create_power_domain PD_ENGINE" not in text:
            faults.append("no engine domain")
    return faults


def gds_faults(path, level, folder, allowed_empty):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}"]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed_empty)
    if empty:
        faults.append(f"empty cells {empty[:5]}")
    if level != "fec_top":
        return faults

    top = layout.cell(level)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "fec_engine")
    if placed != ENGINES:
        faults.append(f"{placed} engines placed")
    engine = layout.cell("fec_engine")
    if engine is None or engine.is_empty():
        return faults + ["no engine layout"]

    # The engine inside the top must be the engine's own layout.
    own = db.Layout()
    own.read(os.path.join(folder, "gds", "fec_engine.gds"))
    reference = own.cell("fec_engine")

    def shapes(layout, cell):
        return {(info.layer, info.datatype): cell.shapes(index).size()
                for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if cell.shapes(index).size()}

    if shapes(layout, engine) != shapes(own, reference):
        faults.append("engine shapes differ from the engine's own GDS")
    if engine.child_instances() != reference.child_instances():
        faults.append(f"engine has {engine.child_instances()} instances, its own GDS {reference.child_instances()}")
    if engine.bbox() != reference.bbox():
        faults.append(f"engine outline {engine.bbox()} against {reference.bbox()}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell that may be empty in a GDS")
    arguments = parser.parse_args()

    failed = 0
    for name, kind, level in expected_views():
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults = ["missing or empty"]
        elif kind == "gds":
            faults = gds_faults(path, level, arguments.folder, arguments.allow_empty)
        else:
            faults = text_faults(path, kind, level)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        print(f"{name:28} {size:>12,}  {'; '.join(faults) if faults else 'ok'}")
        failed += bool(faults)
    if failed:
        sys.exit(f"{failed} views missing or faulty")
    print("all views present")


if __name__ == "__main__":
    main()
