#!/usr/bin/env python3
"""List the nets whose pins or wires differ between two DEFs of one design.

Each regular net of the NETS section is compared by its pin list and by its
routed shapes, in the order that the DEF writes them. A net in one DEF only
is listed too. Names are written without DEF escapes, one a line, sorted.
The script fails if either DEF has no NETS section or a net whose
statement does not end.
"""
import argparse
import sys


def read_nets(path):
    nets = {}
    in_nets = False
    name = None
    pins = []
    wires = []
    section = False
    for line in open(path):
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = section = True
            continue
        if text.startswith("END NETS"):
            if name is not None:
                raise SystemExit(f"FAIL  {path}: net {name} does not end before END NETS")
            in_nets = False
            continue
        if not in_nets or not text:
            continue
        if name is None:
            if not text.startswith("- "):
                raise SystemExit(f"FAIL  {path}: line does not start a net: {text[:80]}")
            words = text.split()
            name = words[1]
            pins = []
            wires = []
            text = " ".join(words[2:])
        if text.startswith("+ ROUTED") or text.startswith("NEW") or wires and not text.startswith("+"):
            wires.append(text.rstrip(";").strip())
        else:
            pins.append(text.rstrip(";").strip())
        if line.rstrip().endswith(";"):
            nets[name.replace("\\", "")] = (" ".join(pins), "\n".join(wires))
            name = None
    if not section:
        raise SystemExit(f"FAIL  {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in changed:
        print(name)
    print(f"{len(changed)} of {len(after)} nets differ", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
