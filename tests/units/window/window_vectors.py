#!/usr/bin/env python3
# Window unit test vectors

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from chios_model import fold, to_signed16


def fold_word(word, s_old, s_new):
    real, imaginary = fold(word & 0xFFFF, word >> 16,
                           (to_signed16(s_old), to_signed16(s_old >> 16)),
                           (to_signed16(s_new), to_signed16(s_new >> 16)))
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


class WindowModel:
    def __init__(self, window):
        self.window = window
        self.samples = {}

    def entry(self, t, flush, sample):
        self.samples[t] = 0 if flush else sample
        old = self.samples.get(t - 512, 0)
        new = self.samples[t]
        result = []
        for offset in (0, 256):
            n = (t + offset) % 512
            data = fold_word(self.window[n], old, new)
            frame = ((t - n - 512) // 256) % 4096
            real = 1 if (t >= 512 and not flush) else 0
            result.append((data, n, real, frame))
        return result


def random_sample(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-32768, 32767])
    return rng.randint(-32768, 32767)


def random_gap(rng, mode):
    if mode == "none":
        return 0
    if mode == "single":
        return 1
    if mode == "double":
        return 2
    return rng.choice([0, 0, 0, 0, 1, 1, 2, 3, 4, 7])


def main():
    out_dir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out_dir, exist_ok=True)

    # Mix full-scale and random coefficients
    window = []
    for _ in range(512):
        low = rng.choice([0, 65535, rng.randint(0, 65535), rng.randint(0, 65535)])
        high = rng.choice([0, 65535, rng.randint(0, 65535), rng.randint(0, 65535)])
        window.append((high << 16) | low)

    model = WindowModel(window)
    cycles = []
    expected = []

    # Sweeps as (strobes, gap mode of strobes, gap mode of flush, probes)
    sweeps = [
        (1300, "none", "none", 0),
        (1700, "random", "random", 25),
        (600, "single", "double", 5),
        (1100, "double", "none", 5),
        (1030, "random", "single", 10),
    ]
    for strobes, strobe_mode, flush_mode, probes in sweeps:
        model.samples = {}
        start = len(cycles)
        for t in range(strobes + 512):
            flush = t >= strobes
            cycles.extend([None] * random_gap(rng, flush_mode if flush else strobe_mode))
            sample = 0
            if not flush:
                sample = ((random_sample(rng) & 0xFFFF) << 16) | (random_sample(rng) & 0xFFFF)
            cycles.append([1, 1 if t == 0 else 0, 1 if flush else 0, sample, 0, 0])
            expected.append(model.entry(t, flush, sample))
        # Mark window reads that race the strobes
        for _ in range(probes):
            position = rng.randrange(start, len(cycles))
            if cycles[position] is None:
                cycles[position] = [0, 0, 0, 0, 0, 0]
            cycles[position][4] = 1
            cycles[position][5] = rng.randrange(512)
        cycles.extend([None] * rng.randint(5, 40))

    with open(os.path.join(out_dir, "window.hex"), "w") as handle:
        for word in window:
            handle.write("%08x\n" % word)

    with open(os.path.join(out_dir, "stimulus.hex"), "w") as handle:
        for cycle in cycles:
            if cycle is None:
                cycle = [0, 0, 0, 0, 0, 0]
            valid, first, flush, sample, probe, address = cycle
            word = (probe << 47) | (address << 36) | (valid << 34) | (first << 33) | (flush << 32) | sample
            handle.write("%012x\n" % word)

    with open(os.path.join(out_dir, "expected.hex"), "w") as handle:
        for engines in expected:
            word = 0
            for data, index, real, frame in engines:
                word = (word << 54) | (data << 22) | (index << 13) | (real << 12) | frame
            handle.write("%027x\n" % word)

    with open(os.path.join(out_dir, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(cycles), len(expected)))

    print("window vectors: %d cycles, %d entries, seed %d" % (len(cycles), len(expected), seed))


if __name__ == "__main__":
    main()
