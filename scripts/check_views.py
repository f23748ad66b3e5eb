#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE = 0.020  # ns, between the model and the layout on one path
COMPARED_PORTS = ["tap0_rxd[0]", "rec_data[0]", "rec_ready", "apb_prdata[0]", "scan_in[0]", "scan_out[0]"]
SESSION_TIMEOUT = 900
ABSTRACT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        self.failures += 0 if ok else 1


def listed(items, limit=4):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


# INPUTS
def read_settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
    return values


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_rtl_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+dlm\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"FAIL  no port list of module dlm in {path}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?", line)
        if not found:
            raise SystemExit(f"FAIL  unparsed port line in {path}: {line}")
        direction, width, name = found.groups()
        for bit in expand(name + width if width else name):
            ports[bit] = direction.upper()
    return ports


def read_pin_order(path):
    groups = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            groups.append((words[0], [bit for name in words[1:] for bit in expand(name)]))
    return groups


def read_lef(path, edits):
    macro = {"size": None, "pins": {}, "obstructions": []}
    section, pin, layer = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].append((layer, box))
        elif key in ("POLYGON", "PATH", "VIA") and section:
            raise SystemExit(f"FAIL  {path}:{number}: shape kind {key} is not read by this check")
        elif key == "END" and section == "pin" and words[1:] == [pin]:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    if not macro["size"]:
        raise SystemExit(f"FAIL  no SIZE in {path}")

    # bad case
    width, height = macro["size"]
    for edit in edits:
        if edit[0] == "pin":
            name, side, layer = edit[1:]
            edge = {"west": (0, height / 2 - 0.1, 0.72, height / 2 + 0.1),
                    "east": (width - 0.72, height / 2 - 0.1, width, height / 2 + 0.1),
                    "north": (width / 2 - 0.1, height - 0.72, width / 2 + 0.1, height)}[side]
            macro["pins"][name]["shapes"] = [(layer, edge)]
        elif edit[0] == "obstruct":
            macro["obstructions"].append((edit[1], tuple(float(value) for value in edit[2:6])))
    return macro


def read_edits(path):
    edits = []
    if path:
        for line in open(path):
            words = line.split("#")[0].split()
            if words:
                if words[0] not in ("pin", "obstruct", "model", "arc", "lvs"):
                    raise SystemExit(f"FAIL  unknown edit in {path}: {line.strip()}")
                if words[0] == "lvs" and words[1:2] not in (["swap"], ["drop"]) or \
                        words[1:2] == ["swap"] and len(words) != 6 or words[1:2] == ["drop"] and len(words) != 3:
                    raise SystemExit(f"FAIL  unparsed netlist edit in {path}: {line.strip()}")
                edits.append(words)
    return edits


