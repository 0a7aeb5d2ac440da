#!/usr/bin/env python3
"""Clock arrivals of a changed layout against its base"""

import argparse
import sys


def read(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock compare: FAIL  cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            arrivals[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"clock compare: FAIL  {path}:{number}: expected a pin and an arrival, found '{line}'")
    if not arrivals:
        sys.exit(f"clock compare: FAIL  {path} holds no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    base = read(args.base)
    changed = read(args.changed)
    failed = 0
    missing = sorted(set(base) - set(changed))
    added = sorted(set(changed) - set(base))
    for pin in missing[:5]:
        print(f"clock compare: FAIL  {pin} has no arrival in the changed layout")
    for pin in added[:5]:
        print(f"clock compare: FAIL  {pin} is a clock pin of the changed layout only")
    failed += len(missing) + len(added)

    # Count the pins by their difference, and list the largest
    differences = sorted(((changed[pin] - base[pin], pin) for pin in set(base) & set(changed)),
                         key=lambda item: -abs(item[0]))
    equal = sum(1 for difference, _ in differences if abs(difference) < 0.00005)
    print(f"clock compare: {args.corner} corner, {len(differences)} clock pins, {equal} with equal arrivals, "
          f"largest difference {differences[0][0] * 1000:+.1f} ps at {differences[0][1]}")
    for difference, pin in differences[:5]:
        if abs(difference) >= 0.00005:
            print(f"clock compare:   {difference * 1000:+.1f} ps at {pin}")
    over = [(difference, pin) for difference, pin in differences if abs(difference) > args.tolerance]
    for difference, pin in over[:5]:
        print(f"clock compare: FAIL  {pin} moved {difference * 1000:+.1f} ps, more than {args.tolerance * 1000:.1f} ps")
    failed += len(over)
    print(f"clock compare: {'FAIL' if failed else 'PASS'}  {len(over)} pins beyond {args.tolerance * 1000:.1f} ps, "
          f"{len(missing)} missing, {len(added)} added")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
