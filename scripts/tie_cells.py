#!/usr/bin/env python3
"""Tie cells of a placed or routed DEF: the loads of each tie cell against its
limit, the distance from each tie cell to its loads, and the number of tie cells."""
import argparse
import fnmatch
import math
import os
import re
import sys

TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
DIODE_MASTER = "sg13g2_antennanp"
MEMORY_PREFIX = "RM_IHPSG13_"
NUMBER = re.compile(r"-?\d+(\.\d*)?|-?\.\d+")
WORST_LISTED = 8

# DEF orientation to a pin's place in the placed box, from its place (x, y)
# in a macro of size (w, h)
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ROTATED = ("W", "E", "FW", "FE")


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    values = {}
    for name, kind in (("tie_loads", int), ("tie_reach", float), ("tie_distance", float), ("spare_tie_fanout", int)):
        found = re.search(r"^set\s+%s\s+(\S+)" % name, text, re.M)
        if not found:
            sys.exit(f"FAIL  {name} not found in {path}")
        try:
            values[name] = kind(found.group(1))
        except ValueError:
            sys.exit(f"FAIL  {name} in {path} is not a number: {found.group(1)}")
    return values


# LEF

def read_cells(paths):
    """Sizes and output pins of the standard cells."""
    sizes = {}
    outputs = {}
    for path in paths:
        try:
            lines = open(path).readlines()
        except OSError as error:
            sys.exit(f"FAIL  cannot read {path}: {error}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(macro, []).append(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    if not sizes:
        sys.exit(f"FAIL  no cell sizes in {' '.join(paths)}")
    return sizes, outputs


def read_memory(path, name):
    """Size of a memory and the centre of each signal pin, the mean of its shapes' centres."""
    try:
        lines = open(path).readlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read the memory LEF {path}: {error}")
    size = None
    origin = (0.0, 0.0)
    centres = {}
    inside = False
    pin = None
    statement = None
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if statement is not None:
            statement += words
            if ";" in words:
                add_shape(centres, pin, statement)
                statement = None
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            centres[pin] = []
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            break
        elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("RECT", "POLYGON"):
            if ";" in words:
                add_shape(centres, pin, words)
            else:
                statement = words
    if size is None:
        sys.exit(f"FAIL  no SIZE of {name} in {path}")
    pins = {}
    for pin, points in centres.items():
        if points:
            pins[pin] = (sum(x for x, y in points) / len(points) + origin[0],
                         sum(y for x, y in points) / len(points) + origin[1])
    return size, pins


def add_shape(centres, pin, words):
    if pin is None:
        return
    numbers = [float(word) for word in words[1:] if NUMBER.fullmatch(word)]
    if "MASK" in words:
        numbers = numbers[1:]
    if len(numbers) < 4 or len(numbers) % 2:
        sys.exit(f"FAIL  unread shape of pin {pin}: {' '.join(words)}")
    xs = numbers[0::2]
    ys = numbers[1::2]
    centres[pin].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))


# DEF

