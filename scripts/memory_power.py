#!/usr/bin/env python3
"""Memory access power that the sign-off timer leaves out, from counted enable states.

The timer weighs each clock-pin energy of a memory by the product of its
enable pins' probabilities, as if they were independent. The wrappers tie
MEN to REN or WEN, so the true state probabilities differ. This script takes
the counts of each port's enable states on its clock edges in a window (the
ACCESS lines of tests/power/memory_access.sv), the kit's typical-corner clock
energies, and writes [power] macro_mw: per memory type, the mean over its
instances of the true power less the timer's.
"""
import argparse
import collections
import os
import re
import sys

CORNER = "typ_1p20V_25C"
PINS = ("MEN", "WEN", "REN")


def fail(message):
    sys.exit(f"FAIL  {message}")


def clock_energies(liberty, port):
    """(condition, energy in pJ) of each internal_power group of the port's clock pin."""
    with open(liberty) as text:
        body = text.read()
    start = body.find(f"pin({port}_CLK)")
    if start < 0:
        fail(f"{liberty}: no pin {port}_CLK")
    depth = 0
    for index in range(body.index("{", start), len(body)):
        depth += {"{": 1, "}": -1}.get(body[index], 0)
        if depth == 0:
            block = body[start:index]
            break
    else:
        fail(f"{liberty}: pin {port}_CLK not closed")
    groups = []
    for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;(.*?)\}\s*\}', block, re.S):
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE]+)\s*\)', match.group(2))
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE]+)\s*\)', match.group(2))
        if not rise:
            fail(f"{liberty}: {port}_CLK condition {match.group(1)!r} without a scalar rise_power")
        literals = []
        for term in match.group(1).split("&"):
            term = term.strip()
            found = re.fullmatch(rf"(!?)\s*{port}_(MEN|WEN|REN)", term)
            if not found:
                fail(f"{liberty}: unparsed condition {match.group(1)!r}")
            literals.append((found.group(2), found.group(1) != "!"))
        energy = float(rise.group(1)) + (float(fall.group(1)) if fall else 0.0)
        groups.append((literals, energy))
    if not groups:
        fail(f"{liberty}: no internal_power on {port}_CLK")
    return groups


def memories_of(netlist):
    """Instance name and type of every memory in a netlist."""
    found = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                found[match.group(2)] = match.group(1)
    if not found:
        fail(f"{netlist}: no memories")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="bench log with the ACCESS lines of one window")
    parser.add_argument("netlist", help="synthesized netlist, for the list of memories")
    parser.add_argument("--window", required=True, help="name of the window, for the output's header")
    parser.add_argument("--prefix", default="dlm_tb.dut.", help="hierarchy above the design in the bench")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    args = parser.parse_args()

    memories = memories_of(args.netlist)

    # COUNTS
    counts = {}
    windows = set()
    line_form = re.compile(r"^ACCESS (\S+)\.u_access_([ab]) (\S+) (\S+)((?: \d+){8})$")
    with open(args.log) as text:
        for line in text:
            if not line.startswith("ACCESS"):
                continue
            match = line_form.match(line.strip())
            if not match:
                fail(f"{args.log}: unparsed line {line.strip()!r}")
            path = match.group(1)
            if not path.startswith(args.prefix):
                fail(f"{args.log}: {path} is not below {args.prefix}")
            instance = path[len(args.prefix):]
            windows.add((float(match.group(3)), float(match.group(4))))
            counts[(instance, match.group(2).upper())] = [int(n) for n in match.group(5).split()]
    if len(windows) != 1:
        fail(f"{args.log}: expected one window, found {sorted(windows)}")
    start, end = windows.pop()
    duration = end - start
    if duration <= 0:
        fail(f"{args.log}: empty window {start} to {end} ns")

    # POWER BY INSTANCE
    rows = []
    by_type = collections.defaultdict(list)
    for instance, kind in sorted(memories.items()):
        liberty = os.path.join(args.liberty_dir, f"{kind}_{CORNER}.lib")
        if not os.path.isfile(liberty):
            fail(f"missing Liberty {liberty}")
        ports = ["A"] if "_1P_" in kind else ["A", "B"]
        timer_mw = true_mw = 0.0
        accesses = 0
        for port in ports:
            states = counts.pop((instance, port), None)
            if states is None:
                fail(f"{args.log}: no counts for {instance} port {port}")
            edges = sum(states)
            if edges == 0:
                fail(f"{args.log}: {instance} port {port} saw no clock edge in the window")
            probability = {}
            for bit, pin in enumerate(PINS):
                probability[pin] = sum(n for state, n in enumerate(states) if state >> (2 - bit) & 1) / edges
            for literals, energy in clock_energies(liberty, port):
                independent = 1.0
                matched = 0
                for state, n in enumerate(states):
                    values = {pin: bool(state >> (2 - bit) & 1) for bit, pin in enumerate(PINS)}
                    if all(values[pin] == level for pin, level in literals):
                        matched += n
                for pin, level in literals:
                    independent *= probability[pin] if level else 1.0 - probability[pin]
                # pJ per edge times edges per ns is mW
                timer_mw += energy * independent * edges / duration
                true_mw += energy * matched / duration
            accesses += sum(n for state, n in enumerate(states) if state >> 2 & 1 and state & 3)
        rows.append((instance, kind, accesses, timer_mw, true_mw))
        by_type[kind].append(true_mw - timer_mw)
    if counts:
        fail(f"{args.log}: counts for ports that the netlist does not hold: {sorted(counts)}")

    # OUTPUT
    print(f"# Generated by scripts/memory_power.py from the workload's {args.window} window, {start:.0f} to {end:.0f} ns.")
    print("# Access energy of each memory that the sign-off timer leaves out, in mW, added to every")
    print("# instance of the type: the mean over its instances of the true power less the timer's.")
    print("#")
    print(f"# {'instance':44s} {'accesses':>9s} {'timer mW':>9s} {'true mW':>9s}")
    for instance, kind, accesses, timer_mw, true_mw in rows:
        print(f"# {instance:44s} {accesses:9d} {timer_mw:9.3f} {true_mw:9.3f}")
    timer_total = sum(row[3] for row in rows)
    true_total = sum(row[4] for row in rows)
    print(f"# {'all':44s} {sum(row[2] for row in rows):9d} {timer_total:9.3f} {true_total:9.3f}")
    print()
    print("[power]")
    for kind in sorted(by_type):
        share = sum(by_type[kind]) / len(by_type[kind])
        print(f"macro_mw.{kind} = {max(share, 0.0):.3f}")


if __name__ == "__main__":
    main()
