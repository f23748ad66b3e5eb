#!/usr/bin/env python3
"""Holds the signal pins of the block's LEF abstract to a reference table of their layers and shapes."""
import argparse
import hashlib
import re
import sys
from decimal import Decimal

MACRO_NAME = "dlm"
GRID = Decimal("0.001")  # um
NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)")
SUPPLY_USES = ("POWER", "GROUND")
PIN_PROPERTIES = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")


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


# REFERENCE TABLE
def table_lines(pins):
    lines = []
    for name in sorted(pins, key=pin_order):
        direction = pins[name]["direction"] or "-"
        for layer, *box in sorted(pins[name]["shapes"]):
            lines.append(f"{name} {direction} {layer} {' '.join(microns(value) for value in box)}")
    return lines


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


def difference(lef_pin, reference_pin):
    """What differs between a pin of the LEF and the same pin of the reference, or None."""
    parts = []
    if lef_pin["direction"] != reference_pin["direction"]:
        parts.append(f"direction {lef_pin['direction']} in the LEF, {reference_pin['direction']} in the reference")

    lef_shapes = sorted(lef_pin["shapes"])
    reference_shapes = sorted(reference_pin["shapes"])
    if lef_shapes != reference_shapes:
        lef_only = [shape for shape in lef_shapes if shape not in reference_shapes]
        reference_only = [shape for shape in reference_shapes if shape not in lef_shapes]

        # a shape given twice differs only in the count
        if not lef_only and not reference_only:
            lef_only, reference_only = lef_shapes, reference_shapes
        parts.append(f"{shape_text(lef_only) or 'no shape'} in the LEF, "
                     f"{shape_text(reference_only) or 'no shape'} in the reference")

        if len(lef_only) == 1 and len(reference_only) == 1:
            (lef_layer, *lef_box), (reference_layer, *reference_box) = lef_only[0], reference_only[0]
            if lef_layer == reference_layer and size(lef_box) == size(reference_box):
                parts.append(f"moved by x {microns(lef_box[0] - reference_box[0])} "
                             f"y {microns(lef_box[1] - reference_box[1])} um")
    return ", ".join(parts) if parts else None


def check(lef_pins, reference_pins):
    counts = {"missing": 0, "extra": 0, "changed": 0}
    for name in sorted(set(lef_pins) | set(reference_pins), key=pin_order):
        if name not in lef_pins:
            counts["missing"] += 1
            print(f"FAIL  pin place: {name} missing from the LEF, "
                  f"{shape_text(reference_pins[name]['shapes'])} in the reference")
        elif name not in reference_pins:
            counts["extra"] += 1
            print(f"FAIL  pin place: {name} not in the reference, {shape_text(lef_pins[name]['shapes'])} in the LEF")
        else:
            changes = difference(lef_pins[name], reference_pins[name])
            if changes:
                counts["changed"] += 1
                print(f"FAIL  pin place: {name} {changes}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Checks the signal pins of a LEF abstract against a reference table.")
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="OUT", help="write the reference table of the LEF's signal pins")
    action.add_argument("--check", metavar="REFERENCE", help="compare the LEF's signal pins with the table")
    parser.add_argument("--source", help="for --write, where the LEF comes from, as said in the table's first line")
    args = parser.parse_args()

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
        lines = table_lines(pins)
        with open(args.write, "w") as table:
            table.write(f"# Generated by scripts/pin_places.py from {source}, sha256 {digest}. Regenerate with: "
                        f"python3 scripts/pin_places.py LEF --write {args.write} --source \"{source}\"\n")
            table.write("# pin direction layer x1 y1 x2 y2 (um)\n")
            table.write("\n".join(lines) + "\n")
        print(f"{args.write}: {len(pins)} signal pins, {len(lines)} shapes")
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

    counts = check(pins, reference_pins)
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
