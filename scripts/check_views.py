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
                if words[0] not in ("pin", "obstruct", "model", "arc"):
                    raise SystemExit(f"FAIL  unknown edit in {path}: {line.strip()}")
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
    parser = argparse.ArgumentParser(description="Checks the hand-off abstract and timing models.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--edits", help="faults that make a bad abstract or model for the check's own case")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    edits = read_edits(args.edits)
    report = Report()
    ports = check_abstract(args, edits, report)
    check_timing(args, ports, edits, report)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