def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^END\s+%s\b" % name, text, re.M)
    if not start or not end:
        return None
    return text[start.end():end.start()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        sys.exit(f"FAIL  no UNITS in {path}")
    scale = float(units.group(1))

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        sys.exit(f"FAIL  no COMPONENTS section in {path}")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            sys.exit(f"FAIL  unread component: {entry[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            x, y, orient = place.groups()
            components[name.replace("\\", "")] = [master, int(x) / scale, int(y) / scale, orient]
        else:
            components[name.replace("\\", "")] = [master, None, None, None]

    # block pins by their placed point
    ports = {}
    body = section(text, "PINS") or ""
    for entry in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found and place:
            ports[found.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    nets = {}
    body = section(text, "NETS")
    if body is None:
        sys.exit(f"FAIL  no NETS section in {path}")
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"-\s+(\S+)", entry)
        if not found:
            sys.exit(f"FAIL  unread net: {entry[:80]}")
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return components, ports, nets


# EDITS

def apply_edits(path, components, ties):
    try:
        lines = open(path).readlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "move" and len(words) == 4:
            name = words[1]
            if name not in components or components[name][1] is None:
                sys.exit(f"FAIL  edit moves {name}, which is not a placed instance")
            try:
                components[name][1] += float(words[2])
                components[name][2] += float(words[3])
            except ValueError:
                sys.exit(f"FAIL  unread edit: {line.strip()}")
        elif words[0] == "reconnect" and len(words) == 3:
            pattern, target = words[1:]
            if target not in ties:
                sys.exit(f"FAIL  edit reconnects to {target}, which is not a tie cell")
            sources = [name for name in ties if name != target and fnmatch.fnmatchcase(name, pattern)]
            if not sources:
                sys.exit(f"FAIL  edit pattern {pattern} matches no tie cell")
            for name in sources:
                ties[target]["loads"] += ties[name]["loads"]
                ties[target]["diodes"] += ties[name]["diodes"]
                del ties[name]
        else:
            sys.exit(f"FAIL  unread edit: {line.strip()}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def percentile(ordered, percent):
    if not ordered:
        return 0.0
    return ordered[max(0, math.ceil(percent / 100.0 * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="standard cell LEFs")
    parser.add_argument("--memory-lefs", required=True, help="folder of the memories' LEFs, one NAME.lef each")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--most", type=int, required=True, help="most tie cells in the layout")
    parser.add_argument("--edits", help="bad-input edits for the check's own test, one a line: "
                        "'move INSTANCE DX DY' (um) or 'reconnect PATTERN TIE', which puts the loads of the "
                        "tie cells that match PATTERN (* as wildcard) on the net of TIE and removes those tie cells")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, outputs = read_cells(args.lefs)
    components, ports, nets = read_def(args.def_file)
    limit_distance = settings["tie_distance"]

    # TIE NETS
    for master in TIE_MASTERS:
        if len(outputs.get(master, [])) != 1:
            sys.exit(f"FAIL  no single output pin of {master} in the cell LEF")
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components and components[inst][0] in TIE_MASTERS and pin == outputs[components[inst][0]][0]:
                driver[inst] = net
    ties = {}
    for name, (master, x, y, orient) in components.items():
        if master not in TIE_MASTERS:
            continue
        loads = []
        diodes = []
        for inst, pin in nets.get(driver.get(name), []):
            if inst == name:
                continue
            if inst != "PIN" and inst not in components:
                sys.exit(f"FAIL  net {driver[name]} holds {inst}, which is not a component")
            if inst != "PIN" and components[inst][0] == DIODE_MASTER:
                diodes.append((inst, pin))
            else:
                loads.append((inst, pin))
        ties[name] = {"spare": name.startswith("spare_"), "loads": loads, "diodes": diodes}
    if args.edits:
        apply_edits(args.edits, components, ties)
    if not ties:
        sys.exit(f"FAIL  no tie cell in {args.def_file}")

    # PLACES
    memories = {}

    def centre(name):
        master, x, y, orient = components[name]
        if x is None:
            sys.exit(f"FAIL  {name} is not placed")
        if master not in sizes:
            sys.exit(f"FAIL  no LEF size for {master} of {name}")
        if orient not in ORIENTATIONS:
            sys.exit(f"FAIL  {name} has orientation {orient}, which the check does not handle")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        return x + width / 2, y + height / 2

    def place(inst, pin):
        if inst == "PIN":
            if pin not in ports:
                sys.exit(f"FAIL  block pin {pin} is not placed")
            return ports[pin]
        master, x, y, orient = components[inst]
        if not master.startswith(MEMORY_PREFIX):
            return centre(inst)
        if x is None:
            sys.exit(f"FAIL  {inst} is not placed")
        if master not in memories:
            memories[master] = read_memory(os.path.join(args.memory_lefs, master + ".lef"), master)
        (width, height), pins = memories[master]
        if pin not in pins:
            sys.exit(f"FAIL  no pin {pin} in the LEF of {master}")
        if orient not in ORIENTATIONS:
            sys.exit(f"FAIL  {inst} has orientation {orient}, which the check does not handle")
        dx, dy = ORIENTATIONS[orient](*pins[pin], width, height)
        return x + dx, y + dy

    # LOADS AND DISTANCES
    findings = []
    over = []
    empty = []
    far = []
    distances = {"design": [], "spare": []}
    diode_distances = []
    counts = {"design": [], "spare": []}
    beyond_reach = 0
    for name, tie in sorted(ties.items()):
        kind = "spare" if tie["spare"] else "design"
        limit = settings["spare_tie_fanout"] if tie["spare"] else settings["tie_loads"]
        loads = len(tie["loads"])
        counts[kind].append(loads)
        if loads > limit:
            over.append((loads, name, limit))
        if loads == 0:
            empty.append(name)
        tx, ty = centre(name)
        for (inst, pin), diode in [(load, False) for load in tie["loads"]] + [(load, True) for load in tie["diodes"]]:
            lx, ly = place(inst, pin)
            distance = abs(lx - tx) + abs(ly - ty)
            if diode:
                diode_distances.append(distance)
            else:
                distances[kind].append(distance)
                if distance > settings["tie_reach"]:
                    beyond_reach += 1
            if distance > limit_distance:
                far.append((distance, name, inst, pin, diode))

    if over:
        over.sort(reverse=True)
        listed = ", ".join(f"{name} with {loads} loads (limit {limit})" for loads, name, limit in over[:WORST_LISTED])
        findings.append(f"{counted(len(over), 'tie cell')} over the load limit: {listed}")
    if empty:
        findings.append(f"{counted(len(empty), 'tie cell')} without a load: {', '.join(empty[:WORST_LISTED])}")
    if far:
        far.sort(reverse=True)
        diodes = sum(1 for item in far if item[4])
        findings.append(f"{counted(len(far), 'pin')} farther than {limit_distance:g} um from the tie cell"
                        f" ({counted(len(far) - diodes, 'load')}, {counted(diodes, 'antenna diode')}), the worst:")
        for distance, name, inst, pin, diode in far[:WORST_LISTED]:
            findings.append(f"  {name} to {inst} {pin}{' (diode)' if diode else ''} {distance:.1f} um")
    if len(ties) > args.most:
        findings.append(f"{len(ties)} tie cells, more than the {args.most} allowed")

    # SUMMARY
    design = len(counts["design"])
    spare = len(counts["spare"])
    print(f"tie cells: {len(ties)}, {design} design and {spare} spare, {args.most} allowed")
    print(f"{'':8s} {'ties':>6s} {'loads':>7s} {'mean':>6s} {'largest':>8s} {'limit':>6s}"
          f" {'50% um':>7s} {'90% um':>7s} {'100% um':>8s}")
    rows = (("design", counts["design"], distances["design"], settings["tie_loads"]),
            ("spare", counts["spare"], distances["spare"], settings["spare_tie_fanout"]),
            ("all", counts["design"] + counts["spare"], distances["design"] + distances["spare"], None))
    for label, loads, measured, limit in rows:
        measured = sorted(measured)
        mean = sum(loads) / len(loads) if loads else 0.0
        print(f"{label:8s} {len(loads):6d} {sum(loads):7d} {mean:6.2f} {max(loads, default=0):8d}"
              f" {limit if limit is not None else '':>6} {percentile(measured, 50):7.1f}"
              f" {percentile(measured, 90):7.1f} {percentile(measured, 100):8.1f}")
    print(f"loads beyond the reach of {settings['tie_reach']:g} um: {beyond_reach}, beyond the distance limit of"
          f" {limit_distance:g} um: {sum(1 for item in far if not item[4])}")
    print(f"antenna diodes on tie nets: {len(diode_distances)}, largest distance {max(diode_distances, default=0.0):.1f} um")

    for finding in findings:
        print(finding if finding.startswith("  ") else f"FAIL  {finding}")
    print("tie cells: " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
