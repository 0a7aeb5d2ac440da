#!/usr/bin/env python3
# FFT engine test vectors

import cmath
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chios_model import fft_engine, result_words  # noqa: E402

READ_EAGER, READ_HALF, READ_STALLED, READ_MOST = range(4)
GAP_NONE, GAP_SHORT, GAP_BURST = range(3)
EXPECT_NO_DROP, EXPECT_DROP, EXPECT_ANY = range(3)

# Sweeps: first index, frame number of the first block, blocks, broken blocks, limit, gaps, reads, expectation
SWEEPS = [
    (0, 0, ["random", "tone", "extreme", "saturate", "small", "random"], [], 0,
     GAP_NONE, READ_EAGER, EXPECT_NO_DROP),
    (256, 1, ["random", "tone", "random", "extreme", "small", "random", "tone", "random"], [2, 5], 0,
     GAP_SHORT, READ_HALF, EXPECT_ANY),
    (0, 0, ["random", "tone", "random", "small", "random", "extreme"], [], 0,
     GAP_NONE, READ_STALLED, EXPECT_DROP),
    (0, 0, ["random", "tone", "random", "small", "random", "extreme", "random", "tone"], [], 0,
     GAP_NONE, READ_MOST, EXPECT_DROP),
    (0, 0, ["random", "tone", "random", "small", "random", "random", "tone", "random"], [], 6,
     GAP_BURST, READ_EAGER, EXPECT_NO_DROP),
    (256, 4089, ["tone", "random", "saturate", "random", "small"], [], 0,
     GAP_SHORT, READ_EAGER, EXPECT_NO_DROP),
]


def block_samples(kind, rng):
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(512)]
    if kind == "extreme":
        values = [-32768, 32767, 0, -1]
        return [(rng.choice(values), rng.choice(values)) for _ in range(512)]
    if kind == "saturate":
        return [(32767, -32768) if n < 256 else (-32768, 32767) for n in range(512)]
    bin_number = rng.randint(0, 511)
    samples = []
    for n in range(512):
        value = 20000 * cmath.exp(2j * cmath.pi * bin_number * n / 512)
        samples.append((int(value.real) + rng.randint(-50, 50), int(value.imag) + rng.randint(-50, 50)))
    return samples


def pack_sample(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def entry(data, index, real, frame, start=0, limit=0, reads=0, gaps=0):
    value = data
    value |= index << 32
    value |= real << 41
    value |= (frame & 0xFFF) << 42
    value |= start << 54
    value |= limit << 55
    value |= reads << 67
    value |= gaps << 69
    return value


def main():
    build = sys.argv[1]
    seed = int(sys.argv[2])
    rng = random.Random(seed)
    os.makedirs(build, exist_ok=True)

    stream = []
    frames = []
    words = []
    sweeps = []

    for first_index, first_frame, kinds, broken, limit, gaps, reads, expectation in SWEEPS:
        # Open the sweep with folds that belong to no frame
        index = first_index
        frame = (first_frame - 2) & 0xFFF
        stream.append(entry(0, index, 0, frame, 1, limit, reads, gaps))
        index = (index + 1) % 512
        while index != 0:
            stream.append(entry(pack_sample(rng.randint(-32768, 32767), 0), index, 0, frame))
            index = (index + 1) % 512

        candidates = 0
        for number, kind in enumerate(kinds):
            frame = (first_frame + 2 * number) & 0xFFF
            samples = block_samples(kind, rng)
            flaw = -1
            if number in broken:
                flaw = [0, 511, rng.randint(1, 510)][broken.index(number) % 3]
            for n, (re, im) in enumerate(samples):
                stream.append(entry(pack_sample(re, im), n, 0 if n == flaw else 1, frame))
            if flaw >= 0 or (limit != 0 and frame >= limit):
                continue
            frames.append(frame)
            words.extend(result_words(fft_engine(samples)))
            candidates += 1

        # Flush the pipeline with at least the 512 samples that the sequencer sends
        frame = (frame + 2) & 0xFFF
        for _ in range(512 + rng.randint(0, 100)):
            stream.append(entry(0, index, 0, frame))
            index = (index + 1) % 512
            if index == 0:
                frame = (frame + 2) & 0xFFF

        sweeps.append((expectation << 12) | candidates)
        print(f"sweep {len(sweeps) - 1}: {len(kinds)} blocks, {candidates} frames to deliver")

    with open(os.path.join(build, "stream.hex"), "w") as handle:
        handle.write("".join(f"{value:018x}\n" for value in stream))
    with open(os.path.join(build, "frames.hex"), "w") as handle:
        handle.write("".join(f"{value:03x}\n" for value in frames))
    with open(os.path.join(build, "words.hex"), "w") as handle:
        handle.write("".join(f"{value:016x}\n" for value in words))
    with open(os.path.join(build, "sweeps.hex"), "w") as handle:
        handle.write("".join(f"{value:04x}\n" for value in sweeps))
    with open(os.path.join(build, "counts.hex"), "w") as handle:
        handle.write(f"{len(stream):08x}\n{len(frames):08x}\n{len(sweeps):08x}\n")
    print(f"{len(stream)} samples, {len(frames)} frames, {len(words)} result words")


if __name__ == "__main__":
    main()
