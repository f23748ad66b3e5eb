#!/usr/bin/env python3
import argparse
import collections
import sys


def unit_of(instance):
    top = instance.split(".")[0].split("/")[0]
    if top.startswith("g_fifo") or top.startswith("g_tap"):
        return top.split("[")[0]
    if top.startswith("u_"):
        return top
    if top.startswith("clkbuf") or top.startswith("clkload") or top.startswith("cts"):
        return "clock tree"
    return "top level (buffers, ties, fill)"


def main():
    parser = argparse.ArgumentParser(description="Sums the sign-off power of each instance by unit and memory.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    units = collections.defaultdict(lambda: [0, 0.0])
    memories = []
    total = 0.0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"FAIL  {args.instances}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[column])
            except (IndexError, ValueError):
                sys.exit(f"FAIL  {args.instances}:{number}: unparsed line {line.strip()!r}")
            total += watts
            if fields[1].startswith("RM_IHPSG13"):
                memories.append((fields[0], fields[1], watts))
                continue
            unit = unit_of(fields[0])
            units[unit][0] += 1
            units[unit][1] += watts
    if not units:
        sys.exit(f"FAIL  {args.instances}: no instances")

    # UNITS, memories apart
    print(f"{'unit':36s} {'cells':>7s} {'mW':>8s}")
    for unit, (cells, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:36s} {cells:7d} {watts * 1e3:8.3f}")
    print()
    print(f"{'memory':48s} {'mW':>8s}")
    for instance, cell, watts in sorted(memories):
        print(f"{instance:48s} {watts * 1e3:8.3f}")
    print()
    print(f"total {total * 1e3:.3f} mW, memories {sum(m[2] for m in memories) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
