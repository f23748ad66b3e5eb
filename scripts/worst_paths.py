#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not (start or end or slack):
            continue
        if not (start and end and group and slack):
            sys.exit(f"PATHS FAIL  {report}: a path without start, end, group or slack")
        found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1).strip()))
    if not found:
        sys.exit(f"PATHS FAIL  {report}: no paths")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    for mode, corner, kind in (("g", "slow", "setup"), ("x", "slow", "setup"),
                               ("g", "fast", "hold"), ("x", "fast", "hold"), ("shift", "fast", "hold")):
        reports = glob.glob(os.path.join(args.timing, mode, f"{corner}_*", f"{kind}.rpt"))
        if len(reports) != 1:
            sys.exit(f"PATHS FAIL  no single {kind} report of {mode} at {corner} in {args.timing}")
        print(f"{kind} {mode} {corner}")
        for slack, start, end, group in paths(reports[0])[:args.count]:
            print(f"  {slack:+.3f}  {group:<14} {start} -> {end}")


if __name__ == "__main__":
    main()
