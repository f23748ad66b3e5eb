#!/usr/bin/env python3
"""Compare the endpoint slacks of two layouts, scene by scene.

Each scene is a file NAME.txt in both folders, written by
scripts/endpoint_slack.tcl: one line per endpoint, slack in ns and the
endpoint. The after folder may hold NAME.txt.through, the endpoints in the
fan-out of the changed nets, whose paths go through the change.

The comparison fails when a file is missing or empty, when a line does not
parse, when an endpoint outside the change exists in one layout only, or
when the slack of an endpoint outside the change moves by more than the
limit. Endpoints through the change are listed with both slacks and never
fail the comparison.
"""
import argparse
import os
import re
import sys

LINE = re.compile(r"^(-?[0-9]+(?:\.[0-9]+)?)\s+(\S+)$")


def read_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  no file {path}")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"FAIL  {path}:{number} does not parse: {line!r}")
        # An endpoint of several path groups is listed once a group; it
        # counts at its worst.
        slack, endpoint = float(match.group(1)), match.group(2)
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise SystemExit(f"FAIL  {path} holds no endpoint")
    return slacks


def read_through(path):
    if not os.path.isfile(path):
        return set()
    return {line.strip() for line in open(path) if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the base layout's slack files")
    parser.add_argument("--after", required=True, help="folder of the changed layout's slack files")
    parser.add_argument("--scenes", required=True, nargs="+", help="file names without .txt")
    parser.add_argument("--limit", type=float, default=0.020, help="largest change in ns outside the change")
    parser.add_argument("--worst-only", action="store_true",
                        help="judge only each scene's worst slack against the limit; endpoints are listed, not judged")
    args = parser.parse_args()

    failed = False
    rows = []
    listed = []
    for scene in args.scenes:
        before = read_slacks(os.path.join(args.before, scene + ".txt"))
        after = read_slacks(os.path.join(args.after, scene + ".txt"))
        through = read_through(os.path.join(args.after, scene + ".txt.through"))
        only = sorted((set(before) ^ set(after)) - through)
        if only:
            failed = True
            print(f"FAIL  {scene}: {len(only)} endpoints outside the change in one layout only, first {only[0]}")
        worst_change = 0.0
        worst_endpoint = "-"
        over = 0
        for endpoint in sorted(set(before) & set(after)):
            change = after[endpoint] - before[endpoint]
            if endpoint in through:
                if abs(change) > args.limit:
                    listed.append((scene, endpoint, before[endpoint], after[endpoint]))
                continue
            if abs(change) > abs(worst_change):
                worst_change, worst_endpoint = change, endpoint
            if abs(change) > args.limit:
                over += 1
                if not args.worst_only:
                    failed = True
                    print(f"FAIL  {scene}: {endpoint} {before[endpoint]:.4f} -> {after[endpoint]:.4f} ns")
        if args.worst_only:
            worst = min(after.values()) - min(before.values())
            if abs(worst) > args.limit:
                failed = True
                print(f"FAIL  {scene}: worst slack {min(before.values()):.4f} -> {min(after.values()):.4f} ns")
        for endpoint in sorted(through - set(before)):
            if endpoint in after:
                listed.append((scene, endpoint, None, after[endpoint]))
        rows.append((scene, len(before), len(after), len(through), min(before.values()), min(after.values()),
                     worst_change, worst_endpoint, over))

    print(f"{'scene':16} {'before':>7} {'after':>7} {'through':>7} {'worst before':>12} {'worst after':>11}"
          f" {'largest change outside':>22} {'over':>5}  endpoint")
    for scene, nb, na, nt, wb, wa, change, endpoint, over in rows:
        print(f"{scene:16} {nb:7d} {na:7d} {nt:7d} {wb:12.4f} {wa:11.4f} {change:+22.4f} {over:5d}  {endpoint}")
    print(f"endpoints through the change that moved by more than {args.limit * 1000:.0f} ps or are new:")
    for scene, endpoint, before, after in listed:
        shown = "new" if before is None else f"{before:.4f}"
        print(f"  {scene:16} {endpoint}  {shown} -> {after:.4f} ns")
    if not listed:
        print("  none")
    judged = "the worst slack of a scene" if args.worst_only else "an endpoint outside the change"
    if failed:
        print(f"SLACK COMPARE FAIL  {judged} moved by more than {args.limit * 1000:.0f} ps or is in one layout only")
        return 1
    judged = "the worst slack of every scene" if args.worst_only else "every endpoint outside the change"
    print(f"SLACK COMPARE PASS  {judged} within {args.limit * 1000:.0f} ps in {len(rows)} scenes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