# GEOMETRY
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def uncovered_area(region, boxes, holes):
    """Area of region covered neither by boxes nor by holes."""
    cover = boxes + holes
    xs = sorted({region[0], region[2]} | {min(max(v, region[0]), region[2]) for box in cover for v in (box[0], box[2])})
    ys = sorted({region[1], region[3]} | {min(max(v, region[1]), region[3]) for box in cover for v in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= cell[0] <= box[2] and box[1] <= cell[1] <= box[3] for box in cover):
                area += (x1 - x0) * (y1 - y0)
    return area


def side_of(box, width, height):
    touching = [side for side, hit in (("west", box[0] <= 1e-6), ("east", box[2] >= width - 1e-6),
                                       ("south", box[1] <= 1e-6), ("north", box[3] >= height - 1e-6)) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


# ABSTRACT
def check_abstract(args, edits, report):
    settings = read_settings(args.settings)
    macro = read_lef(os.path.join(args.handoff, "dlm.lef"), edits)
    ports = read_rtl_ports(args.rtl)
    groups = read_pin_order(args.pins)
    layers = dict(zip(settings["pin_layers"].split()[0::2], settings["pin_layers"].split()[1::2]))
    width, height = macro["size"]
    keep_width, keep_height = (float(value) for value in settings["keepout_size"].split())
    keepout = ((width - keep_width) / 2, 0.0, (width + keep_width) / 2, keep_height)
    pins = macro["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"abstract {width} x {height} um, {len(signals)} signal pins, keep-out {keepout}")

    # ports
    missing = set(ports) - signals
    extra = signals - set(ports)
    report.check("ports", not missing and not extra,
                 f"{len(ports)} RTL ports" + (f", missing in the LEF: {listed(missing)}" if missing else "")
                 + (f", not in the RTL: {listed(extra)}" if extra else ""))
    turned = [name for name in set(ports) & signals if pins[name]["direction"] != ports[name]]
    report.check("pin directions", not turned, f"differ: {listed(turned)}" if turned else "as in the RTL")

    # sides, layers and order
    side_wanted = {bit: side for side, bits in groups for bit in bits}
    unlisted = set(ports) - set(side_wanted)
    report.check("pin order covers the ports", not unlisted, f"not in {args.pins}: {listed(unlisted)}" if unlisted else "all listed")
    wrong_side, wrong_layer = [], []
    for name in sorted(signals & set(side_wanted)):
        shapes = pins[name]["shapes"]
        sides = {side_of(box, width, height) for _, box in shapes}
        if sides != {side_wanted[name]}:
            wrong_side.append(f"{name} on {'/'.join(sorted(sides)) or 'nothing'}, not {side_wanted[name]}")
        if {layer for layer, _ in shapes} != {layers.get(side_wanted[name])}:
            wrong_layer.append(f"{name} on {'/'.join(sorted({layer for layer, _ in shapes}))}, not {layers.get(side_wanted[name])}")
    report.check("pin side", not wrong_side, listed(wrong_side) if wrong_side else "every pin on its edge")
    report.check("pin layer", not wrong_layer, listed(wrong_layer) if wrong_layer else
                 ", ".join(f"{side} on {layer}" for side, layer in layers.items()))

    out_of_order = []
    for side in ("west", "east", "north"):
        along = [(bits, [box for bit in bits if bit in pins for _, box in pins[bit]["shapes"]])
                 for edge, bits in groups if edge == side]
        for (first, boxes), (second, after) in zip(along, along[1:]):
            if not boxes or not after:
                continue
            if side == "north":
                ordered = max(box[2] for box in boxes) <= min(box[0] for box in after)
            else:
                ordered = min(box[1] for box in boxes) >= max(box[3] for box in after)
            if not ordered:
                out_of_order.append(f"{first[0]} group before {second[0]} group on {side}")
    report.check("pin order", not out_of_order, listed(out_of_order) if out_of_order else
                 "groups follow the pin order on west, east and north")

    # supplies
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    report.check("supply pins", uses == ["GROUND", "POWER"] and supply_layers == {SUPPLY_LAYER},
                 f"{listed(supplies)} with {sum(len(pin['shapes']) for pin in supplies.values())} shapes on "
                 f"{'/'.join(sorted(supply_layers)) or 'nothing'}")

    # keep-out and the chip's layer
    shapes = [(f"OBS {layer}", layer, box) for layer, box in macro["obstructions"]]
    shapes += [(f"pin {name} {layer}", layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]]
    inside = [f"{label} {box}" for label, _, box in shapes if overlap(box, keepout)]
    report.check("keep-out open", not inside, listed(inside) if inside else "no shape on any layer")
    chip = [f"{label} {box}" for label, layer, box in shapes if layer == CHIP_LAYER]
    report.check(f"no {CHIP_LAYER}", not chip, listed(chip) if chip else "no shape")

    # every other place closed
    die = (0.0, 0.0, width, height)
    open_layers = []
    for layer in ABSTRACT_LAYERS:
        boxes = [box for name, box in macro["obstructions"] if name == layer]
        gap = uncovered_area(die, boxes, [keepout])
        if gap > 0.01:
            open_layers.append(f"{layer} {gap:.2f} um2")
    report.check("obstructions", not open_layers, f"open outside the keep-out: {listed(open_layers)}" if open_layers
                 else f"{'/'.join(ABSTRACT_LAYERS)} closed outside the keep-out")
    return ports


# LVS NETLIST
VERILOG_TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)
ESCAPED, IDENTIFIER, NUMBER, PUNCTUATION = 1, 2, 3, 4
DEF_ESCAPED = re.compile(r"([\[\]/\\])")


def def_name(kind, text):
    """A Verilog identifier as the layout writes it: the brackets, divider and
    backslash of an escaped name are escaped, a bit select is not."""
    return DEF_ESCAPED.sub(r"\\\1", text) if kind == ESCAPED else text


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def read_cell_pins(paths):
    """Pin names and uses of every macro in the kit's LEFs, and the bits of each bus pin."""
    cells = {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"pins": {}, "buses": {}}
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = "SIGNAL"
            elif macro and pin and words[0] == "USE":
                cells[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and words[1] == macro:
                macro = None
    for cell in cells.values():
        for pin in cell["pins"]:
            bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if bit:
                cell["buses"].setdefault(bit.group(1), []).append(int(bit.group(2)))
        for bits in cell["buses"].values():
            bits.sort(reverse=True)
    return cells


def edit_netlist(source, target, edits):
    """A copy of the LVS netlist with instances dropped or two pins' nets exchanged."""
    text = open(source).read()

    def statement(instance):
        found = list(re.finditer(rf"^[ \t]*\S+[ \t]+{re.escape(verilog_name(instance))}\s*\(", text, re.M))
        if len(found) != 1:
            raise SystemExit(f"FAIL  {len(found)} instances {instance} in {source} to edit")
        return found[0].start(), text.index(";", found[0].end()) + 1

    for edit in edits:
        if edit[1] == "drop":
            start, end = statement(edit[2])
            text = text[:start] + text[end:].lstrip("\n")
            continue
        spans = []
        for instance, pin in (edit[2:4], edit[4:6]):
            start, end = statement(instance)
            found = re.compile(rf"\.{re.escape(verilog_name(pin))}\s*\(([^(){{}}]*)\)").search(text, start, end)
            if not found:
                raise SystemExit(f"FAIL  no single-bit pin {pin} on {instance} in {source} to edit")
            spans.append(found.span(1))
        nets = [text[start:end] for start, end in spans]
        if nets[0].strip() == nets[1].strip():
            raise SystemExit(f"FAIL  {' '.join(edit)}: both pins are on {nets[0].strip()}, so the swap changes nothing")
        for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
            text = text[:start] + net + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return target


def read_lvs_netlist(path, cells, problems):
    """Instances with their masters, and every pin's net with the ports as their own nets."""
    instances, connections, ranges = {}, {}, {}
    statement, module, ended = [], None, False
    text = open(path).read()

    def bits(items):
        """The nets of one connection, most significant first."""
        if not items:
            return []
        if items[0] == (PUNCTUATION, "{") and items[-1] == (PUNCTUATION, "}"):
            parts, part = [], []
            for item in items[1:-1]:
                if item == (PUNCTUATION, ","):
                    parts.append(part)
                    part = []
                else:
                    part.append(item)
            return [net for part in parts + [part] for net in bits(part)]
        if len(items) == 1 and items[0][0] == NUMBER:
            return [items[0][1]]
        if items[0][0] not in (ESCAPED, IDENTIFIER):
            return None
        name = def_name(*items[0])
        rest = [value for _, value in items[1:]]
        if not rest:
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        if len(rest) == 3 and rest[0] == "[" and rest[1].isdigit() and rest[2] == "]":
            return [f"{name}[{rest[1]}]"]
        return None

    def declare(words):
        kind = words[0][1]
        words = words[1:]
        width = None
        if words[:1] == [(PUNCTUATION, "[")]:
            if len(words) < 5 or [value for _, value in words[2:5:2]] != [":", "]"]:
                return False
            width = (int(words[1][1]), int(words[3][1]))
            words = words[5:]
        for position, (token_kind, value) in enumerate(words):
            if position % 2:
                if value != ",":
                    return False
                continue
            if token_kind not in (ESCAPED, IDENTIFIER):
                return False
            name = def_name(token_kind, value)
            if width:
                ranges[name] = width
            if kind != "wire":
                for bit in bits([(token_kind, value)]):
                    connections[(None, bit)] = bit
        return True

    def instance(words):
        if len(words) < 4 or words[0][0] not in (ESCAPED, IDENTIFIER) or words[1][0] not in (ESCAPED, IDENTIFIER) \
                or words[2] != (PUNCTUATION, "(") or words[-1] != (PUNCTUATION, ")"):
            return False
        master, name = words[0][1], def_name(*words[1])
        if name in instances:
            problems.append(f"instance {name} twice")
        instances[name] = master
        cell = cells.get(master)
        body, depth, pins = words[3:-1], 0, [[]]
        for item in body:
            depth += {"(": 1, ")": -1, "{": 1, "}": -1}.get(item[1], 0) if item[0] == PUNCTUATION else 0
            if item == (PUNCTUATION, ",") and depth == 0:
                pins.append([])
            else:
                pins[-1].append(item)
        for pin in pins if body else []:
            if len(pin) < 4 or pin[0] != (PUNCTUATION, ".") or pin[2] != (PUNCTUATION, "(") or pin[-1] != (PUNCTUATION, ")"):
                return False
            pin_name = def_name(*pin[1])
            nets = bits(pin[3:-1])
            if nets is None:
                return False
            if cell and pin_name in cell["buses"]:
                names = [f"{pin_name}[{bit}]" for bit in cell["buses"][pin_name]]
            else:
                names = [pin_name]
            if nets and len(nets) != len(names):
                problems.append(f"{len(nets)} nets on the {len(names)} bits of {name}/{pin_name}")
            for pin_bit, net in zip(names, nets):
                if (name, pin_bit) in connections:
                    problems.append(f"pin {name}/{pin_bit} connected twice")
                connections[(name, pin_bit)] = net
        return True

    for found in VERILOG_TOKEN.finditer(text):
        kind = found.lastindex
        if kind is None:
            continue
        token = (kind, found.group(kind))
        if ended:
            problems.append(f"{path}: text after endmodule")
            break
        if token == (IDENTIFIER, "endmodule") and not statement:
            ended = True
            continue
        if token != (PUNCTUATION, ";"):
            statement.append(token)
            continue
        head = statement[0] if statement else (None, None)
        if head == (IDENTIFIER, "module"):
            if module:
                problems.append(f"{path}: more than one module")
            module = statement[1][1]
            parsed = True
        elif head[1] in ("input", "output", "inout", "wire") and head[0] == IDENTIFIER:
            parsed = declare(statement)
        else:
            parsed = instance(statement)
        if not parsed:
            shown = " ".join(value for _, value in statement)
            problems.append(f"{path}: unparsed statement {shown[:120]}")
        statement = []
    if not ended or statement:
        problems.append(f"{path}: no endmodule")
    return module, instances, connections


def read_layout(path, cells, problems):
    """Components, the net of every connected pin, wildcards of special nets resolved by
    the kit's pin names, and the net of every port."""
    components, connections, ports, counts, wildcards = {}, {}, {}, {}, []
    section, counted, name, words, open_statement = None, 0, None, [], False

    def connect(key, net, where):
        if connections.get(key, net) != net:
            problems.append(f"{key[0]}/{key[1]} on {connections[key]} and {net} in {where}")
        connections[key] = net

    for line in open(path):
        stripped = line.strip()
        if section is None:
            header = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", stripped)
            if header:
                section, counted = header.group(1), 0
                counts[section] = int(header.group(2))
            continue
        if stripped == f"END {section}":
            if counted != counts[section]:
                problems.append(f"{path}: {counted} {section} read, {counts[section]} declared")
            section = None
            continue
        if stripped.startswith("- "):
            counted += 1
            words = stripped.split()
            name = words[1]
            if section == "COMPONENTS":
                if len(words) < 3 or name in components:
                    problems.append(f"{path}: component {name} without a master or twice")
                components[name] = words[2] if len(words) > 2 else None
                continue
            open_statement = True
            words = words[2:]
        elif section == "COMPONENTS" or not open_statement:
            continue
        else:
            words = stripped.split()

        # connections of a net, up to its first property
        if section == "PINS":
            if "+ NET " in stripped:
                ports[name] = words[words.index("NET") + 1]
                open_statement = False
            elif ";" in words:
                problems.append(f"{path}: pin {name} without a net")
                open_statement = False
            continue
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                if ")" not in words[position:]:
                    problems.append(f"{path}: connection of net {name} split over lines: {stripped[:80]}")
                    break
                end = words.index(")", position)
                owner, pin = words[position + 1], words[position + 2]
                if owner == "PIN":
                    connect((None, pin), name, section)
                elif owner == "*":
                    wildcards.append((pin, name))
                else:
                    connect((owner, pin), name, section)
                position = end + 1
            elif word in ("+", ";"):
                open_statement = False
                break
            else:
                problems.append(f"{path}: unparsed connection of net {name}: {stripped[:80]}")
                open_statement = False
                break

    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in counts:
            problems.append(f"{path}: no {section} section")

    # wildcards
    by_pin = {}
    for component, master in components.items():
        if master not in cells:
            problems.append(f"master {master} of {component} not in the kit's LEFs")
            continue
        for pin in cells[master]["pins"]:
            by_pin.setdefault(pin, []).append(component)
    for pin, net in wildcards:
        for component in by_pin.get(pin, []):
            connect((component, pin), net, "SPECIALNETS wildcard")

    # ports against the nets that name them
    for port, net in ports.items():
        if connections.get((None, port), net) != net:
            problems.append(f"port {port} on {net} in PINS and on {connections[(None, port)]} in the nets")
        connections[(None, port)] = net
    return components, connections


def check_lvs_netlist(args, edits, report):
    netlist = os.path.join(args.handoff, "dlm_lvs.v")
    absent = [path for path in [netlist, args.layout] + args.lefs if not os.path.isfile(path)]
    if absent:
        report.check("LVS netlist read", False, f"no file {listed(absent)}")
        return
    lvs_edits = [edit for edit in edits if edit[0] == "lvs"]
    if lvs_edits:
        copy = os.path.join(os.path.abspath(args.work), "dlm_lvs.v")
        if copy == os.path.abspath(netlist):
            raise SystemExit(f"FAIL  the edited netlist would overwrite {netlist}")
        netlist = edit_netlist(netlist, copy, lvs_edits)
    problems = []
    cells = read_cell_pins(args.lefs)
    module, instances, netlist_connections = read_lvs_netlist(netlist, cells, problems)
    components, layout_connections = read_layout(args.layout, cells, problems)
    print(f"LVS netlist {netlist}, module {module}, against {args.layout}")
    report.check("LVS netlist read", module == "dlm" and not problems,
                 (f"module {module}, not dlm; " if module != "dlm" else "") +
                 (listed(problems) if problems else f"{len(instances)} instances and {len(components)} components"))

    # instances
    netlist_only = [f"{name} ({master})" for name, master in instances.items() if name not in components]
    layout_only = [f"{name} ({master})" for name, master in components.items() if name not in instances]
    other = [f"{name} {master} (layout {components[name]})"
             for name, master in instances.items() if name in components and components[name] != master]
    physical = {name for name, cell in cells.items() if all(use in ("POWER", "GROUND") for use in cell["pins"].values())}
    without_signals = sum(1 for master in instances.values() if master in physical)
    report.check("LVS instances", bool(instances) and not netlist_only and not layout_only and not other,
                 f"{len(instances)} in the netlist, {len(components)} in the layout"
                 + (f", in the netlist only: {listed(netlist_only)}" if netlist_only else "")
                 + (f", in the layout only: {listed(layout_only)}" if layout_only else "")
                 + (f", other master: {listed(other)}" if other else "")
                 + ("" if netlist_only or layout_only or other else
                    f", each with the same master ({without_signals} without signal pins)"))

    # connections
    def shown(key):
        return f"port {key[1]}" if key[0] is None else f"{key[0]}/{key[1]}"

    netlist_only = [f"{shown(key)} on {net}" for key, net in netlist_connections.items() if key not in layout_connections]
    layout_only = [f"{shown(key)} on {net}" for key, net in layout_connections.items() if key not in netlist_connections]
    differ = [f"{shown(key)} on {net} (layout {layout_connections[key]})"
              for key, net in netlist_connections.items() if key in layout_connections and layout_connections[key] != net]
    supply_count = sum(1 for (owner, pin) in netlist_connections if owner is not None
                       and cells.get(instances.get(owner), {"pins": {}})["pins"].get(pin) in ("POWER", "GROUND"))
    port_count = sum(1 for owner, _ in netlist_connections if owner is None)
    report.check("LVS connections", bool(netlist_connections) and not netlist_only and not layout_only and not differ,
                 f"{len(netlist_connections) - port_count} pins ({supply_count} supply) and {port_count} ports"
                 + (f", differ: {listed(differ)}" if differ else "")
                 + (f", in the netlist only: {listed(netlist_only)}" if netlist_only else "")
                 + (f", in the layout only: {listed(layout_only)}" if layout_only else "")
                 + ("" if differ or netlist_only or layout_only else " on the same nets as in the final layout"))


# TIMING
FULL_SESSION = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design dlm
read_spef {spef}
read_sdc {sdc}
{report}
puts "SESSION DONE"
"""

MODEL_SESSION = """\
read_liberty {model}
read_verilog {wrapper}
link_design dlm_model
read_sdc {sdc}
{report}
puts "SESSION DONE"
"""

SLACKS = """\
foreach crpr {{{crpr}}} {{
  set sta_crpr_enabled $crpr
  foreach {{port direction}} {{{ports}}} {{
    foreach side {{max min}} {{
      set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1]
      if {{![llength $paths]}} {{ puts "SLACK $port $side $crpr none"; continue }}
      set worst [tcl::mathfunc::min {{*}}[lmap path $paths {{ get_property $path slack }}]]
      puts "SLACK $port $side $crpr $worst"
    }}
  }}
}}
"""

# Arrivals of each forwarded clock at its own pin, less the clock's edge.
ARRIVALS = """\
sta::find_timing
foreach {{clock port}} {{{clocks}}} {{
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach edge {{rise fall}} edge_time [[get_clocks $clock] waveform] {{
    foreach side {{max min}} {{
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {{$path eq "NULL"}} {{ puts "ARRIVAL $clock $edge $side none"; continue }}
      puts "ARRIVAL $clock $edge $side [expr {{([$path arrival] - $edge_time) * 1e9}}]"
    }}
  }}
}}
"""

WORST = """\
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
"""


def commands(path):
    """SDC commands with their continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_clocks(lines):
    """Each clock's name against the clock at the block pin that it derives from, the
    clocks on block pins, the generated clocks on output pins and each clock's division
    from its root."""
    on_port, derived, source_of, divided, forwarded = {}, {}, {}, {}, {}
    for line in lines:
        name = re.search(r"-name (\S+)", line)
        if line.startswith("create_clock"):
            on_port[name.group(1)] = re.search(r"\[get_ports \{(\S+)\}\]$", line).group(1)
        elif line.startswith("create_generated_clock"):
            master = re.search(r"-master_clock \[get_clocks \{(\S+)\}\]", line)
            source = re.search(r"-source \[get_(ports|pins) \{(\S+)\}\]", line)
            division = re.search(r"-divide_by (\d+)", line)
            if not division or re.search(r"-(multiply_by|edges|invert|duty_cycle|combinational)\b", line):
                raise SystemExit(f"FAIL  unparsed generated clock: {line}")
            divided[name.group(1)] = int(division.group(1))
            if master:
                derived[name.group(1)] = master.group(1)
            else:
                source_of[name.group(1)] = source.group(2)
            target = re.search(r"\[get_ports \{(\S+)\}\]$", line)
            if target:
                forwarded[name.group(1)] = target.group(1)
    port_clock = {port: clock for clock, port in on_port.items()}
    for clock, source in source_of.items():
        derived[clock] = port_clock[source]

    def root(clock):
        while clock in derived:
            clock = derived[clock]
        return clock

    def division(clock):
        return divided[clock] * division(derived[clock]) if clock in derived else 1

    clocks = list(on_port) + list(derived)
    return ({clock: root(clock) for clock in clocks}, on_port, forwarded,
            {clock: division(clock) for clock in clocks})


def compared_delays(lines, roots, forwarded):
    """The budgets of the compared ports, counted from the clock edge at its block pin,
    or at the output pin that forwards the clock."""
    delays = {}
    for line in lines:
        found = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                             r"(?: -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]", line)
        if found and found.group(5) in COMPARED_PORTS:
            direction, value, clock, side, port = found.groups()
            delays.setdefault(port, []).append((direction, value, clock if clock in forwarded else roots[clock], side))
        elif line.startswith(("set_input_delay", "set_output_delay")) and any(f"{{{port}}}" in line for port in COMPARED_PORTS):
            raise SystemExit(f"FAIL  unparsed delay of a compared port: {line}")
    return delays


def forwarded_clock_lines(lines, clock, root, root_port, port, division):
    """The forwarded clock as the chip defines it on the model's pin."""
    result = [f"create_generated_clock -name {clock} -source [get_ports {{{root_port}}}] -master_clock [get_clocks {{{root}}}] "
              f"-divide_by {division} [get_ports {{{port}}}]"]
    found = []
    for line in lines:
        uncertainty = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) (\S+) {re.escape(clock)}", line)
        if uncertainty:
            side, value = uncertainty.groups()
            found.append(side)
            result += [line, f"set_clock_uncertainty -from [get_clocks {{{clock}}}] -to [get_clocks {{{root}}}] -{side} {value}"]
    if sorted(found) != ["hold", "setup"]:
        raise SystemExit(f"FAIL  no setup and hold uncertainty of {clock} in the hand-off constraints")

    # The model relates the registers behind these budgets to the root
    # clock, but they run on the period of the clock that the pin forwards.
    # Paths into them take that clock's uncertainty, and a divided clock
    # launches and captures only on the root edges on which it rises.
    if division > 1:
        result += [f"set_multicycle_path {division} -setup -start -from [get_clocks {{{root}}}] -to [get_clocks {{{clock}}}]",
                   f"set_multicycle_path {division - 1} -hold -start -from [get_clocks {{{root}}}] -to [get_clocks {{{clock}}}]",
                   f"set_multicycle_path {division} -setup -end -from [get_clocks {{{clock}}}] -to [get_clocks {{{root}}}]",
                   f"set_multicycle_path {division - 1} -hold -end -from [get_clocks {{{clock}}}] -to [get_clocks {{{root}}}]"]
    return result


