#!/usr/bin/env python3
"""Where the registers and the clock tree spend power, from a sign-off power run.

Reads the final netlist, the activity that the sign-off command counted and
its power/instances.tsv, and prints register gating by unit and the clock
tree's power by level and by sink group.
"""
import argparse
import collections
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
GATE = "sg13g2_slgcp"
TRUNK = re.compile(r"^(core_tap_\d+|core_branch_[a-z_]+|tap_root\d*|apb_root\d*|u_clocks\.u_test_\w+_sinks\d*|u_clocks\.divider_loads\d*)$")
ENABLE_SUFFIX = re.compile(r"\$_[A-Z]*DFFE_")


def fail(message):
    sys.exit(f"FAIL  {message}")


def unit_of(instance):
    top = instance.split(".")[0]
    if top.startswith(("g_fifo", "g_tap", "g_coarse_sync")):
        return top.split("[")[0]
    if top.startswith("u_"):
        return top
    return "top level"


def read_netlist(path):
    cells = {}
    with open(path) as text:
        body = text.read()
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        name = match.group(2).lstrip("\\")
        pins = {}
        for connection in pin.finditer(match.group(3)):
            pins[connection.group(1)] = connection.group(2).strip().lstrip("\\")
        cells[name] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def read_activity(path):
    toggles = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            if line.startswith("foreach {objects setter}"):
                break
            match = line_form.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            toggles[name] = (float(match.group(2)), float(match.group(3)))
    if not toggles:
        fail(f"{path}: no activity read")
    return toggles


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final netlist (Verilog)")
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off power run")
    parser.add_argument("instances", help="power/instances.tsv of the same run")
    parser.add_argument("--list", action="store_true",
                        help="also list the ungated registers by name, bits merged")
    parser.add_argument("--idle", type=float, default=0.02,
                        help="Q toggles per clock edge below which a register counts as idle")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    toggles = read_activity(args.activity)
    power = read_power(args.instances)

    # DRIVERS
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = name

    def source_of(net):
        """The gate or root that drives a clock net, and the buffers on the way."""
        chain = []
        while net in driver:
            name = driver[net]
            cell, pins = cells[name]
            if cell.startswith(GATE):
                return name, chain
            if not PASS_THROUGH.match(cell) or "A" not in pins:
                return name, chain
            chain.append(name)
            net = pins["A"]
        return net, chain

    # REGISTERS
    flops = [name for name, (cell, _) in cells.items() if "dfrbp" in cell]
    per_unit = collections.defaultdict(lambda: collections.Counter())
    listed = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    unit_power = collections.defaultdict(float)
    missing = 0
    for name in flops:
        cell, pins = cells[name]
        unit = unit_of(name)
        clock = toggles.get(f"{name}.CLK")
        output = toggles.get(f"{name}.Q")
        if clock is None or output is None:
            missing += 1
            continue
        source, _ = source_of(pins["CLK"])
        gated = source in cells and cells[source][0].startswith(GATE)
        counts = per_unit[unit]
        counts["registers"] += 1
        unit_power[unit] += power.get(name, 0.0)
        if gated:
            counts["gated"] += 1
            continue
        if ENABLE_SUFFIX.search(name):
            counts["hold"] += 1
        rate = output[0] / clock[0] if clock[0] else 0.0
        group = listed[re.sub(r"\[\d+\]", "[]", name.split("$")[0])]
        group[0] += 1
        group[1] += rate < args.idle
        group[2] += power.get(name, 0.0)
        group[3] = max(group[3], rate)
        if rate < args.idle:
            counts["idle"] += 1
            unit_power[unit + " idle"] += power.get(name, 0.0)
    if missing:
        fail(f"{missing} registers without activity at CLK or Q")

    print(f"{'unit':24s} {'regs':>6s} {'gated':>6s} {'ungated':>7s} {'hold':>6s} {'idle':>6s} {'reg mW':>7s} {'idle mW':>7s}")
    totals = collections.Counter()
    for unit in sorted(per_unit, key=lambda u: -unit_power[u]):
        counts = per_unit[unit]
        ungated = counts["registers"] - counts["gated"]
        totals.update(counts)
        print(f"{unit:24s} {counts['registers']:6d} {counts['gated']:6d} {ungated:7d} {counts['hold']:6d} "
              f"{counts['idle']:6d} {unit_power[unit] * 1e3:7.3f} {unit_power[unit + ' idle'] * 1e3:7.3f}")
    print(f"{'all':24s} {totals['registers']:6d} {totals['gated']:6d} {totals['registers'] - totals['gated']:7d} "
          f"{totals['hold']:6d} {totals['idle']:6d} "
          f"{sum(v for k, v in unit_power.items() if not k.endswith(' idle')) * 1e3:7.3f} "
          f"{sum(v for k, v in unit_power.items() if k.endswith(' idle')) * 1e3:7.3f}")
    if args.list:
        print(f"{'ungated register':56s} {'bits':>5s} {'idle':>5s} {'mW':>7s} {'max rate':>8s}")
        for name in sorted(listed):
            bits, idle, watts, rate = listed[name]
            print(f"{name:56s} {bits:5d} {idle:5d} {watts * 1e3:7.3f} {rate:8.4f}")
        print()
    print("hold: ungated registers with a load enable (a feedback multiplexer)")
    print(f"idle: ungated registers whose output toggles on fewer than {args.idle:.0%} of clock edges")
    print()

    # CLOCK TREE
    # Each tree cell is traced up to the trunk point that feeds it (a core
    # tap or branch, the tap or APB root, a mux input buffer), through any
    # clock gate on the way. Its level counts the cells between.
    def trunk_of(name):
        level = 0
        gated = False
        while True:
            cell, pins = cells[name]
            if TRUNK.match(name):
                return name, level, gated
            if cell.startswith(GATE):
                gated = True
                net = pins["CLK"]
            elif PASS_THROUGH.match(cell) and "A" in pins:
                net = pins["A"]
            else:
                return "mux or divider", level, gated
            if net not in driver:
                return net, level, gated
            name = driver[net]
            level += 1

    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, pins) in cells.items():
        if not (PASS_THROUGH.match(cell) or cell.startswith(GATE)):
            continue
        net = pins.get("X", pins.get("Y", pins.get("GCLK")))
        loads = toggles.get(f"{name}.A", toggles.get(f"{name}.CLK"))
        if net is None or loads is None:
            continue
        if not (name.startswith(("clkbuf", "clkload", "core_")) or TRUNK.match(name) or cell.startswith(GATE)
                or "_split" in name or "_delay" in name):
            continue
        root, level, gated = trunk_of(name)
        if TRUNK.match(name) or "_delay" in name or name.startswith("core_trunk"):
            root, level = "trunk (roots, spine and balance delays)", 0
        kind = "gate" if cell.startswith(GATE) else "behind a gate" if gated else "ungated"
        tree[(root, kind, level)][0] += 1
        tree[(root, kind, level)][1] += power.get(name, 0.0)

    print(f"{'clock tree, by trunk point':40s} {'kind':14s} {'cells':>6s} {'mW':>7s}")
    roots = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    by_level = collections.defaultdict(lambda: [0, 0.0])
    for (root, kind, level), (count, watts) in tree.items():
        roots[re.sub(r"\d+", "N", root)][kind][0] += count
        roots[re.sub(r"\d+", "N", root)][kind][1] += watts
        by_level[(kind, level)][0] += count
        by_level[(kind, level)][1] += watts
    for root in sorted(roots):
        for kind in sorted(roots[root]):
            count, watts = roots[root][kind]
            print(f"{root:40s} {kind:14s} {count:6d} {watts * 1e3:7.3f}")
    print()
    print(f"{'clock tree, by level below the trunk':40s} {'kind':14s} {'cells':>6s} {'mW':>7s}")
    for kind, level in sorted(by_level):
        count, watts = by_level[(kind, level)]
        print(f"{'level ' + str(level):40s} {kind:14s} {count:6d} {watts * 1e3:7.3f}")

if __name__ == "__main__":
    main()
