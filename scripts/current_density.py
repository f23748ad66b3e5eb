#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

BUCKET = 50.0   # um, spatial index
NEAR = 6.0      # um, how far a via node may sit from the via's origin


def fail(message):
    print(f"CURRENT FAIL  {message}")
    sys.exit(1)


def read_tech(path):
    layers = []
    limits = {}
    kinds = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.append(layer)
        elif words[0] == "TYPE" and layer:
            kinds[layer] = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY" and layer:
            limits[layer] = float(words[2])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    routing = [name for name in layers if kinds.get(name) == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = layers[layers.index(lower) + 1:layers.index(upper)]
        cut = [name for name in between if kinds.get(name) == "CUT"]
        if len(cut) == 1:
            cuts[(lower, upper)] = cut[0]
    return limits, cuts


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)
        self.pending = defaultdict(list)

    def collect(self, layer, box, value):
        self.pending[layer].append((box, value))

    # A strap drawn as pieces that meet end to end is one wire: pieces of
    # equal extent across the strap that touch or overlap along it are
    # joined, keeping the narrower width.
    def join(self):
        for layer, pieces in self.pending.items():
            for across, along in ((0, 1), (1, 0)):
                groups = defaultdict(list)
                for box, value in pieces:
                    groups[(box[across], box[across + 2])].append((box, value))
                pieces = []
                for group in groups.values():
                    group.sort(key=lambda item: item[0][along])
                    box, value = group[0]
                    for other, width in group[1:]:
                        if other[along] <= box[along + 2] + 0.001:
                            box = list(box)
                            box[along + 2] = max(box[along + 2], other[along + 2])
                            box = tuple(box)
                            value = min(value, width)
                        else:
                            pieces.append((box, value))
                            box, value = other, width
                    pieces.append((box, value))
            for box, value in pieces:
                self.add(layer, box, value)
        self.pending.clear()

    def add(self, layer, box, value):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[(layer, i, j)].append((box, value))

    def near(self, layer, x, y):
        return self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), [])


def inside(box, x, y, slack=0.001):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def on_grid(wires, layer, x, y):
    return any(inside(box, x, y) for box, _ in wires.near(layer, x, y))


def transform(point, origin, orient, size):
    x, y = point
    width, height = size
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    fail(f"memory orientation {orient} not handled")


# supply pin rectangles and size of each memory, in its own frame
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        name = size = None
        pins = []
        in_supply = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_supply = False
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                in_supply = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_supply:
                values = [float(value) for value in words[1:5]]
                pins.append((layer, values))
            elif words[0] == "OBS":
                in_supply = False
        if name and size:
            macros[name] = (size, pins)
    return macros


# Narrowest Metal1 supply pin shape of the standard cells. A segment that
# runs into a cell's own pin is judged at this width.
def narrowest_cell_pin(path):
    narrowest = None
    in_supply = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            in_supply = False
        elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            in_supply = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_supply and layer == "Metal1":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            width = min(abs(x1 - x0), abs(y1 - y0))
            narrowest = width if narrowest is None else min(narrowest, width)
        elif words[0] == "OBS":
            in_supply = False
    if narrowest is None:
        fail(f"{path}: no Metal1 supply pin")
    return narrowest


