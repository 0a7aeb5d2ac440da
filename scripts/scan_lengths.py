#!/usr/bin/env python3
"""Read the scan chain order and write the chain lengths as plusargs."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: expected chain, position and instance, found '{line}'")
            chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
            if instance in seen:
                raise ValueError(f"{path}:{number}: {instance} stands in two places")
            seen.add(instance)
            chains.setdefault(chain, []).append(position)
    if not chains:
        raise ValueError(f"{path}: no scan chain")

    # Check that positions run from 0 without a gap
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} has gaps or repeated positions")
    return {chain: len(positions) for chain, positions in chains.items()}, seen


def netlist_instances(path):
    instance = re.compile(r"^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(", re.M)
    with open(path) as handle:
        return {name.lstrip("\\") for name in instance.findall(handle.read())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--netlist")
    parser.add_argument("--chain-count", type=int, required=True)
    arguments = parser.parse_args()

    try:
        lengths, instances = read_chains(arguments.chains)
        if sorted(lengths) != list(range(arguments.chain_count)):
            raise ValueError(f"expected chains 0 to {arguments.chain_count - 1}, found {sorted(lengths)}")

        # Check every listed flop against the netlist under test
        if arguments.netlist:
            present = netlist_instances(arguments.netlist)
            missing = [name for name in instances if name.replace("\\", "") not in present]
            if missing:
                raise ValueError(f"{len(missing)} listed flops are not in {arguments.netlist}, such as {missing[0]}")
    except (OSError, ValueError) as error:
        print(f"scan lengths: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        for chain in sorted(lengths):
            handle.write(f"+chain{chain}={lengths[chain]}\n")
    for chain in sorted(lengths):
        print(f"scan lengths: chain {chain} holds {lengths[chain]} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
