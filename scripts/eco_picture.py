#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(__file__))
from spare_coverage import FILL, read_def, read_sizes  # noqa: E402

COLOURS = {"cells": 0xc9d6ea, "macros": 0x8c8c8c, "spares": 0xf2b8b5, "used": 0xd01c1c,
           "Metal1": 0x1b7837, "Metal2": 0x2166ac, "Metal3": 0x8c510a, "Metal4": 0x762a83, "Metal5": 0xe08214}


def wires(text, names, scale):
    """Centre lines of the routed segments of the named nets, by layer."""
    found = {}
    for entry in text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1).replace("\\", "") not in names or "ROUTED" not in entry:
            continue
        for part in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            layer = part.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0]):
                if x == "*" and points:
                    x = points[-1][0] * scale
                if y == "*" and points:
                    y = points[-1][1] * scale
                points.append((float(x) / scale, float(y) / scale))
            if len(points) > 1:
                found.setdefault(layer, []).append(points)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edit-log", required=True, help="the ECO stage's log of spares and touched nets")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=40.0)
    args = parser.parse_args()

    log = open(args.edit_log).read()
    used = set(re.findall(r"^spare \S+ \(\S+\): (\S+),", log, re.M))
    touched = re.search(r"^wire of the touched nets, um before and after: (.*)$", log, re.M)
    if not used or not touched:
        sys.exit("FAIL  no used spares or touched nets in %s" % args.edit_log)
    names = {item.split()[0] for item in touched.group(1).split(", ")}

    sizes = read_sizes(args.lefs)
    components, _ = read_def(args.def_file)
    text = open(args.def_file).read()
    scale = float(re.search(r"DISTANCE MICRONS (\d+)", text).group(1))
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    routes = wires(nets_text, names, scale)
    if not routes:
        sys.exit("FAIL  no wires of the touched nets in %s" % args.def_file)

    points = [p for layer in routes.values() for line in layer for p in line]
    points += [components[name][1:3] for name in used]
    x0 = min(p[0] for p in points) - args.margin
    x1 = max(p[0] for p in points) + args.margin
    y0 = min(p[1] for p in points) - args.margin
    y1 = max(p[1] for p in points) + args.margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    for name, (master, x, y, orient, status) in components.items():
        if FILL.match(master) or master not in sizes or not (x0 - 50 < x < x1 and y0 - 50 < y < y1):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "used" if name in used else "spares" if name.startswith("spare_") else \
            "cells" if master.startswith("sg13g2_") else "macros"
        pad = 3.0 if kind == "used" else 0.0
        top.shapes(layers[kind]).insert(db.DBox(x - pad, y - pad, x + w + pad, y + h + pad))
    for layer, lines in routes.items():
        if layer not in layers:
            continue
        for line in lines:
            top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in line], 1.2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for name in COLOURS:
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
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height}, region ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um, "
          f"{len(used)} used spares, {sum(len(lines) for lines in routes.values())} wire segments of {len(names)} nets")


if __name__ == "__main__":
    main()
