#!/usr/bin/env python3
"""Congestion summary from a global route report, with where named units' cells lie"""
import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type: (\w+) congestion")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    edges = []
    entry = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = VIOLATION.match(line)
            if match:
                entry = {"dir": match.group(1), "nets": []}
                continue
            if entry is None:
                continue
            if line.startswith("srcs:"):
                entry["nets"] = [name[4:] for name in line.split()[1:] if name.startswith("net:")]
            elif line.startswith("comment:"):
                match = COMMENT.search(line)
                if not match:
                    sys.exit(f"congestion map: unparsed line: {line}")
                entry["capacity"], entry["usage"] = int(match.group(1)), int(match.group(2))
            elif line.startswith("bbox"):
                match = BOX.search(line)
                if not match:
                    sys.exit(f"congestion map: unparsed line: {line}")
                x0, y0, x1, y1 = map(float, match.groups())
                entry["x"], entry["y"] = (x0 + x1) / 2, (y0 + y1) / 2
                edges.append(entry)
                entry = None
            elif line:
                sys.exit(f"congestion map: unparsed line: {line}")
    return edges


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def read_cells(def_path, units):
    cells = collections.defaultdict(list)
    units_per_micron = 1000.0
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for unit in units:
                if name.startswith(unit + "."):
                    cells[unit].append((int(match.group(2)) / units_per_micron, int(match.group(3)) / units_per_micron))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=250.0)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--unit", action="append", default=[])
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    # Totals
    listed = read_report(args.report)
    edges = [edge for edge in listed if edge["usage"] > edge["capacity"]]
    print(f"congestion map: {len(listed)} edges listed, {len(listed) - len(edges)} of them within capacity")
    overflow = sum(edge["usage"] - edge["capacity"] for edge in edges)
    print(f"congestion map: {len(edges)} edges over capacity, {overflow} tracks over")
    for direction in ("Horizontal", "Vertical"):
        chosen = [edge for edge in edges if edge["dir"] == direction]
        print(f"congestion map: {direction.lower():10s} {len(chosen)} edges, "
              f"{sum(edge['usage'] - edge['capacity'] for edge in chosen)} tracks")

    # Bins
    bins = collections.Counter()
    for edge in edges:
        bins[(int(edge["x"] // args.bin), int(edge["y"] // args.bin))] += edge["usage"] - edge["capacity"]
    print(f"congestion map: tracks over by {args.bin:.0f} um bin (x0-x1, y0-y1)")
    for (bx, by), count in bins.most_common(12):
        print(f"  {bx * args.bin:6.0f}-{(bx + 1) * args.bin:6.0f} {by * args.bin:6.0f}-{(by + 1) * args.bin:6.0f}  {count}")

    # Units whose nets cross the edges
    units = collections.Counter()
    for edge in edges:
        for unit in {unit_of(net, args.depth) for net in edge["nets"]}:
            units[unit] += 1
    print("congestion map: edges that a unit's nets cross")
    for unit, count in units.most_common(10):
        print(f"  {unit:40s} {count}")

    # Where the named units' cells lie
    if args.def_path and args.unit:
        cells = read_cells(args.def_path, args.unit)
        for unit in args.unit:
            points = cells.get(unit, [])
            if not points:
                print(f"congestion map: no cells of {unit}")
                continue
            xs = sorted(point[0] for point in points)
            ys = sorted(point[1] for point in points)
            count = len(points)
            print(f"congestion map: {unit} {count} cells, centre {sum(xs) / count:.0f} {sum(ys) / count:.0f} um, "
                  f"x 10-90% {xs[count // 10]:.0f}-{xs[count * 9 // 10]:.0f}, y 10-90% {ys[count // 10]:.0f}-{ys[count * 9 // 10]:.0f}")


if __name__ == "__main__":
    main()
