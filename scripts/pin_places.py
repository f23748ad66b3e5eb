#!/usr/bin/env python3
"""Holds the signal pins of the block's LEF abstract to a reference table of their layers and shapes, and makes a
part's table from the floorplan's pin rule."""
import argparse
import hashlib
import math
import re
import sys
import tkinter
from decimal import Decimal

from check_views import read_pin_order, read_rtl_ports

MACRO_NAME = "dlm"
GRID = Decimal("0.001")  # um
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)")
SUPPLY_USES = ("POWER", "GROUND")
PIN_PROPERTIES = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")

# PIN RULE
TOP_RTL = "rtl/dlm.sv"
SITE = 0.48   # um, core site width and the vertical layers' track pitch
ROW = 3.78    # um
TRACK = 0.42  # um, the horizontal layers' track pitch
STATISTICS_MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
RULE_SETTINGS = ("part", "kit", "macro_cells", "core_width", "core_height", "core_margin", "row_channel",
                 "macro_gap", "pin_file", "pin_layers", "pin_pitch", "north_pin_start")

# The router's pin shape in grid steps, across the edge and into the die:
# the layer's width, and deep enough for its minimum area of 0.144 um2.
PIN_SHAPES = {"Metal3": (200, 720), "Metal4": (200, 720)}


def to_grid(text):
    """A coordinate in um as a whole number of grid steps, or None if it is not one."""
    if not NUMBER.fullmatch(text):
        return None
    steps = Decimal(text) / GRID
    return int(steps) if steps == steps.to_integral_value() else None


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def microns(steps):
    return f"{Decimal(steps) * GRID:.3f}"


def size(box):
    x1, y1, x2, y2 = box
    return x2 - x1, y2 - y1


def pin_order(name):
    bus = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (bus.group(1), int(bus.group(2))) if bus else (name, -1)


