#!/usr/bin/env python3
# Readout test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import chios_model as model

FRAMES_PER_ENGINE = 4


def random_bin(generator):
    # Put a share of the values at the limits, so that the saturation is exercised
    if generator.random() < 0.15:
        return generator.choice([-32768, -32767, 32767])
    return generator.randint(-32768, 32767)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generator = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    # Write the words of each engine and the beats of each frame number
    words_lines = []
    beats_lines = []
    for number in range(2 * FRAMES_PER_ENGINE):
        Z = [(random_bin(generator), random_bin(generator)) for _ in range(model.FFT_SIZE)]
        words_lines.append((number, model.result_words(Z)))
        beats_lines.append(model.readout_beats(Z))

    with open(os.path.join(args.out_dir, "words_a.hex"), "w") as handle:
        for number, words in words_lines:
            if number % 2 == 0:
                handle.writelines(f"{word:016x}\n" for word in words)
    with open(os.path.join(args.out_dir, "words_b.hex"), "w") as handle:
        for number, words in words_lines:
            if number % 2 == 1:
                handle.writelines(f"{word:016x}\n" for word in words)
    with open(os.path.join(args.out_dir, "beats.hex"), "w") as handle:
        for beats in beats_lines:
            handle.writelines(f"{beat:016x}\n" for beat in beats)
    with open(os.path.join(args.out_dir, "order.hex"), "w") as handle:
        handle.writelines(f"{j:02x}\n" for j, _ in model.beat_order())
    print(f"gen_vectors: {2 * FRAMES_PER_ENGINE} frames written to {args.out_dir}")


if __name__ == "__main__":
    main()
