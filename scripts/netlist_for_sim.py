#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+ |\w+)(\s*\()")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
KEYWORDS = ("module", "wire", "input", "output", "inout", "assign", "endmodule")


def fail(message):
    sys.exit(f"FAIL  {message}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|1'b[01]", name):
        return name
    return f"\\{name} "


# instances as [name, first line, last line, {pin: net}]
def read_blocks(lines):
    blocks = []
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if current is None and match and match.group(2) not in KEYWORDS:
            current = [match.group(4).strip().lstrip("\\"), number, number, {}]
        if current is not None:
            for pin, net in PIN.findall(line):
                current[3][pin] = net.strip().lstrip("\\")
            if line.rstrip().endswith(");"):
                current[2] = number
                blocks.append(current)
                current = None
    return blocks


def first_flops(path):
    firsts = {}
    for line in open(path):
        if match := re.match(r"chain (\d+) length \d+ first (\S+) ", line):
            firsts[int(match.group(1))] = match.group(2).replace("\\", "")
    return firsts


# EDITS
# bypass CHAIN: the flop after the chain's first takes the first one's scan
#   data, so the chain loses a flop.
# undrive NET: the cell output on NET is cut, so the net floats.
# connect INSTANCE PIN NET: the pin moves to NET, which may be 1'b0 or 1'b1.
def plan_edits(path, blocks, chains):
    by_name = {block[0]: block for block in blocks}
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "bypass" and len(fields) == 2:
            if chains is None:
                fail(f"{path}:{number}: bypass needs --chains")
            first = by_name.get(first_flops(chains).get(int(fields[1]), ""))
            if first is None:
                fail(f"{path}:{number}: first flop of chain {fields[1]} not in the netlist")
            after = [block for block in blocks if block[3].get("SCD") == first[3]["Q"]]
            if len(after) != 1:
                fail(f"{path}:{number}: {len(after)} flops take scan data from {first[0]}")
            edits.append((after[0], "SCD", first[3]["SCD"]))
        elif fields[0] == "undrive" and len(fields) == 2:
            drivers = [(block, pin) for block in blocks for pin, net in block[3].items()
                       if net == fields[1] and pin in ("X", "Y", "Q", "L_HI", "L_LO")]
            if len(drivers) != 1:
                fail(f"{path}:{number}: {len(drivers)} drivers of {fields[1]}")
            block, pin = drivers[0]
            edits.append((block, pin, f"{fields[1]}_cut"))
        elif fields[0] == "connect" and len(fields) == 4:
            block = by_name.get(fields[1])
            if block is None or fields[2] not in block[3]:
                fail(f"{path}:{number}: no pin {fields[2]} on {fields[1]}")
            edits.append((block, fields[2], fields[3]))
        else:
            fail(f"{path}:{number}: not an edit: {line.strip()}")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--edits", help="changes that make a bad netlist for a check's own case")
    parser.add_argument("--chains", help="the stitching report, for bypass")
    args = parser.parse_args()
    try:
        lines = open(args.netlist).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"netlist: {error}")

    blocks = read_blocks(lines)
    edits = plan_edits(args.edits, blocks, args.chains) if args.edits else []
    for block, pin, net in edits:
        for number in range(block[1], block[2] + 1):
            lines[number] = re.sub(rf"\.{pin}\((?:\\\S+ |[^()]*)\)", f".{pin}({verilog_name(net)})", lines[number])
        print(f"edit: {block[0]} {pin} now on {net}")

    with open(args.copy, "w") as out:
        out.writelines(lines)
    print(f"{args.copy}: {len(blocks)} instances, {len(edits)} pins changed")


if __name__ == "__main__":
    main()
