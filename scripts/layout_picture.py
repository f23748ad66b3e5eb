"""Picture of a placed DEF: macros, standard cells and the spare groups."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(__file__))
from spare_coverage import FILL, read_def, read_sizes  # noqa: E402

COLOURS = {"cells": 0x9fb7d9, "macros": 0x8c8c8c, "spares": 0xe0201b, "outline": 0x303030}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    components, _ = read_def(args.def_file)
    text = open(args.def_file).read()
    die = [float(word) for word in text.split("DIEAREA", 1)[1].split(";", 1)[0].replace("(", " ").replace(")", " ").split()]
    scale = float(text.split("DISTANCE MICRONS", 1)[1].split(";", 1)[0])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dlm")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    spare_pad = 2.0
    for name, (master, x, y, orient, status) in components.items():
        if FILL.match(master) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            box = db.DBox(x - spare_pad, y - spare_pad, x + w + spare_pad, y + h + spare_pad)
            top.shapes(layers["spares"]).insert(box)
        elif master.startswith("sg13g2_"):
            top.shapes(layers["cells"]).insert(db.DBox(x, y, x + w, y + h))
        else:
            top.shapes(layers["macros"]).insert(db.DBox(x, y, x + w, y + h))
    x0, y0, x1, y1 = (value / scale for value in die[:4])
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                   db.DPoint(x0, y1), db.DPoint(x0, y0)], 2.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for name in ("cells", "macros", "spares", "outline"):
        node = lay.LayerPropertiesNode()
        node.source_layer = list(COLOURS).index(name) + 1
        node.source_datatype = 0
        node.source_layout_index = index
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height}")


if __name__ == "__main__":
    main()
