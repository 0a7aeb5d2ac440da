#!/usr/bin/env python3
"""Tie off the reset of the flip-flop behind an output of a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
OUTPUT_PINS = ("Q", "X", "Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Index every cell by the net on its output
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin]] = (match, pins)

    # Walk back through buffers to the flip-flop
    net = arguments.port
    for _ in range(16):
        if net not in driver:
            print(f"cut_reset: no cell drives {net}", file=sys.stderr)
            return 1
        match, pins = driver[net]
        master = match.group(2)
        if "RESET_B" in pins:
            break
        if not master.startswith(BUFFERS) or "A" not in pins:
            print(f"cut_reset: {net} comes from {master}, not from a flip-flop with a reset", file=sys.stderr)
            return 1
        net = pins["A"]
    else:
        print(f"cut_reset: no flip-flop behind {arguments.port}", file=sys.stderr)
        return 1

    body = re.sub(r"\.RESET_B\s*\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", match.group(0), count=1)
    text = text[:match.start()] + body + text[match.end():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"cut_reset: tied RESET_B of {match.group(3).strip()} ({master}) high in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