# The current files give only nodes and amperes, so widths and cut counts
# come from the grid's special wiring and the memories' supply pins.
def read_def(path, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        if layers:
            vias[match.group(1)] = (layers.group(1), layers.group(3), cuts)

    wires = Shapes()
    placed_vias = Shapes()
    nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not nets:
        fail(f"{path}: no special nets")
    for statement in re.split(r"\bNEW\b|\+ ROUTED", nets.group(1)):
        match = re.match(r"\s*(\S+) (\d+)(.*)", statement.split(";")[0], re.S)
        if not match:
            continue
        layer, width = match.group(1), int(match.group(2)) / units
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", match.group(3).strip())
        coordinates = []
        for x, y in points:
            previous = coordinates[-1] if coordinates else (0.0, 0.0)
            coordinates.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
        if via and via.group(1) in vias and len(coordinates) == 1:
            lower, upper, cuts = vias[via.group(1)]
            x, y = coordinates[0]
            placed_vias.add(lower, (x - NEAR, y - NEAR, x + NEAR, y + NEAR), (x, y, upper, cuts))
            continue
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            half = width / 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            wires.collect(layer, box, width)

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        if master not in macros:
            fail(f"no LEF for {master}")
        size, pins = macros[master]
        origin = (int(x) / units, int(y) / units)
        for layer, (a, b, c, d) in pins:
            p = transform((a, b), origin, orient, size)
            q = transform((c, d), origin, orient, size)
            box = (min(p[0], q[0]), min(p[1], q[1]), max(p[0], q[0]), max(p[1], q[1]))
            wires.collect(layer, box, min(box[2] - box[0], box[3] - box[1]))
    wires.join()
    return wires, placed_vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    for path in [args.layout, args.tech_lef, args.cell_lef] + args.macro_lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    limits, cuts = read_tech(args.tech_lef)
    wires, placed_vias = read_def(args.layout, read_macro_pins(args.macro_lef))
    pin_width = narrowest_cell_pin(args.cell_lef)

    failures = 0
    for net in args.nets.split(","):
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            found = ", ".join(os.path.basename(name) for name in glob.glob(os.path.join(args.ir, "*.current.csv")))
            fail(f"missing {path} (found: {found or 'none'}); the sign-off ir check writes it on a routed layout")
        worst = defaultdict(lambda: (0.0, None))
        segments = 0
        pin_stubs = 0
        unmatched = []
        with open(path) as stream:
            for row in csv.DictReader(stream):
                try:
                    lower, upper = row["Node0 Layer"], row["Node1 Layer"]
                    x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                    milliamperes = abs(float(row["Current"])) * 1e3
                except (KeyError, ValueError):
                    fail(f"{path}: row not understood: {row}")
                segments += 1
                if lower == upper:
                    widths = [width for box, width in wires.near(lower, x0, y0)
                              if inside(box, x0, y0) and inside(box, x1, y1)]
                    if not widths and lower == "Metal1" and not (on_grid(wires, lower, x0, y0) and on_grid(wires, lower, x1, y1)):
                        pin_stubs += 1
                        key, ratio = "Metal1 pins", milliamperes / pin_width / limits[lower]
                        figure = f"{milliamperes:.3f} mA over {pin_width:.2f} um"
                    elif not widths or lower not in limits:
                        unmatched.append(row)
                        continue
                    else:
                        key, ratio = lower, milliamperes / max(widths) / limits[lower]
                        figure = f"{milliamperes:.3f} mA over {max(widths):.2f} um"
                else:
                    if (lower, upper) not in cuts:
                        lower, upper = upper, lower
                        x0, y0, x1, y1 = x1, y1, x0, y0
                    cut = cuts.get((lower, upper))
                    counts = [(math.hypot(x - x1, y - y1), count) for box, (x, y, top, count)
                              in placed_vias.near(lower, x1, y1) if top == upper and inside(box, x1, y1)]
                    if cut is None or not counts or cut not in limits:
                        unmatched.append(row)
                        continue
                    count = min(counts)[1]
                    key, ratio = cut, milliamperes / count / limits[cut]
                    figure = f"{milliamperes:.3f} mA over {count} cuts"
                if ratio > worst[key][0]:
                    worst[key] = (ratio, f"{figure} at ({x1:.2f}, {y1:.2f})")

        print(f"{net}: {segments} segments from {os.path.basename(path)}, {pin_stubs} of them in or into a cell's own "
              f"supply pin, judged at the narrowest cell pin width")
        print(f"  {'layer':<11} {'limit':>12} {'worst share':>11}  where")
        for layer in sorted(worst, key=lambda name: -worst[name][0]):
            ratio, where = worst[layer]
            unit = "mA/cut" if layer.startswith(("Via", "TopVia")) else "mA/um"
            mark = "  OVER" if ratio > 1.0 else ""
            limit = limits[layer.split()[0]]
            print(f"  {layer:<11} {limit:>5g} {unit:<6} {100 * ratio:>10.1f}%  {where}{mark}")
            if ratio > 1.0:
                failures += 1
        if unmatched:
            first = unmatched[0]
            print(f"  {len(unmatched)} segments with no wire or via of the grid under them, first "
                  f"{first['Node0 Layer']} ({first['Node0 X location']}, {first['Node0 Y location']}) to "
                  f"{first['Node1 Layer']} ({first['Node1 X location']}, {first['Node1 Y location']})")
            failures += 1

    if failures:
        fail(f"{failures} layers over DCCURRENTDENSITY or segments not judged")
    print("CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY")


if __name__ == "__main__":
    main()
