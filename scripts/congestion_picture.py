#!/usr/bin/env python3
"""Picture of the engine layout with the overflowed gcells of a global route marked by layer.

Draws the cells and banks of a stage's DEF in KLayout and, over them, every gcell of the route's
table (gcells.tsv of congestion_map.tcl) that is over capacity, in the colour of its layer and at
least --mark um wide so that single gcells show at the picture's scale.
"""
import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import engine_congestion  # noqa: E402

COLOURS = {"M2": 0x2060ff, "M3": 0x00c040, "M4": 0xff9000, "M5": 0xd000d0, "M6": 0xff2020}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1112)
    parser.add_argument("--mark", type=float, default=1.2)
    args = parser.parse_args()

    masters = engine_congestion.read_lefs(args.lef)
    design = engine_congestion.Design(args.def_path, masters)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fec_engine")
    die = layout.layer(db.LayerInfo(1, 0, "die"))
    cells = layout.layer(db.LayerInfo(2, 0, "cells"))
    banks = layout.layer(db.LayerInfo(3, 0, "banks"))
    marks = {name: layout.layer(db.LayerInfo(10 + index, 0, f"{name} over capacity"))
             for index, name in enumerate(COLOURS)}
    left, bottom, right, top_edge = design.die
    top.shapes(die).insert(db.DBox(left, bottom, right, top_edge))
    for inst, (x, y) in design.place.items():
        master = design.master[inst]
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            top.shapes(banks).insert(db.DBox(x, y, x + width, y + height))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            # Taps and end caps are left out, since they would draw every row.
            top.shapes(cells).insert(db.DBox(x, y, x + width, y + height))
    legend = layout.layer(db.LayerInfo(4, 0, "legend"))
    top.shapes(legend).insert(db.DText("gcells over capacity on", db.DTrans(db.DVector(2, -7))))
    for index, name in enumerate(COLOURS):
        x = 50 + index * 14
        top.shapes(marks[name]).insert(db.DBox(x, -7, x + 3, -4))
        top.shapes(legend).insert(db.DText(name, db.DTrans(db.DVector(x + 4, -7))))
    count = 0
    with open(args.gcells) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            grow = max(0.0, (args.mark - (x1 - x0)) / 2)
            top.shapes(marks[row["layer"]]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            count += 1
    if not count:
        sys.exit(f"congestion_picture.py: no gcell in {args.gcells}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    styles = [(die, 0x000000, 0x000000, 1), (cells, 0xb0b0b0, 0xb0b0b0, 0), (banks, 0x404040, 0xd8e8ff, 0),
              (legend, 0x000000, 0x000000, 1)]
    styles += [(layer, COLOURS[name], COLOURS[name], 0) for name, layer in marks.items()]
    for layer, frame, fill, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = index
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("default-text-size", "2.5")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "0")
    view.zoom_box(db.DBox(left - 1, bottom - 9, right + 1, top_edge + 1))
    height = int(args.width * (top_edge - bottom + 10) / (right - left + 2))
    view.save_image(args.out, args.width, height)
    print(f"congestion_picture.py: {count} gcells drawn in {args.out}")


if __name__ == "__main__":
    main()