# LEF
def read_lef(path):
    """Every pin of the macro with its direction, use and shapes, and the lines that could not be read."""
    pins = {}
    problems = []
    found_macro = False
    block = None  # macro, pin, port, obstruction or done
    pin = None
    layer = None

    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        key = words[0]
        statement = words[:-1] if words[-1] == ";" else words

        if block is None:
            if key == "MACRO" and words[1:] == [MACRO_NAME]:
                found_macro = True
                block = "macro"

        elif block == "macro":
            if key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    problems.append(f"line {number}: PIN {pin} given twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                block = "pin"
            elif key == "OBS":
                block = "obstruction"
            elif key == "END" and words[1:] == [MACRO_NAME]:
                block = "done"

        elif block == "obstruction":
            if words == ["END"]:
                block = "macro"

        elif block == "pin":
            if key == "DIRECTION" and len(statement) >= 2 and words[-1] == ";":
                pins[pin]["direction"] = " ".join(statement[1:])
            elif key == "USE" and len(statement) == 2 and words[-1] == ";":
                pins[pin]["use"] = statement[1]
            elif (key.startswith("ANTENNA") or key in PIN_PROPERTIES) and words[-1] == ";":
                pass
            elif words == ["PORT"]:
                block = "port"
                layer = None
            elif words == ["END", pin]:
                block = "macro"
            else:
                problems.append(f"line {number}: cannot parse '{line.strip()}' in PIN {pin}")

        elif block == "port":
            if key == "LAYER" and len(statement) >= 2 and words[-1] == ";":
                layer = statement[1]
            elif key == "CLASS" and len(statement) == 2 and words[-1] == ";":
                pass
            elif key == "RECT" and words[-1] == ";":
                corners = statement[3:] if statement[1:2] == ["MASK"] else statement[1:]
                steps = [to_grid(value) for value in corners]
                if len(steps) != 4 or layer is None or not all(NUMBER.fullmatch(value) for value in corners):
                    problems.append(f"line {number}: cannot parse '{line.strip()}' in PIN {pin}")
                elif None in steps:
                    problems.append(f"line {number}: '{line.strip()}' in PIN {pin} is not on the {GRID} um grid")
                else:
                    x1, y1, x2, y2 = steps
                    pins[pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words == ["END"]:
                block = "pin"
            else:
                problems.append(f"line {number}: cannot parse '{line.strip()}' in PIN {pin}")

    if not found_macro:
        problems.append(f"no MACRO {MACRO_NAME}")
    elif block in ("pin", "port"):
        problems.append(f"file ends inside PIN {pin}")
    elif block != "done":
        problems.append(f"no END {MACRO_NAME}")
    return pins, problems


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


# PIN RULE
def tcl_round(value):
    """A positive number rounded as Tcl and the router round, a half up."""
    fraction, whole = math.modf(value)
    return int(whole) + (fraction >= 0.5)


def snap(value, step):
    return tcl_round(value / step) * step


def grid_steps(value):
    return tcl_round(value / float(GRID))


def read_settings(path):
    """The flow's settings as lists of words, for the part that DLM_PART names."""
    interpreter = tkinter.Tcl()
    try:
        interpreter.eval(f"source {{{path}}}")
        return {name: interpreter.splitlist(interpreter.eval(f"set {name}")) for name in RULE_SETTINGS}
    except tkinter.TclError as error:
        raise SystemExit(f"FAIL  pin rule: cannot read the settings {path}, {error}")


def memory_size(kit, memory):
    path = f"{kit}/sg13g2_sram/lef/{memory}.lef"
    try:
        for line in open(path):
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    except OSError as error:
        raise SystemExit(f"FAIL  pin rule: cannot read {error.filename}, {error.strerror}")
    raise SystemExit(f"FAIL  pin rule: no SIZE in {path}")


def rule_pins(settings_path):
    """Every signal pin as the floorplan places it, and what the place was computed from."""
    settings = read_settings(settings_path)
    number = {name: float(settings[name][0]) for name in ("core_width", "core_height", "row_channel",
                                                          "macro_gap", "north_pin_start")}
    layers = dict(zip(settings["pin_layers"][0::2], settings["pin_layers"][1::2]))
    pitches = {edge: float(pitch) for edge, pitch in zip(settings["pin_pitch"][0::2], settings["pin_pitch"][1::2])}
    margin_x, margin_y = (float(value) for value in settings["core_margin"])

    # outline, in the floorplan's own order of operations
    core_h = tcl_round(number["core_height"] / ROW) * ROW
    die_w = tcl_round(number["core_width"] / SITE) * SITE + 2 * margin_x
    die_h = core_h + 2 * margin_y

    # The histograms are the part's largest 2P memory, the statistics one
    # when the part has no other.
    memories = [memory for memory in settings["macro_cells"] if "_2P_" in memory]
    if STATISTICS_MEMORY not in memories:
        raise SystemExit(f"FAIL  pin rule: no {STATISTICS_MEMORY} in macro_cells")
    sizes = {memory: memory_size(settings["kit"][0], memory) for memory in memories}
    histogram = max(memories, key=lambda memory: sizes[memory][0] * sizes[memory][1])
    stats_y = margin_y + core_h - sizes[histogram][1] - number["row_channel"] - sizes[STATISTICS_MEMORY][1]
    east_top = stats_y - number["macro_gap"]

    edges = {}
    for edge, bits in read_pin_order(settings["pin_file"][0]):
        edges.setdefault(edge, []).extend(bits)
    ports = read_rtl_ports(TOP_RTL)
    listed = [pin for bits in edges.values() for pin in bits]
    if sorted(listed) != sorted(ports):
        raise SystemExit(f"FAIL  pin rule: {settings['pin_file'][0]} and the ports of {TOP_RTL} differ, "
                         f"not listed {sorted(set(ports) - set(listed))}, not ports or listed twice "
                         f"{sorted(pin for pin in listed if pin not in ports or listed.count(pin) > 1)}")

    # PINS
    right = grid_steps(die_w)
    top = grid_steps(die_h)
    middle = edges.get("west", []).index("ref_2g5")
    pins = {}
    for edge, bits in edges.items():
        if edge not in ("west", "east", "north") or layers.get(edge) not in PIN_SHAPES:
            raise SystemExit(f"FAIL  pin rule: no pin shape for edge {edge} on layer {layers.get(edge)}")
        width, depth = PIN_SHAPES[layers[edge]]
        for index, pin in enumerate(bits):
            if edge == "west":
                along = snap(die_h / 2 + (middle - index) * pitches[edge], TRACK)
            elif edge == "east":
                along = snap(east_top - index * pitches[edge], TRACK)
            else:
                along = snap(number["north_pin_start"] + index * pitches[edge], SITE)
            low = grid_steps(along) - width // 2
            high = low + width
            box = {"west": (0, low, depth, high),
                   "east": (right - depth, low, right, high),
                   "north": (low, top - depth, high, top)}[edge]
            pins[pin] = {"direction": ports[pin], "use": "SIGNAL", "shapes": [(layers[edge], *box)]}

    source = (f"part {settings['part'][0]}, die {microns(right)} x {microns(top)} um, statistics {STATISTICS_MEMORY}, "
              f"histograms {histogram}, pin order {settings['pin_file'][0]}")
    return pins, source, settings["part"][0]


# REFERENCE TABLE
def table_lines(pins):
    lines = []
    for name in sorted(pins, key=pin_order):
        direction = pins[name]["direction"] or "-"
        for layer, *box in sorted(pins[name]["shapes"]):
            lines.append(f"{name} {direction} {layer} {' '.join(microns(value) for value in box)}")
    return lines


def write_table(path, origin, command, pins):
    lines = table_lines(pins)
    with open(path, "w") as table:
        table.write(f"# Generated by scripts/pin_places.py from {origin}. Regenerate with: {command}\n")
        table.write("# pin direction layer x1 y1 x2 y2 (um)\n")
        table.write("\n".join(lines) + "\n")
    print(f"{path}: {len(pins)} signal pins, {len(lines)} shapes")


def read_reference(path):
    pins = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue

        # the direction may be more than one word
        steps = [to_grid(value) for value in words[-4:]]
        if len(words) < 7 or None in steps:
            problems.append(f"line {number}: cannot parse '{line.strip()}'")
            continue
        name, direction, layer = words[0], " ".join(words[1:-5]), words[-5]
        pin = pins.setdefault(name, {"direction": direction, "use": "SIGNAL", "shapes": []})
        if pin["direction"] != direction:
            problems.append(f"line {number}: {name} has a second direction {direction}")
        pin["shapes"].append((layer, *steps))
    return pins, problems


# COMPARISON
def shape_text(shapes):
    return ", ".join(f"{layer} {' '.join(microns(value) for value in box)}" for layer, *box in sorted(shapes))


def difference(lef_pin, reference_pin, source="LEF"):
    """What differs between a pin of the LEF (or the rule) and the same pin of the reference, or None."""
    parts = []
    if lef_pin["direction"] != reference_pin["direction"]:
        parts.append(f"direction {lef_pin['direction']} in the {source}, {reference_pin['direction']} in the reference")

    lef_shapes = sorted(lef_pin["shapes"])
    reference_shapes = sorted(reference_pin["shapes"])
    if lef_shapes != reference_shapes:
        lef_only = [shape for shape in lef_shapes if shape not in reference_shapes]
        reference_only = [shape for shape in reference_shapes if shape not in lef_shapes]

        # a shape given twice differs only in the count
        if not lef_only and not reference_only:
            lef_only, reference_only = lef_shapes, reference_shapes
        parts.append(f"{shape_text(lef_only) or 'no shape'} in the {source}, "
                     f"{shape_text(reference_only) or 'no shape'} in the reference")

        if len(lef_only) == 1 and len(reference_only) == 1:
            (lef_layer, *lef_box), (reference_layer, *reference_box) = lef_only[0], reference_only[0]
            if lef_layer == reference_layer and size(lef_box) == size(reference_box):
                parts.append(f"moved by x {microns(lef_box[0] - reference_box[0])} "
                             f"y {microns(lef_box[1] - reference_box[1])} um")
    return ", ".join(parts) if parts else None


def check(lef_pins, reference_pins, source="LEF"):
    counts = {"missing": 0, "extra": 0, "changed": 0}
    for name in sorted(set(lef_pins) | set(reference_pins), key=pin_order):
        if name not in lef_pins:
            counts["missing"] += 1
            print(f"FAIL  pin place: {name} missing from the {source}, "
                  f"{shape_text(reference_pins[name]['shapes'])} in the reference")
        elif name not in reference_pins:
            counts["extra"] += 1
            print(f"FAIL  pin place: {name} not in the reference, "
                  f"{shape_text(lef_pins[name]['shapes'])} in the {source}")
        else:
            changes = difference(lef_pins[name], reference_pins[name], source)
            if changes:
                counts["changed"] += 1
                print(f"FAIL  pin place: {name} {changes}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Checks the signal pins of a LEF abstract, or of the floorplan's "
                                                 "pin rule, against a reference table.")
    parser.add_argument("lef", nargs="?")
    parser.add_argument("--write", metavar="OUT", help="write the reference table of the LEF's signal pins")
    parser.add_argument("--check", metavar="REFERENCE",
                        help="compare the LEF's or the rule's signal pins with the table")
    parser.add_argument("--source", help="for --write, where the LEF comes from, as said in the table's first line")
    parser.add_argument("--rule", metavar="OUT", help="write the table of the pins as the floorplan places them, "
                                                      "for the part that DLM_PART names")
    parser.add_argument("--settings", default="flow/settings.tcl", help="for --rule, the flow's settings")
    args = parser.parse_args()
    if args.rule and (args.lef or args.write):
        parser.error("--rule takes no LEF and no --write")
    if not args.rule and (not args.lef or bool(args.write) == bool(args.check)):
        parser.error("give a LEF with one of --write and --check, or --rule")

    # RULE
    if args.rule:
        pins, source, part = rule_pins(args.settings)
        write_table(args.rule, f"the floorplan's pin rule, {source}", f"DLM_PART={part} python3 scripts/pin_places.py "
                    f"--rule {args.rule} --settings {args.settings}", pins)
        if not args.check:
            return 0
        problems = []

    else:
        try:
            pins, problems = read_lef(args.lef)
        except OSError as error:
            print(f"FAIL  pin places: cannot read the LEF, {error}")
            return 1
        pins = signal_pins(pins)
        if not pins and not any(problem.startswith("no MACRO") for problem in problems):
            problems.append(f"no signal pin in MACRO {MACRO_NAME}")
        for problem in problems:
            print(f"FAIL  pin places: {args.lef} {problem}")
        if not pins or (args.write and problems):
            return 1

    # WRITE
    if args.write:
        digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()
        source = args.source or args.lef
        write_table(args.write, f"{source}, sha256 {digest}",
                    f"python3 scripts/pin_places.py LEF --write {args.write} --source \"{source}\"", pins)
        return 0

    # CHECK
    try:
        reference_pins, reference_problems = read_reference(args.check)
    except OSError as error:
        print(f"FAIL  pin places: cannot read the reference, {error}")
        return 1
    for problem in reference_problems:
        print(f"FAIL  pin places: {args.check} {problem}")
    if not reference_pins:
        print(f"FAIL  pin places: no pin in {args.check}")
        return 1

    counts = check(pins, reference_pins, "rule" if args.rule else "LEF")
    failed = sum(counts.values())
    unread = len(problems) + len(reference_problems)
    if failed or unread:
        print(f"FAIL  pin places: {counted(failed, 'pin')} not as in the reference of {len(reference_pins)} "
              f"({counts['missing']} missing, {counts['extra']} extra, {counts['changed']} changed)"
              + (f", {counted(unread, 'line')} not read" if unread else ""))
        return 1
    print(f"PASS  pin places: {len(pins)} pins as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
