#!/usr/bin/env python3
"""Give the spare flip-flops of a metal-only change the names of the registers they stand for"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--change", required=True, help="change file, whose register gates name their register")
    parser.add_argument("--spares", required=True, help="spares_used.txt of the stage")
    args = parser.parse_args()

    registers = {}
    for line in open(args.change):
        match = re.match(r"^gate (\S+) .*# register (\S+)\s*$", line)
        if match:
            registers[match.group(1)] = match.group(2)
    spares = {}
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        gate, spare, _ = line.split()
        spares[gate] = spare
    if not registers:
        sys.exit(f"spare names: {args.change} names no register")

    text = open(args.netlist).read()
    for gate, register in sorted(registers.items()):
        if gate not in spares:
            sys.exit(f"spare names: gate {gate} has no spare in {args.spares}")
        pattern = re.compile(rf"(\n\s*sg13g2_\w+\s+){re.escape(spares[gate])}(\s*\()")
        text, count = pattern.subn(lambda m: f"{m.group(1)}\\{register.replace(chr(92), '')} {m.group(2)}", text)
        if count != 1:
            sys.exit(f"spare names: spare {spares[gate]} stands {count} times in {args.netlist}")
        print(f"spare names: {spares[gate]} is {register}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
