#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
SKIPPED_CELLS = re.compile(r"^sg13g2_(fill|decap|antennanp)")
DEFAULTS = {"PDK_ROOT": "/opt/pdk", "FLOW_HOME": "/opt/orfs/flow"}


# SETTINGS
def read_settings(path, values=None):
    values = dict(values or {})
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not found:
            continue
        name, value = found.groups()
        value = value.strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), DEFAULTS.get(m.group(1), "")), value)
        value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
        values[name] = value
    part = os.environ.get("DLM_PART", "dlm")
    if part != "dlm" and not path.endswith(f"part_{part}.tcl"):
        values.update(read_settings(os.path.join(os.path.dirname(path), f"part_{part}.tcl"), values))
    return values


def numbers(text):
    return [float(word) for word in text.split()]


def pairs(text):
    words = text.split()
    return dict(zip(words[0::2], words[1::2]))


# LEF AND DEF
def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"unit": unit, "die": die, "components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(v) for v in row.groups())
        layout["rows"].append((x / unit, y / unit, (x + count * step) / unit))

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S).group(1)
    for item in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name] = (master, status, float(x) / unit, float(y) / unit, orient)

    for item in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        if name and place and layer:
            x, y = (float(v) / unit for v in place.groups())
            box = [float(v) / unit for v in layer.groups()[1:]]
            layout["pins"][name.group(1).replace("\\", "")] = (layer.group(1), x, y, [x + box[0], y + box[1], x + box[2], y + box[3]])

    for item in section("NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", item)
        if name:
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            layout["nets"][name.group(1)] = ends
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item):
                layout["special"].append((layer, None, name.group(1), "signal"))

    if re.search(r"^SPECIALNETS", text, re.M):
        for item in section("SPECIALNETS").split(";"):
            net = re.search(r"-\s+(\S+)", item)
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*?)(?=\s+NEW|\s*$)", item, re.S):
                points = [(float(a) if a != "*" else None, float(b) if b != "*" else None)
                          for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", shape)]
                if len(points) >= 2 and None not in points[0] + points[1]:
                    half = float(width) / 2
                    (x0, y0), (x1, y1) = points[0], points[1] if points[1][0] is not None else points[0]
                    box = [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]
                    layout["special"].append((layer, [v / unit for v in box], net.group(1) if net else "", "supply"))
                elif points and None not in points[0]:
                    x, y = points[0]
                    layout["special"].append((layer, [x / unit, y / unit, x / unit, y / unit], net.group(1) if net else "", "via"))

    if re.search(r"^BLOCKAGES", text, re.M):
        for item in section("BLOCKAGES").split(";"):
            kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", item)
            rect = re.search(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
            if kind and rect:
                soft = "+ SOFT" in item
                layout["blockages"].append((kind.group(2) or "placement", soft, [float(v) / unit for v in rect.groups()]))
    return layout


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def expand(words):
    pins = []
    for word in words:
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
        if bus:
            base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            pins += [f"{base}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            pins.append(word)
    return pins


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        self.failures += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--start", help="DEF of the first floorplan with scan flops, for the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = settings["kit"]
    lefs = [settings["cell_lef"]] + [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in settings["macro_cells"].split()]
    sizes = read_sizes(lefs)
    layout = read_def(args.def_file)
    report = Report()

    die = layout["die"]
    margin_x, margin_y = numbers(settings["core_margin"])
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    keepout_w, keepout_h = numbers(settings["keepout_size"])
    middle = (die[0] + die[2]) / 2
    keepout = [middle - keepout_w / 2, die[1], middle + keepout_w / 2, die[1] + keepout_h]
    components = layout["components"]

    def box_of(name):
        master, _, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    # OUTLINE AND UTILIZATION
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("aspect", abs(width / height - 1.6) <= 0.02, f"core {width:.1f} x {height:.1f} um, {width / height:.3f}:1, long side east-west")
    macros = [name for name, item in components.items() if item[0].startswith("RM_IHPSG13_")]
    # The target sizes the core for the design's logic, so the spare groups
    # are left out of it and given apart.
    cells = [name for name, item in components.items() if name not in macros and not SKIPPED_CELLS.match(item[0])]
    spares = [name for name in cells if name.startswith("spare_")]
    cells = [name for name in cells if not name.startswith("spare_")]
    macro_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in macros)
    cell_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in cells)
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    free = width * height - keepout_w * (keepout_h - margin_y)
    utilization = (cell_area + macro_area) / free
    target, tolerance = float(settings["utilization"]), float(settings["utilization_tolerance"])
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{100 * utilization:.1f}% of core minus keep-out (target {100 * target:.0f} +- {100 * tolerance:.0f}), "
                 f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2; spares {spare_area:.0f} um2 "
                 f"({100 * spare_area / free:.1f}%) apart")

    # The outline's own rule: the first floorplan's cells with their scan
    # flops, before any repair or tie cell.
    if args.start:
        text = open(args.start).read()
        unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = (float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
        start_free = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y) - keepout_w * (keepout_h - margin_y)
        start = re.findall(r"^\s*-\s+\S+\s+(\S+)", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1), re.M)
        area = lambda master: sizes[master][0] * sizes[master][1]
        start_cells = sum(area(master) for master in start if not master.startswith("RM_IHPSG13_") and not SKIPPED_CELLS.match(master))
        start_macros = sum(area(master) for master in start if master.startswith("RM_IHPSG13_"))
        starting = (start_cells + start_macros) / start_free
        tolerance = float(settings["outline_tolerance"])
        report.check("starting utilization", abs(starting - target) <= tolerance,
                     f"{100 * starting:.2f}% of core minus keep-out at the first floorplan (target {100 * target:.1f} +- "
                     f"{100 * tolerance:.1f}), cells with scan {start_cells:.0f} um2, macros {start_macros:.0f} um2, "
                     f"die {x1 - x0:.2f} x {y1 - y0:.2f} um ({(x1 - x0) * (y1 - y0):.0f} um2)")

    # KEEP-OUT
    inside = [name for name in components if overlap(box_of(name), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} instances in {keepout}" + (f", such as {inside[0]}" if inside else ""))
    shapes = [item for item in layout["special"] if item[1] and overlap(item[1], keepout)]
    report.check("keep-out grid", not shapes, f"{len(shapes)} supply shapes" + (f", such as {shapes[0][2]} on {shapes[0][0]}" if shapes else ""))
    rows = [row for row in layout["rows"] if overlap([row[0], row[1], row[2], row[1] + 1.0], keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows")
    pins = [name for name, pin in layout["pins"].items() if overlap(pin[3], keepout)]
    report.check("keep-out pins", not pins, f"{len(pins)} pins")
    routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    blocked = {layer for layer, soft, rect in layout["blockages"] if layer in routing_layers and rect[0] <= keepout[0] and rect[2] >= keepout[2] and rect[3] >= keepout[3]}
    placement = any(layer == "placement" and not soft and rect[0] <= keepout[0] and rect[2] >= keepout[2] for layer, soft, rect in layout["blockages"])
    report.check("keep-out blockages", blocked == set(routing_layers) and placement,
                 f"routing blocked on {len(blocked)} of {len(routing_layers)} layers, placement {'blocked' if placement else 'open'}")

    # PINS
    layers = pairs(settings["pin_layers"])
    order = defaultdict(list)
    for line in open(args.pins):
        words = line.split()
        if words and not words[0].startswith("#"):
            order[words[0]] += expand(words[1:])
    placed = layout["pins"]
    listed = [pin for edge in order.values() for pin in edge]
    missing = sorted(set(placed) - set(listed) - {"VDD", "VSS"})
    report.check("pin list", not missing and all(pin in placed for pin in listed),
                 f"{len(listed)} pins listed, {len(missing)} ports not listed" + (f", such as {missing[0]}" if missing else ""))
    for edge, names in order.items():
        found = [placed[name] for name in names if name in placed]
        if edge == "west":
            side = all(abs(pin[1] - die[0]) < 1.0 for pin in found)
            ordered = all(a[2] > b[2] for a, b in zip(found, found[1:]))
        elif edge == "east":
            side = all(abs(pin[1] - die[2]) < 1.0 for pin in found)
            ordered = all(a[2] > b[2] for a, b in zip(found, found[1:]))
        else:
            side = all(abs(pin[2] - die[3]) < 1.0 for pin in found)
            ordered = all(a[1] < b[1] for a, b in zip(found, found[1:]))
        on_layer = all(pin[0] == layers[edge] for pin in found)
        report.check(f"pins {edge}", side and ordered and on_layer,
                     f"{len(found)} pins, {'on the edge' if side else 'off the edge'}, {'in order' if ordered else 'out of order'}, "
                     f"{'all' if on_layer else 'not all'} on {layers[edge]}")

    # MACROS
    def macros_of(prefix):
        return sorted(name for name in macros if name.replace("\\", "").startswith(prefix))

    banks = macros_of("u_pending.")
    histograms = macros_of("u_hist_latency.") + macros_of("u_hist_jitter.")
    statistics = macros_of("u_stats.")
    report.check("macro count", len(banks) == 4 and len(histograms) == 2 and len(statistics) == 2 and len(macros) == 8,
                 f"{len(banks)} pending banks, {len(histograms)} histograms, {len(statistics)} statistics, {len(macros)} in all")
    fixed = [name for name in macros if components[name][1] not in ("FIXED", "FIRM", "COVER")]
    report.check("macros fixed", not fixed, f"{len(fixed)} macros not fixed")
    channel, gap = float(settings["bank_channel"]), float(settings["macro_gap"])
    if len(banks) == 4:
        lower = [name for name in banks if abs(box_of(name)[1] - core[1]) < 0.01]
        upper = [name for name in banks if name not in lower]
        report.check("pending orientation", len(lower) == 2 and all(ORIENT[components[name][4]] == "MX" for name in lower)
                     and all(ORIENT[components[name][4]] == "R0" for name in upper),
                     "lower banks flush south and flipped (pins north), upper banks pins south")
        pairs_ok = True
        for low in lower:
            above = [name for name in upper if abs(box_of(name)[0] - box_of(low)[0]) < 0.01]
            pairs_ok &= len(above) == 1 and abs(box_of(above[0])[1] - box_of(low)[3] - channel) < 0.01
        report.check("pending pairs", pairs_ok, f"each pair stacked around a {channel:.0f} um channel")
        west = max(box_of(name)[2] for name in banks if box_of(name)[2] <= middle)
        east = min(box_of(name)[0] for name in banks if box_of(name)[0] >= middle)
        report.check("pending around keep-out", keepout[0] - west >= gap - 0.01 and east - keepout[2] >= gap - 0.01,
                     f"{keepout[0] - west:.1f} um west and {east - keepout[2]:.1f} um east of the keep-out")
    if len(histograms) == 2 and len(statistics) == 2:
        hist_ok = all(abs(box_of(name)[3] - core[3]) < 0.01 and ORIENT[components[name][4]] == "R0" for name in histograms)
        hist_ok &= any(abs(box_of(name)[2] - core[2]) < 0.01 for name in histograms)
        report.check("histograms", hist_ok, "along the north edge, flush east, pins south")
        top = min(box_of(name)[1] for name in histograms)
        stats_ok = all(ORIENT[components[name][4]] == "MX" and abs(top - box_of(name)[3] - float(settings["row_channel"])) < 0.01 for name in statistics)
        stats_ok &= any(abs(box_of(name)[2] - core[2]) < 0.01 for name in statistics)
        report.check("statistics", stats_ok, f"below the histograms across a {float(settings['row_channel']):.0f} um channel, flush east, pins north")

    narrow = []
    obstacles = [(name, box_of(name)) for name in macros] + [("keep-out", keepout)]
    for index, (name, box) in enumerate(obstacles):
        for other, that in obstacles[index + 1:]:
            if box[0] < that[2] and that[0] < box[2]:
                space = max(that[1] - box[3], box[1] - that[3])
            elif box[1] < that[3] and that[1] < box[3]:
                space = max(that[0] - box[2], box[0] - that[2])
            else:
                continue
            if 0 <= space < gap - 0.01 or space < 0:
                narrow.append(f"{name} to {other} {space:.1f} um")
    report.check("macro channels", not narrow, f"every channel at least {gap:.0f} um" if not narrow else "; ".join(narrow[:3]))

    # ROUTING LAYERS
    signal = settings["signal_layers"].split()
    supply = settings["supply_layers"].split()
    report.check("layer settings", signal == ["Metal1", "Metal5"] and supply == ["Metal1", "Metal5", "TopMetal1"],
                 f"signals {'-'.join(signal)}, supplies {' '.join(supply)}")
    allowed_signal = routing_layers[routing_layers.index(signal[0]):routing_layers.index(signal[1]) + 1]
    stray = sorted({layer for layer, _, _, kind in layout["special"] if kind == "supply" and layer in routing_layers and layer not in supply})
    stray += sorted({layer for layer, _, _, kind in layout["special"] if layer == "TopMetal2"})
    stray += sorted({layer for layer, _, _, kind in layout["special"] if kind == "signal" and layer not in allowed_signal})
    stray += sorted({pin[0] for pin in placed.values() if pin[0] not in allowed_signal + supply})
    report.check("routing layers", not stray, f"supply wires on {' '.join(supply)}, nothing on TopMetal2, signals within {'-'.join(signal)}"
                 if not stray else f"shapes on {stray}")

    # SCAN CHAINS
    # Each chain is followed from its scan_in pin, through repair buffers and
    # lockup latches, from scan flop to scan flop, to its scan_out pin.
    nets = layout["nets"]
    drives, loads = {}, defaultdict(list)
    for name, ends in nets.items():
        for inst, pin in ends:
            inst = inst.replace("\\", "")
            drives[(inst, pin.replace("\\", ""))] = name
            loads[name].append((inst, pin.replace("\\", "")))
    master_of = {name.replace("\\", ""): item[0] for name, item in components.items()}
    passing = re.compile(r"^sg13g2_(buf|inv|dlygate)")

    def next_stops(net):
        stops, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                master = master_of.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append((inst, pin))
                elif pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq")):
                    stops.append((inst, pin))
                elif passing.match(master) and pin == "A":
                    output = drives.get((inst, "X")) or drives.get((inst, "Y"))
                    if output:
                        waiting.append(output)
        return stops

    lengths, bad_ends, broken = [], [], []
    for index in range(int(settings["scan_chains"])):
        net = drives.get(("PIN", f"scan_in[{index}]"))
        length, last = 0, None
        while net:
            stops = next_stops(net)
            if len(stops) != 1:
                broken.append(f"chain {index} after {last}: {len(stops)} successors")
                length = 0
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {pin}")
                    length = 0
                break
            if pin == "SCD":
                length += 1
                last = inst
            net = drives.get((inst, "Q"))
        lengths.append(length)
        if last and "stage1" in last:
            bad_ends.append(last)
    balanced = min(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) <= float(settings["chain_balance"])
    report.check("scan chains", len(lengths) == int(settings["scan_chains"]) and balanced and not bad_ends and not broken,
                 f"lengths {lengths}" + (f", ends on a synchronizer's first stage: {bad_ends}" if bad_ends else "")
                 + (f", broken: {broken[:2]}" if broken else ""))
    # Free spare flops, whose clock sits on a spare tie net, stay off the
    # chains; a spare flop put to use counts as a design flop.
    def counted(name):
        clock = drives.get((name.replace("\\", ""), "CLK"), "")
        return not name.startswith("spare_") or not clock.startswith("spare_")

    flops = sum(1 for name, item in components.items() if SCAN_FLOP.match(item[0]) and counted(name))
    report.check("scan coverage", sum(lengths) == flops, f"{sum(lengths)} of {flops} scan flops on chains")

    # SRAM DELAY PINS
    netlist = open(args.netlist).read()
    high = set(re.findall(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)", netlist))
    loose = []
    dly_pins = 0
    for cell, body in re.findall(r"(RM_IHPSG13_\w+)\s+\S+\s*\((.*?)\);", netlist, re.S):
        for pin, net in re.findall(r"\.([AB]_DLY)\(([^)]*)\)", body):
            dly_pins += 1
            net = net.strip()
            if net not in high and net != "1'b1":
                loose.append(f"{pin} on {net or 'nothing'}")
    report.check("SRAM DLY pins", dly_pins >= 12 and not loose, f"{dly_pins} DLY pins" + (f", not tied high: {loose[:3]}" if loose else ", all tied high"))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
