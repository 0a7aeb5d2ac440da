#!/usr/bin/env python3
"""Cut the scan input of one flop in a chain of a flat netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    arguments = parser.parse_args()

    # Find the flop at that place of the chain
    instance = None
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[:2] == [str(arguments.chain), str(arguments.position)]:
                instance = fields[2].replace("\\", "")
    if instance is None:
        print(f"cut_scan: chain {arguments.chain} has no position {arguments.position}", file=sys.stderr)
        return 1

    with open(arguments.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + instance) if not re.fullmatch(r"\w+", instance) else re.escape(instance)
    cell = re.compile(r"^\s*sg13g2_\w+\s+" + name + r"\s*\(.*?\);", re.M | re.S)
    match = cell.search(text)
    if match is None:
        print(f"cut_scan: no cell {instance} in {arguments.netlist}", file=sys.stderr)
        return 1

    # Tie its scan input low, so that the bits from the flop before are lost
    body, count = re.subn(r"\.SCD\s*\(\s*[^()]*?\s*\)", ".SCD(1'b0)", match.group(0), count=1)
    if count != 1:
        print(f"cut_scan: {instance} has no SCD pin", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text[:match.start()] + body + text[match.end():])
    print(f"cut_scan: tied SCD of {instance} low in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
