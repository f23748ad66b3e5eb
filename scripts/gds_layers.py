#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    """Layer and datatype to the kit's name, from its KLayout layer properties."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


def cell_layers(layout, cell_index, memo):
    """Layers on which a cell or any cell below it draws."""
    if cell_index in memo:
        return memo[cell_index]
    found = set()
    cell = layout.cell(cell_index)
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, memo)
    memo[cell_index] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="dlm")
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not os.path.isfile(path):
            sys.exit("FAIL  missing GDS %s" % path)
    names = layer_names(args.names)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            sys.exit("FAIL  no cell %s in %s" % (args.top, path))
        layouts.append(layout)
    before, after = layouts

    changed = {}

    def count(key, what):
        changed.setdefault(key, set()).add(what)

    # SHAPES
    # Cells of both layouts are paired by name and their shapes compared on
    # every layer; a cell in one layout only counts with all its layers.
    diff = db.LayoutDiff()
    current = {"cell": None, "layer": None}

    def begin_cell(cell_a, cell_b):
        current["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def shape_differs(*_):
        count(current["layer"], current["cell"])

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_path_in_a_only", "on_path_in_b_only",
                  "on_box_in_a_only", "on_box_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only",
                  "on_text_in_a_only", "on_text_in_b_only", "on_layer_in_a_only", "on_layer_in_b_only"):
        getattr(diff, event)(shape_differs)

    instances = {"a": [], "b": []}
    diff.on_instance_in_a_only(lambda instance, prop: instances["a"].append((current["cell"], instance.cell_index)))
    diff.on_instance_in_b_only(lambda instance, prop: instances["b"].append((current["cell"], instance.cell_index)))
    cells_only = []
    diff.on_cell_in_a_only(lambda cell: cells_only.append(("before", cell.name)))
    diff.on_cell_in_b_only(lambda cell: cells_only.append(("after", cell.name)))

    diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping, 0)

    # INSTANCES
    # An instance placed in one layout only, a via for example, changes
    # every layer that its cell draws on.
    memo = {"a": {}, "b": {}}
    for side, layout in (("a", before), ("b", after)):
        for cell_name, child in instances[side]:
            for key in cell_layers(layout, child, memo[side]):
                count(key, "%s (instance of %s)" % (cell_name, layout.cell(child).name))

    for side, name in cells_only:
        print("cell only %s: %s" % (side, name))
    print("layers that differ: %d" % len(changed))
    for key in sorted(changed):
        label = names.get(key, "unnamed")
        print("  %-24s %3d/%-3d  %s" % (label, key[0], key[1], ", ".join(sorted(changed[key])[:3])))
    masks = sorted({names.get(key, "%d/%d" % key).split(".")[0] for key in changed})
    print("masks: %s" % (", ".join(masks) if masks else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
