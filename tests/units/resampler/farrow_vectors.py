#!/usr/bin/env python3
# Resampler test vectors

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from chios_model import farrow


def random_sample(rng):
    # Favour full-scale values so that saturation is reached
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([-32768, 32767])
    if choice < 0.25:
        return rng.randint(-4, 4)
    return rng.randint(-32768, 32767)


def random_mu(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 1, 2048, 4094, 4095])
    return rng.randint(0, 4095)


def random_gap(rng, mode):
    if mode == "none":
        return 0
    if mode == "single":
        return 1
    if mode == "double":
        return 2
    return rng.choice([0, 0, 0, 1, 1, 2, 3, 5, 9])


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out_dir, exist_ok=True)

    cycles = []
    expected = []

    # Build sweeps with each gap pattern, then their flush runs
    for mode in ["none", "single", "double", "random", "random"]:
        for index in range(rng.randint(300, 700)):
            cycles.extend([None] * random_gap(rng, mode))
            taps = [random_sample(rng) for _ in range(4)]
            mu = random_mu(rng)
            first = 1 if index == 0 else 0
            cycles.append((1, 0, first, mu, taps))
            expected.append((first, 0, farrow(taps[0], taps[1], taps[2], taps[3], mu)))
        for index in range(rng.randint(20, 80)):
            cycles.extend([None] * random_gap(rng, mode))
            taps = [random_sample(rng) for _ in range(4)]
            cycles.append((0, 1, 0, random_mu(rng), taps))
            expected.append((0, 1, 0))
        cycles.extend([None] * rng.randint(1, 12))

    # Write one stimulus word per cycle and one result word per entry
    with open(os.path.join(out_dir, "stimulus.hex"), "w") as handle:
        for cycle in cycles:
            if cycle is None:
                handle.write("0" * 20 + "\n")
                continue
            strobe, flush, first, mu, taps = cycle
            word = 0
            for position, sample in enumerate(taps):
                word |= (sample & 0xFFFF) << (16 * position)
            word |= mu << 64
            word |= ((strobe << 2) | (flush << 1) | first) << 76
            handle.write("%020x\n" % word)

    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        for first, flush, value in expected:
            handle.write("%05x\n" % ((((first << 1) | flush) << 16) | (value & 0xFFFF)))

    with open(os.path.join(out_dir, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(cycles), len(expected)))

    print("resampler vectors: %d cycles, %d entries, seed %d" % (len(cycles), len(expected), seed))


if __name__ == "__main__":
    main()