def delay_lines(delays):
    return [f"set_{direction}_delay {value} -clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]"
            for port, items in sorted(delays.items()) for direction, value, clock, side in items]


def run_session(name, script, work, threads):
    path = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(path, "w") as handle:
        handle.write(script)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", path],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {SESSION_TIMEOUT} s"
    text = open(log).read()
    problems = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if status != 0 or "SESSION DONE" not in text or problems:
        return name, None, f"exit {status}, {len(problems)} warnings or errors, see {log}" + (f": {problems[0]}" if problems else "")
    slacks = {}
    for port, side, crpr, value in re.findall(r"^SLACK (\S+) (max|min) ([01]) (\S+)$", text, re.M):
        slacks[(port, side, crpr)] = None if value == "none" else float(value)
    arrivals = {}
    for clock, edge, side, value in re.findall(r"^ARRIVAL (\S+) (rise|fall) (max|min) (\S+)$", text, re.M):
        arrivals[(clock, edge, side)] = None if value == "none" else float(value)
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
    return name, {"slacks": slacks, "arrivals": arrivals, "worst": worst}, None


def edit_arcs(source, target, pin, change):
    """A copy of a model in which the timing groups of one pin are removed, or their
    delays moved by a number of ns."""
    kept, found, depth, in_pin, group, table = [], 0, 0, False, None, None
    for line in open(source):
        if not in_pin and re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
            in_pin, depth = True, 0
        if in_pin:
            if group is None and re.match(r"\s*timing\(\)\s*\{", line):
                group, found = depth, found + 1
            if group is not None:
                name = re.match(r"\s*(\w+)\(", line)
                if name and name.group(1) != "values":
                    table = name.group(1)
                if change != "remove" and table in ("cell_rise", "cell_fall") and '"' in line:
                    line = re.sub(r'"([^"]*)"', lambda row: '"' + ",".join(
                        f"{float(value) + float(change):.5f}" for value in row.group(1).split(",")) + '"', line)
            depth += line.count("{") - line.count("}")
            keep = group is None or change != "remove"
            if group is not None and depth <= group:
                group, table = None, None
            if depth <= 0:
                in_pin = False
            if not keep:
                continue
        kept.append(line)
    if not found:
        raise SystemExit(f"FAIL  no timing group on pin {pin} in {source} to edit")
    with open(target, "w") as handle:
        handle.writelines(kept)
    return target


