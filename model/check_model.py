#!/usr/bin/env python3
# Reference model self-checks

import argparse
import importlib.util
import math
import re
import sys
import time
import traceback
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent


def load_model(path):
    spec = importlib.util.spec_from_file_location("chios_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["chios_model"] = module
    spec.loader.exec_module(module)
    return module


def report(name, passed, detail):
    print(f"  {name}: {detail}: {'pass' if passed else 'FAIL'}")
    return passed


def random_frame(rng):
    # Keep every sample inside the unit circle so that no stage saturates
    re = rng.integers(-32768, 32768, 512)
    im = rng.integers(-32768, 32768, 512)
    magnitude = np.hypot(re, im)
    scale = np.where(magnitude > 32767, 32767 / np.maximum(magnitude, 1), 1.0)
    return np.floor(re * scale).astype(np.int64), np.floor(im * scale).astype(np.int64)


def scalar_fft(model, re, im):
    # Walk the stages one butterfly at a time, as a second reading of the stage rules
    data = [(int(a), int(b)) for a, b in zip(re, im)]
    for m in range(1, 10):
        length = 512 >> (m - 1)
        half = length // 2
        for base in range(0, 512, length):
            for i in range(half):
                a = data[base + i]
                b = data[base + i + half]
                top = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
                d_re = max(-32768, min(32767, (a[0] - b[0] + 1) >> 1))
                d_im = max(-32768, min(32767, (a[1] - b[1] + 1) >> 1))
                k = i << (m - 1)
                if k == 0:
                    bottom = (d_re, d_im)
                elif k == 128:
                    bottom = (d_im, max(-32768, min(32767, -d_re)))
                else:
                    c, s = model.twiddle(k)
                    bottom = (max(-32768, min(32767, (d_re * c + d_im * s + 16384) >> 15)),
                              max(-32768, min(32767, (d_im * c - d_re * s + 16384) >> 15)))
                data[base + i] = top
                data[base + i + half] = bottom
    return [data[model.rev(k, 9)] for k in range(512)]


def check_fft(model):
    print("check 1: FFT engine against numpy.fft")
    rng = np.random.default_rng(1)
    ok = True

    # Compare with the scaled floating-point transform
    worst = 0.0
    squares = 0.0
    count = 0
    for _ in range(40):
        re, im = random_frame(rng)
        Z = np.array(model.fft_engine(list(zip(re.tolist(), im.tolist()))), dtype=float)
        reference = np.fft.fft(re + 1j * im) / 512
        error = np.concatenate([Z[:, 0] - reference.real, Z[:, 1] - reference.imag])
        worst = max(worst, float(np.max(np.abs(error))))
        squares += float(np.sum(error ** 2))
        count += error.size
    rms = math.sqrt(squares / count)
    ok &= report("random frames", worst <= 4.0 and rms <= 1.0,
                 f"40 frames, max error {worst:.2f} LSB (bound 4), rms {rms:.3f} LSB (bound 1)")

    # Compare bit for bit with the scalar walk
    mismatches = 0
    for _ in range(4):
        re, im = random_frame(rng)
        if model.fft_engine(list(zip(re.tolist(), im.tolist()))) != scalar_fft(model, re, im):
            mismatches += 1
    ok &= report("stage rules", mismatches == 0, f"{mismatches} of 4 frames differ from the scalar walk")

    # Drive full scale into saturation and check the range
    re = rng.integers(-32768, 32768, 512)
    im = rng.integers(-32768, 32768, 512)
    Z = np.array(model.fft_engine(list(zip(re.tolist(), im.tolist()))))
    inside = bool(np.all(Z >= -32768) and np.all(Z <= 32767))
    ok &= report("full-scale frame", inside, "every output within 16 bits")
    return ok


def beat_spectra(model, beats):
    X = [0j] * 257
    Y = [0j] * 257
    for (_, k), beat in zip(model.beat_order(), beats):
        x, y = model.unpack_beat(beat)
        if k == 0:
            X[0], X[256] = complex(x[0]), complex(x[1])
            Y[0], Y[256] = complex(y[0]), complex(y[1])
        else:
            X[k] = complex(*x)
            Y[k] = complex(*y)
    return np.array(X), np.array(Y)


def check_readout(model):
    print("check 2: readout separation of two real tones")
    ok = True

    # Check the beat order
    order = model.beat_order()
    words = [j for j, _ in order]
    bins = [k for _, k in order]
    ok &= report("beat order", sorted(words) == list(range(256)) and sorted(bins) == list(range(256))
                 and all(bins[i] + bins[i + 1] == 256 for i in range(2, 256, 2)),
                 "256 words and bins, pairs k and 256 - k")

    # Build two real channels with DC, Nyquist and one tone each
    n = np.arange(512)
    tones = {"x": (37, 9000.0, 0.4, 1500, -700), "y": (201, 7000.0, -1.2, -900, 400)}
    channels = {}
    for name, (k, amplitude, phase, dc, nyquist) in tones.items():
        channels[name] = np.round(amplitude * np.cos(2 * np.pi * k * n / 512 + phase)
                                  + dc + nyquist * (-1.0) ** n).astype(np.int64)
    u = list(zip(channels["x"].tolist(), channels["y"].tolist()))
    Z = model.fft_engine(u)
    X, Y = beat_spectra(model, model.readout_beats(Z))

    # Compare every bin with the expected spectrum of each channel
    for name, spectrum in (("X", X), ("Y", Y)):
        k, amplitude, phase, dc, nyquist = tones[name.lower()]
        expected = np.zeros(257, dtype=complex)
        expected[k] = amplitude / 2 * np.exp(1j * phase)
        expected[0] = dc
        expected[256] = nyquist
        error = float(np.max(np.abs(spectrum - expected)))
        peak = int(np.argmax(np.abs(spectrum[1:256]))) + 1
        ok &= report(f"channel {name}", peak == k and error <= 4.0,
                     f"peak at bin {peak} (expected {k}), max error {error:.2f} LSB (bound 4)")

    # Unpack the result words back into Z
    rebuilt = [None] * 512
    for j, word in enumerate(model.result_words(Z)):
        low = model.rev(j, 8)
        rebuilt[low] = (model.to_signed16(word & 0xFFFF), model.to_signed16((word >> 16) & 0xFFFF))
        rebuilt[low + 256] = (model.to_signed16((word >> 32) & 0xFFFF),
                              model.to_signed16((word >> 48) & 0xFFFF))
    ok &= report("result words", rebuilt == Z, "words unpack to Z in natural order")
    return ok


def chirp_stimulus(model, cycles=10000):
    n = np.arange(cycles)
    start, sync, end = 20, 640, cycles - 100

    # Sweep the auxiliary frequency from 0.06 to 0.09 cycle per sample
    first, last = 0.06, 0.09
    rate = (last - first) / cycles
    aux = first * n + 0.5 * rate * n * n
    adc_i = np.round(6000 * np.cos(2 * np.pi * aux) + 150).astype(np.int64)
    adc_q = np.round(5400 * np.sin(2 * np.pi * aux) - 100).astype(np.int64)

    # Let each reflector's beat phase follow the auxiliary phase
    step = 3 << 27
    delays = {"x": 0.75, "y": 1.25}
    adc_x = np.round(3000 * np.cos(2 * np.pi * delays["x"] * aux + 0.3)).astype(np.int64)
    adc_y = np.round(3000 * np.cos(2 * np.pi * delays["y"] * aux + 1.1)).astype(np.int64)
    bins = {name: 512 * delay * step / 2 ** 32 for name, delay in delays.items()}

    cfg = model.Config(offset_i=150 * 4, offset_q=-100 * 4, gain_i=0x4000,
                       gain_q=int(0x4000 * 6000 / 5400 + 0.5), kp=2, ki=6,
                       init_inc=int((first + rate * start) * 2 ** 32), step=step,
                       window=model.hann_window())
    active = ((n >= start) & (n <= end)).astype(np.int64)
    pulse = (n == sync).astype(np.int64)
    return cfg, (adc_x, adc_y, adc_i, adc_q, active, pulse), bins


def peak_and_margin(spectrum):
    magnitude = np.abs(spectrum[:256])
    peak = int(np.argmax(magnitude))
    others = np.ones(256, dtype=bool)
    others[max(0, peak - 2):peak + 3] = False
    margin = 20 * math.log10(magnitude[peak] / max(float(np.max(magnitude[others])), 0.5))
    return peak, margin


def check_chirp(model):
    print("check 3: chirped sweep through simulate_sweep")
    ok = True
    cfg, stimulus, bins = chirp_stimulus(model)

    elapsed = time.time()
    result = model.simulate_sweep(cfg, *stimulus)
    elapsed = time.time() - elapsed
    expected_frames = list(range((result.T - 1024) // 256 + 1)) if result.T >= 1024 else []
    ok &= report("sweep", result.sync == 640 and not (result.clamp_high or result.clamp_low)
                 and list(result.frames) == expected_frames and len(expected_frames) >= 24,
                 f"{result.T} strobes, {len(result.frames)} frames, no clamp, {elapsed:.2f} s")

    # Find the reflector of each channel in every frame
    for name in ("X", "Y"):
        expected = round(bins[name.lower()])
        misplaced = 0
        worst = math.inf
        for frame in result.frames.values():
            spectra = dict(zip("XY", beat_spectra(model, frame.beats)))
            peak, margin = peak_and_margin(spectra[name])
            misplaced += peak != expected
            worst = min(worst, margin)
        ok &= report(f"channel {name}", misplaced == 0 and worst >= 40.0,
                     f"expected bin {expected}, {misplaced} of {len(result.frames)} peaks elsewhere, "
                     f"worst margin {worst:.1f} dB (bound 40)")

    # Check the throughput figure over the delivered frames
    figure = model.samples_per_frame(list(result.frames)) if len(result.frames) > 1 else None
    ok &= report("throughput", figure == 256, f"samples_per_frame {figure}")
    return ok


def check_units(model):
    print("check 4: CORDIC and Farrow interpolator")
    rng = np.random.default_rng(4)
    ok = True

    # Compare the CORDIC with atan2 above three quarters of full scale
    # The 18-bit x and y carry no guard bits, so the error reaches about 2.6 LSB there and grows
    # as the amplitude falls. The bound is therefore 3 LSB, not 2.
    ic = rng.integers(-32768, 32768, 400000)
    qc = rng.integers(-32768, 32768, 400000)
    keep = np.hypot(ic, qc) >= 24576
    ic, qc = ic[keep], qc[keep]
    theta = np.asarray(model.cordic(ic, qc))
    reference = np.arctan2(qc, ic) / (2 * np.pi) * 65536
    error = (theta - reference + 32768) % 65536 - 32768
    worst = float(np.max(np.abs(error)))
    rms = float(np.sqrt(np.mean(error ** 2)))
    ok &= report("CORDIC", worst <= 3.0 and rms <= 1.0,
                 f"{ic.size} vectors, max error {worst:.2f} LSB (bound 3), rms {rms:.3f} LSB (bound 1)")

    # Compare the interpolator with the exact cubic through four smooth samples
    worst = Fraction(0)
    cases = 3000
    for _ in range(cases):
        frequency = rng.uniform(0.0, 0.25)
        amplitude = rng.uniform(1000, 24000)
        phase = rng.uniform(0, 2 * math.pi)
        xm, x0, x1, x2 = (int(round(amplitude * math.cos(phase - 2 * math.pi * frequency * lag)))
                          for lag in (-1, 0, 1, 2))
        t = int(rng.integers(0, 4096))
        d = Fraction(t, 4096)
        k3 = -xm + 3 * x0 - 3 * x1 + x2
        k2 = 3 * xm - 6 * x0 + 3 * x1
        k1 = -2 * xm - 3 * x0 + 6 * x1 - x2
        exact = x0 + (k1 * d + k2 * d * d + k3 * d * d * d) / 6
        worst = max(worst, abs(model.farrow(xm, x0, x1, x2, t) - exact))
    ok &= report("Farrow", worst <= 2, f"{cases} cases, max error {float(worst):.2f} LSB (bound 2)")

    # Confirm the stated widths of the Horner terms at full-scale corners
    corners = np.array(np.meshgrid(*[[-32768, 32767]] * 4 + [[0, 1, 2048, 4095]])).reshape(5, -1)
    k3, _, _, h2, h1, h0, _ = model.farrow_terms(*corners)
    fits = all(-(1 << (bits - 1)) <= int(np.min(term)) and int(np.max(term)) < 1 << (bits - 1)
               for term, bits in ((k3, 20), (h2, 21), (h1, 22), (h0, 22)))
    ok &= report("Farrow widths", fits, "K3 in 20 bits, H2 in 21, H1 and H0 in 22")
    return ok


def tone_stimulus(cycles, frequency, start, sync, end):
    n = np.arange(cycles)
    aux = frequency * n
    adc_i = np.round(7000 * np.cos(2 * np.pi * aux)).astype(np.int64)
    adc_q = np.round(7000 * np.sin(2 * np.pi * aux)).astype(np.int64)
    adc_x = np.round(2000 * np.cos(2 * np.pi * 0.5 * aux)).astype(np.int64)
    adc_y = np.round(2000 * np.sin(2 * np.pi * 0.25 * aux)).astype(np.int64)
    active = ((n >= start) & (n <= end)).astype(np.int64)
    pulse = np.isin(n, sync).astype(np.int64)
    return [adc_x, adc_y, adc_i, adc_q, active, pulse]


def check_sequencing(model):
    print("check 6: sweep sequencing")
    ok = True
    frequency = 0.05
    init_inc = int(frequency * 2 ** 32)
    base = dict(init_inc=init_inc, step=int(0.0625 * 2 ** 32), window=model.hann_window())
    stimulus = tone_stimulus(6000, frequency, 10, [5, 600, 700], 5899)

    # Run a plain sweep and check each strobe
    result = model.simulate_sweep(model.Config(**base), *stimulus)
    legal = all(0 <= strobe.acc < strobe.inc and strobe.mu == (strobe.acc << 12) // strobe.inc
                for strobe in result.strobes)
    expected = (sum(result.increments[601 - 10:]) // base["step"])
    ok &= report("plain sweep", (result.start, result.sync, result.end) == (10, 600, 5899)
                 and legal and abs(result.T - expected) <= 1,
                 f"a {result.start}, s {result.sync}, e {result.end}, {result.T} strobes "
                 f"(accumulated phase gives {expected})")
    ok &= report("frames", list(result.frames) == list(range((result.T - 1024) // 256 + 1))
                 and result.incomplete_frames == list(range(len(result.frames), (result.T - 1) // 256 + 1)),
                 f"{len(result.frames)} complete, incomplete {result.incomplete_frames}")

    # Ignore a rise while the enable is low, and a later enable
    enable = np.zeros(6000, dtype=np.int64)
    enable[200:] = 1
    result = model.simulate_sweep(model.Config(**base), *stimulus, enable=enable)
    ok &= report("enable low at the rise", result.start is None, "no sweep starts")

    # End the sweep where the enable falls
    enable = np.ones(6000, dtype=np.int64)
    enable[3000:] = 0
    result = model.simulate_sweep(model.Config(**base), *stimulus, enable=enable)
    ok &= report("enable falls", result.end == 2999 and result.strobes[-1].n <= 2999,
                 f"e {result.end}, last strobe at sample {result.strobes[-1].n}")

    # Ignore the sync pulses while the step is zero
    result = model.simulate_sweep(model.Config(**dict(base, step=0)), *stimulus)
    ok &= report("zero step", result.zero_step and result.sync is None and result.T == 0,
                 f"ZERO_STEP {result.zero_step}, {result.T} strobes")

    # Clamp an increment above the step and a negative one
    result = model.simulate_sweep(model.Config(**dict(base, step=int(0.04 * 2 ** 32))), *stimulus)
    high = result.clamp_high and not result.clamp_low and all(
        strobe.inc == int(0.04 * 2 ** 32) - 1 for strobe in result.strobes)
    reverse = tone_stimulus(6000, -frequency, 10, [600], 5899)
    result_low = model.simulate_sweep(model.Config(**dict(base, init_inc=0)), *reverse)
    low = result_low.clamp_low and not result_low.clamp_high and result_low.T == 0
    ok &= report("clamps", high and low, "CLAMP_HIGH with inc at S - 1, CLAMP_LOW with no strobe")

    # Stop at the frame limit and deliver nothing from a short sweep
    result = model.simulate_sweep(model.Config(**dict(base, frame_limit=2)), *stimulus)
    short = model.simulate_sweep(model.Config(**base), *tone_stimulus(2000, frequency, 10, [600], 1700))
    ok &= report("frame limit and short sweep", list(result.frames) == [0, 1] and not short.frames
                 and short.T < 1024, f"frames {list(result.frames)}, short sweep of {short.T} strobes "
                 f"gives {len(short.frames)} frames")
    return ok


def check_one_engine(model):
    print("check 7: one FFT engine")
    ok = True
    cfg, stimulus, _ = chirp_stimulus(model)
    two = model.simulate_sweep(cfg, *stimulus)
    one = model.simulate_sweep(replace(cfg, fft_engines=1), *stimulus)

    # Keep engine A's frames of the two-engine sweep, bit for bit
    even = [number for number in two.frames if number % 2 == 0]
    same = all(one.frames[number].beats == two.frames[number].beats for number in even if number in one.frames)
    ok &= report("frames", list(one.frames) == even and same and one.strobes == two.strobes,
                 f"{len(one.frames)} of {len(two.frames)} frames, numbers {even[0]} to {even[-1]} even, "
                 f"beats {'equal' if same else 'differ'}")
    ok &= report("incomplete frames", one.incomplete_frames == [n for n in two.incomplete_frames if n % 2 == 0],
                 f"incomplete {one.incomplete_frames}")

    # Count a frame every 512 strobes
    figure = model.samples_per_frame(list(one.frames)) if len(one.frames) > 1 else None
    ok &= report("throughput", figure == 512, f"samples_per_frame {figure}")

    # Limit to frames below 5, which leaves engine A's 0, 2 and 4
    limited = model.simulate_sweep(replace(cfg, fft_engines=1, frame_limit=5), *stimulus)
    ok &= report("frame limit", list(limited.frames) == [0, 2, 4] and limited.limited_frames
                 and all(n % 2 == 0 and n >= 5 for n in limited.limited_frames),
                 f"limit 5 gives frames {list(limited.frames)}, limited {limited.limited_frames[:3]} and on")

    # Refuse an engine count outside 1 to 2
    try:
        model.simulate_sweep(replace(cfg, fft_engines=3), *stimulus)
        refused = False
    except ValueError:
        refused = True
    ok &= report("engine count", refused, "3 engines refused")
    return ok


def check_rom(model, path):
    print(f"check 5: twiddle ROM {path}")
    text = path.read_text()
    entries = {"cosine": {}, "sine": {}}
    for k, name, value in re.findall(r"8'd(\d+): (cosine|sine) = 16'h([0-9a-f]{4});", text):
        entries[name][int(k)] = int(value, 16)
    expected_c = {k: model.twiddle(k)[0] & 0xFFFF for k in range(256)}
    expected_s = {k: model.twiddle(k)[1] & 0xFFFF for k in range(256)}
    ok = report("entries", entries["cosine"] == expected_c and entries["sine"] == expected_s,
                f"{len(entries['cosine'])} cosine and {len(entries['sine'])} sine entries match twiddle(k)")
    ok &= report("header", "Generated by model/twiddles.py" in text.splitlines()[1],
                 "names its generator")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Run the self-checks of the reference model.")
    parser.add_argument("--model", type=Path, default=HERE / "chios_model.py")
    parser.add_argument("--rom", type=Path, default=ROOT / "rtl" / "fft" / "fft_twiddle_rom.v")
    arguments = parser.parse_args()

    print(f"check_model: model {arguments.model}")
    checks = [
        ("FFT engine", check_fft),
        ("readout", check_readout),
        ("chirped sweep", check_chirp),
        ("CORDIC and Farrow", check_units),
        ("twiddle ROM", lambda model: check_rom(model, arguments.rom)),
        ("sweep sequencing", check_sequencing),
        ("one engine", check_one_engine),
    ]

    # Count a crash or a missing file as a failure
    failed = []
    try:
        model = load_model(arguments.model)
    except Exception:
        traceback.print_exc()
        print("check_model: FAIL (model does not load)")
        return 1
    for name, check in checks:
        try:
            passed = check(model)
        except Exception:
            traceback.print_exc()
            passed = False
        if not passed:
            failed.append(name)

    if failed:
        print(f"check_model: FAIL ({len(failed)} of {len(checks)} checks failed: {', '.join(failed)})")
        return 1
    print(f"check_model: PASS ({len(checks)} of {len(checks)} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
