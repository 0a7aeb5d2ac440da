#!/usr/bin/env python3
# Supply grid current density
import argparse
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


def fail(message):
    print(f"grid current: FAIL: {message}")
    sys.exit(1)


def read_layers(lef):
    """Return the layers in stack order as (name, type, minimum width, DC current limit in mA per um or per cut)."""
    layers = []
    current = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                current = {"name": words[1], "type": None, "width": None, "limit": None}
                layers.append(current)
            elif current is None:
                continue
            elif words[0] == "TYPE" and len(words) >= 2:
                current["type"] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and len(words) >= 2 and current["width"] is None:
                current["width"] = float(words[1].rstrip(";"))
            elif words[0] == "DCCURRENTDENSITY":
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line.strip())
                if not match:
                    fail(f"cannot read '{line.strip()}' in {lef}")
                current["limit"] = float(match.group(1))
            elif words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
                current = None
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def segment_limit(layers, first, second):
    """Limit of a wire on one layer (at its narrowest width) or of one cut between two layers, in amperes."""
    names = [layer["name"] for layer in layers]
    for name in (first, second):
        if name not in names:
            fail(f"layer {name} is not in the technology LEF")
    low, high = sorted((names.index(first), names.index(second)))
    if low == high:
        layer = layers[low]
        if layer["type"] != "ROUTING" or layer["limit"] is None or layer["width"] is None:
            fail(f"layer {first} has no width or current limit")
        return layer["limit"] * layer["width"] * 1e-3, first
    cuts = [layer for layer in layers[low + 1:high] if layer["type"] == "CUT"]
    if not cuts or any(cut["limit"] is None for cut in cuts):
        fail(f"no cut layer with a current limit between {first} and {second}")
    tightest = min(cuts, key=lambda cut: cut["limit"])
    return tightest["limit"] * 1e-3, tightest["name"]


def check_net(path, layers):
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path} does not start with the expected columns")
        for row in reader:
            if len(row) != len(COLUMNS):
                fail(f"{path}: cannot read line {reader.line_num}")
            try:
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path}: cannot read the current on line {reader.line_num}")
            limit, where = segment_limit(layers, row[0], row[3])
            rows += 1
            ratio = current / limit
            if where not in worst or ratio > worst[where][0]:
                worst[where] = (ratio, current, limit, row)
    if rows == 0:
        fail(f"{path} has no segments")
    return rows, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()
    layers = read_layers(args.lef)
    if not layers:
        fail(f"no routing or cut layers in {args.lef}")

    # Compare each segment's current with its layer's limit at the narrowest width, or with one cut
    over = 0
    for net in NETS:
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        rows, worst = check_net(path, layers)
        print(f"grid current: {net}: {rows} segments")
        for where, (ratio, current, limit, row) in sorted(worst.items(), key=lambda item: -item[1][0]):
            print(f"grid current: {net} {where:10s} worst {1e3 * current:8.4f} mA, limit {1e3 * limit:8.4f} mA "
                  f"({100.0 * ratio:5.1f}%) at {row[1]}, {row[2]}")
            if ratio > 1.0:
                over += 1
                print(f"grid current: FAIL: {net} on {where} carries {1e3 * current:.4f} mA, over its limit")
    if over:
        sys.exit(1)
    print("grid current: PASS")


if __name__ == "__main__":
    main()