def check_timing(args, ports, edits, report):
    work = os.path.abspath(args.work)
    handoff = os.path.abspath(args.handoff)
    libs = {"slow": args.libs_slow, "fast": args.libs_fast}
    models = {(edit[1], edit[2]): os.path.join(handoff, edit[3]) for edit in edits if edit[0] == "model"}
    for edit in edits:
        if edit[0] == "arc":
            mode, corner, pin, change = edit[1:]
            source = models.get((mode, corner), os.path.join(handoff, f"dlm_{mode}_{corner}.lib"))
            models[(mode, corner)] = edit_arcs(source, os.path.join(work, f"edited_{mode}_{corner}.lib"), pin, change)

    # the model's harness
    wrapper = os.path.join(work, "dlm_model.v")
    with open(wrapper, "w") as handle:
        names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
        handle.write(f"module dlm_model ({', '.join(names)});\n")
        for name in names:
            bits = [int(bit) for bit in re.findall(rf"^{name}\[(\d+)\]$", "\n".join(ports), re.M)]
            direction = ports[f"{name}[{bits[0]}]"] if bits else ports[name]
            width = f"[{max(bits)}:0] " if bits else ""
            handle.write(f"  {direction.lower()} {width}{name};\n")
        handle.write("  dlm u_dlm (" + ", ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")

    sessions = {}
    plan = {}
    forwarded_plan = {}
    for mode in args.modes:
        handoff_sdc = os.path.join(handoff, f"dlm_{mode}.sdc")
        lines = commands(handoff_sdc)
        roots, on_port, forwarded, division = port_clocks(lines)
        delays = compared_delays(lines, roots, forwarded)
        plan[mode] = sorted(delays)
        forwarded_plan[mode] = sorted({clock for items in delays.values() for _, _, clock, _ in items if clock in forwarded})

        # The hand-off constraints as they are, in a fresh timer.
        sessions[f"sdc_{mode}"] = FULL_SESSION.format(libs=" ".join(libs["slow"]), netlist=os.path.join(handoff, "dlm.v"),
                                                     spef=os.path.join(handoff, "dlm_slow.spef"), sdc=handoff_sdc,
                                                     report=WORST)

        # The same clocks, loads and derates with only the compared budgets,
        # so that no exception or reference pin stands between the two.
        kept = ("current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_case_analysis", "set_timing_derate", "set_load")
        full_sdc = os.path.join(work, f"full_{mode}.sdc")
        with open(full_sdc, "w") as handle:
            handle.write("\n".join([line for line in lines if line.startswith(kept)] + delay_lines(delays)) + "\n")

        # The model is read as the chip would read it, with propagated clocks
        # and the same derates. An ideal clock makes the timer add the
        # model's clock tree path to its setup and hold arcs, which already
        # hold the tree, and leave it out of its output arcs.
        model_sdc = os.path.join(work, f"model_{mode}.sdc")
        with open(model_sdc, "w") as handle:
            model_lines = [line for line in lines if line.startswith("create_clock")]
            model_lines += [line for line in lines if line.startswith("set_clock_uncertainty") and line.split()[-1] in on_port]
            for clock in forwarded_plan[mode]:
                model_lines += forwarded_clock_lines(lines, clock, roots[clock], on_port[roots[clock]], forwarded[clock],
                                                     division[clock])
            model_lines += ["set_propagated_clock [all_clocks]"]
            model_lines += [line for line in lines if line.startswith("set_timing_derate")]
            loaded = set(delays) | {forwarded[clock] for clock in forwarded_plan[mode]}
            model_lines += [line for line in lines if line.startswith("set_load")
                            and re.search(r"\{(\S+)\}\]$", line).group(1) in loaded]
            handle.write("\n".join(model_lines + delay_lines(delays)) + "\n")

        # The full layout is also timed without the credit for the clock path
        # that launch and capture share, because the model cannot see that
        # path once a budget counts from a clock that the block forwards.
        port_list = " ".join(f"{{{port}}} {'from' if ports[port] == 'INPUT' else 'to'}" for port in sorted(delays))
        clock_list = " ".join(f"{clock} {{{forwarded[clock]}}}" for clock in forwarded_plan[mode])
        full_report = SLACKS.format(ports=port_list, crpr="0 1") + ARRIVALS.format(clocks=clock_list)
        model_report = SLACKS.format(ports=port_list, crpr="1") + ARRIVALS.format(clocks=clock_list)
        for corner in ("slow", "fast"):
            sessions[f"full_{mode}_{corner}"] = FULL_SESSION.format(
                libs=" ".join(libs[corner]), netlist=os.path.join(handoff, "dlm.v"),
                spef=os.path.join(handoff, f"dlm_{corner}.spef"), sdc=full_sdc, report=full_report)
            model = models.get((mode, corner), os.path.join(handoff, f"dlm_{mode}_{corner}.lib"))
            sessions[f"model_{mode}_{corner}"] = MODEL_SESSION.format(model=model, wrapper=wrapper, sdc=model_sdc,
                                                                      report=model_report)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {name: (result, problem) for name, result, problem in
                   pool.map(lambda item: run_session(item[0], item[1], work, args.threads), sessions.items())}

    # hand-off constraints
    for mode in args.modes:
        result, problem = results[f"sdc_{mode}"]
        report.check(f"constraints {mode}", result is not None,
                     problem or f"read clean with the hand-off netlist and slow SPEF, worst setup "
                                f"{result['worst'].get('max')} ns, hold {result['worst'].get('min')} ns")

    # model against layout
    print(f"{'mode':6} {'corner':6} {'port':14} {'check':6} {'layout':>8} {'model':>8} {'diff':>7} {'credit':>7}")
    for mode in args.modes:
        for corner in ("slow", "fast"):
            full, full_problem = results[f"full_{mode}_{corner}"]
            model, model_problem = results[f"model_{mode}_{corner}"]
            name = f"model {mode} {corner}"
            if full is None or model is None:
                report.check(name, False, full_problem or model_problem)
                if forwarded_plan[mode]:
                    report.check(f"forwarded clock {mode} {corner}", False, full_problem or model_problem)
                continue
            worst, missing, optimistic = 0.0, [], []
            for port in plan[mode]:
                for side, label in (("max", "setup"), ("min", "hold")):
                    layout_slack = full["slacks"].get((port, side, "0"))
                    credited_slack = full["slacks"].get((port, side, "1"))
                    model_slack = model["slacks"].get((port, side, "1"))
                    if layout_slack is None or credited_slack is None or model_slack is None:
                        missing.append(f"{port} {label}")
                        continue
                    difference = model_slack - layout_slack
                    worst = max(worst, abs(difference))
                    if model_slack - credited_slack > TOLERANCE:
                        optimistic.append(f"{port} {label}")
                    print(f"{mode:6} {corner:6} {port:14} {label:6} {layout_slack:8.3f} {model_slack:8.3f} "
                          f"{difference:+7.3f} {credited_slack - layout_slack:7.3f}")
            enough = len(plan[mode]) >= 2 and not missing
            report.check(name, enough and worst <= TOLERANCE and not optimistic,
                         f"{len(plan[mode])} ports, largest difference {worst * 1000:.0f} ps against {TOLERANCE * 1000:.0f} ps"
                         + (f", no path: {listed(missing)}" if missing else "")
                         + (f", above the layout's credited slack: {listed(optimistic)}" if optimistic else "")
                         + ("" if len(plan[mode]) >= 2 else ", fewer than two ports with a budget"))

            # forwarded clock at its pin
            for clock in forwarded_plan[mode]:
                worst, missing, figures = 0.0, [], []
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        layout_arrival = full["arrivals"].get((clock, edge, side))
                        model_arrival = model["arrivals"].get((clock, edge, side))
                        if layout_arrival is None or model_arrival is None:
                            missing.append(f"{edge} {side}")
                            continue
                        worst = max(worst, abs(model_arrival - layout_arrival))
                        figures.append(f"{edge} {side} {layout_arrival:.3f}/{model_arrival:.3f}")
                report.check(f"forwarded clock {mode} {corner}", not missing and worst <= TOLERANCE,
                             f"{clock} at its pin, layout/model ns: {', '.join(figures)}, largest difference "
                             f"{worst * 1000:.0f} ps against {TOLERANCE * 1000:.0f} ps"
                             + (f", no arrival: {listed(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off abstract, LVS netlist and timing models.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layout", required=True, help="the final DEF that the views were written from")
    parser.add_argument("--lefs", nargs="+", required=True, help="the kit's LEFs, for the cells' pins")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--edits", help="faults that make a bad abstract, netlist or model for the check's own case")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    edits = read_edits(args.edits)
    report = Report()
    ports = check_abstract(args, edits, report)
    check_lvs_netlist(args, edits, report)
    check_timing(args, ports, edits, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
