#!/usr/bin/env python3
import argparse
import re
import sys

BALANCE_LIMIT = 5.0   # percent, longest over shortest


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the stitching report")
    parser.add_argument("--log", required=True, help="the simulation log")
    args = parser.parse_args()

    stitched = {}
    try:
        for line in open(args.chains):
            if match := re.match(r"chain (\d+) length (\d+) ", line):
                stitched[int(match.group(1))] = int(match.group(2))
            elif not re.match(r"lockups \d+$", line.strip()):
                fail(f"{args.chains}: line not understood: {line.strip()}")
        log = open(args.log).read()
    except OSError as error:
        fail(str(error))
    if len(stitched) != 8:
        fail(f"{args.chains}: {len(stitched)} chains, 8 expected")
    lockups = re.search(r"lockups (\d+)", open(args.chains).read())

    measured = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)$", log, re.M)}
    broken = [int(chain) for chain in re.findall(r"^chain (\d+) broken", log, re.M)]
    if "SCAN SIM DONE" not in log and "SCAN SIM FAIL" not in log:
        fail(f"{args.log}: the simulation did not finish")

    errors = []
    print(f"{'chain':>5}  {'stitched':>8}  {'shifted':>8}")
    for chain in range(8):
        shifted = measured.get(chain)
        print(f"{chain:>5}  {stitched[chain]:>8}  {shifted if shifted is not None else 'broken':>8}")
        if chain in broken or shifted is None:
            errors.append(f"chain {chain} passes no pattern")
        elif shifted != stitched[chain]:
            errors.append(f"chain {chain} shifts {shifted} bits, stitched {stitched[chain]}")

    lengths = [measured.get(chain, stitched[chain]) for chain in range(8)]
    balance = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    if balance > BALANCE_LIMIT:
        errors.append(f"balance {balance:.2f}% over {BALANCE_LIMIT}%")
    figures = (f"8 chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"balance {balance:.2f}% (limit {BALANCE_LIMIT}%), lockup latches {lockups.group(1) if lockups else '?'}")
    if errors:
        for error in errors:
            print(f"  {error}")
        fail(figures)
    print(f"SCAN PASS  {figures}")


if __name__ == "__main__":
    main()
