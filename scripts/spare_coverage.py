#!/usr/bin/env python3
"""Spare cell coverage of a placed or routed DEF.

Counts the spare cells by kind, and measures from every standard cell of
the design to the nearest free spare of each kind, along x plus y between
cell centres. A spare is free while its outputs are open and its inputs
sit on the spare tie nets. The check fails if a kind has no free spare, if
any cell is farther than the reach from a free spare of some kind, or if
the spares are outside the share of the design's cells that the plan
gives (doc/plan.rst, Spare cells).

--edits FILE applies bad-input edits for the check's own test, one a line:
  drop X0 Y0 X1 Y1    spares whose centre lies in the box (um) are removed
  use PATTERN         spares whose names match (* as wildcard) get a load on their output
"""
import argparse
import collections
import fnmatch
import re
import sys

import numpy

FILL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
TIE_NET = re.compile(r"^spare_\d+_tie_\d+$")


def read_settings(path):
    """The spare settings of flow/settings.tcl."""
    text = open(path).read()
    values = {}
    for name in ("spare_group", "spare_tie", "spare_reach", "spare_share"):
        found = re.search(r"^set\s+%s\s+(\{[^}]*\}|\S+)" % name, text, re.M)
        if not found:
            sys.exit(f"FAIL  {name} not found in {path}")
        values[name] = found.group(1).strip("{}")
    words = values["spare_group"].split()
    group = collections.OrderedDict((words[i], int(words[i + 1])) for i in range(0, len(words), 2))
    share = [float(word) for word in values["spare_share"].split()]
    return group, values["spare_tie"], float(values["spare_reach"]), share


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END\s+%s" % name, text, re.M)
    if not start or not end:
        sys.exit(f"FAIL  no {name} section in the DEF")
    return text[start.end():end.start()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        sys.exit("FAIL  no UNITS in the DEF")
    scale = float(units.group(1))
    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            sys.exit(f"FAIL  unread component: {entry[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            sys.exit(f"FAIL  component {name} is not placed")
        status, x, y, orient = place.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient, status)
    nets = {}
    for entry in sections(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)", entry)
        if not found:
            sys.exit(f"FAIL  unread net: {entry[:80]}")
        head = entry.split("+")[0] if "+ ROUTED" in entry else entry
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--tile", type=float, default=100.0, help="um, the tiles that out-of-reach cells are listed by")
    args = parser.parse_args()

    group, tie, reach, share = read_settings(args.settings)
    sizes = read_sizes(args.lefs)
    components, nets = read_def(args.def_file)

    # the nets on each spare's pins
    spare_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                spare_nets[inst].append(net)

    dropped = set()
    used = set()
    if args.edits:
        for line in open(args.edits):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "drop" and len(words) == 5:
                x0, y0, x1, y1 = map(float, words[1:])
                for name, (master, x, y, orient, status) in components.items():
                    if name.startswith("spare_") and x0 <= x <= x1 and y0 <= y <= y1:
                        dropped.add(name)
            elif words[0] == "use" and len(words) == 2:
                used.update(name for name in components if name.startswith("spare_") and fnmatch.fnmatchcase(name, words[1]))
            else:
                sys.exit(f"FAIL  unread edit: {line.strip()}")
        for name in dropped:
            del components[name]

    def centre(name):
        master, x, y, orient, status = components[name]
        if master not in sizes:
            sys.exit(f"FAIL  no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x + w / 2, y + h / 2

    spares = {name: item for name, item in components.items() if name.startswith("spare_")}
    design = [name for name, item in components.items()
              if not name.startswith("spare_") and not FILL.match(item[0]) and item[0] in sizes
              and item[0].startswith("sg13g2_")]
    macros = [name for name, item in components.items() if not item[0].startswith("sg13g2_")]

    # FREE SPARES
    findings = []
    free = collections.defaultdict(list)
    counts = collections.Counter()
    for name, (master, x, y, orient, status) in sorted(spares.items()):
        counts[master] += 1
        if status != "FIXED":
            findings.append(f"{name} is {status}, not fixed")
        if master == tie:
            continue
        if master not in group:
            findings.append(f"{name} is a {master}, which the spare group does not hold")
            continue
        if name in used or not all(TIE_NET.match(net) for net in spare_nets[name]):
            continue
        free[master].append(centre(name))

    groups = len({re.match(r"(spare_\d+)_", name).group(1) for name in spares if re.match(r"spare_\d+_", name)})
    total = sum(counts.values())

    # The share goes by area: release 1.4 dropped some 9,000 one-pin tie
    # cells, which moved a count without changing what the spares cost.
    def area(names):
        return sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in names)

    spare_area = area(spares)
    design_area = area(design)
    fraction = 100.0 * spare_area / design_area if design_area else 0.0
    print(f"spares: {groups} groups, {total} cells, {spare_area:.0f} um2, {fraction:.2f}% of the area of the design's "
          f"{len(design)} standard cells ({design_area:.0f} um2)")
    for master in list(group) + [tie]:
        print(f"  {master:20s} {counts[master]:5d} placed, {len(free[master]) if master != tie else counts[master]:5d} free")

    # REACH
    if not design:
        findings.append("no standard cells in the DEF")
    points = numpy.array([centre(name) for name in design]) if design else numpy.zeros((0, 2))
    worst = numpy.zeros(len(design))
    for master in group:
        if not free[master]:
            findings.append(f"no free {master}")
            continue
        spots = numpy.array(free[master])
        nearest = numpy.full(len(design), numpy.inf)
        for start in range(0, len(spots), 64):
            part = spots[start:start + 64]
            distance = (numpy.abs(points[:, None, 0] - part[None, :, 0]) + numpy.abs(points[:, None, 1] - part[None, :, 1]))
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        worst = numpy.maximum(worst, nearest)
        beyond = int((nearest > reach).sum())
        print(f"  reach of {master:20s} max {nearest.max():7.1f} um, mean {nearest.mean():6.1f} um, {beyond} cells beyond {reach:.0f} um")
    far = numpy.nonzero(worst > reach)[0]
    if len(far):
        tiles = collections.Counter()
        for index in far:
            x, y = points[index]
            tiles[(int(x // args.tile), int(y // args.tile))] += 1
        listed = ", ".join(f"({x * args.tile:.0f}, {y * args.tile:.0f}) {n}" for (x, y), n in sorted(tiles.items())[:8])
        findings.append(f"{len(far)} cells in {len(tiles)} tiles of {args.tile:.0f} um beyond {reach:.0f} um of a free spare"
                        f" of every kind: {listed}")
    low, high = share
    if not low <= fraction <= high:
        findings.append(f"spares are {fraction:.2f}% of the design's cell area, outside {low:g} to {high:g}%")
    if not macros:
        findings.append("no macros in the DEF")

    for finding in findings:
        print(f"FAIL  {finding}")
    print("spare coverage: " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
