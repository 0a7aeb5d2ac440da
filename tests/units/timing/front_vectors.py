#!/usr/bin/env python3
# Front-end test vectors

import dataclasses
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import chios_model as model  # noqa: E402

STROBE_LATENCY = 22
CLAMP_LATENCY = 16
INCREMENT_LATENCY = 14
GAP = 1300
FLUSH_ENTRIES = 512
TURN = 1 << 32


def frequency_profile(kind, length, lead):
    # Turns per sample over the sweep, flat while the loop settles
    profile = []
    for n in range(length):
        ramp = max(0, n - lead) / max(1, length - lead)
        if kind == "chirp":
            profile.append(0.050 + 0.012 * ramp)
        elif kind == "clamp":
            # Rise through the step, then fall below zero
            if ramp < 0.5:
                profile.append(0.060 + 0.100 * ramp)
            else:
                profile.append(0.110 - 0.260 * (ramp - 0.5))
        else:
            profile.append(0.031 + 0.004 * math.sin(2 * math.pi * ramp))
    return profile


def clip14(value):
    return max(-8192, min(8191, int(round(value))))


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.sweeps = []
        self.phase = 0.0

    def idle(self, count, cfg):
        for _ in range(count):
            self.sample(cfg, 0, 0, 0.0)

    def sample(self, cfg, active, sync, frequency):
        self.phase += frequency
        amplitude = 6000
        angle = 2 * math.pi * self.phase
        self.cycles.append({
            "adc_i": clip14(amplitude * math.cos(angle) + 300 + self.rng.gauss(0, 3)),
            "adc_q": clip14(amplitude * math.sin(angle) - 200 + self.rng.gauss(0, 3)),
            "adc_x": self.rng.randint(-8192, 8191),
            "adc_y": clip14(7000 * math.sin(0.37 * len(self.cycles)) + self.rng.gauss(0, 40)),
            "active": active,
            "sync": sync,
            "cfg": cfg,
        })

    def sweep(self, name, cfg, kind, settle, length, sync_pulse, garbage_cfg):
        # One low sample is needed before the rise, so that the model finds the start
        begin = len(self.cycles)
        self.idle(20, cfg)
        start = len(self.cycles)
        profile = frequency_profile(kind, length, settle)
        # Change the live tracking fields right after the start, which only the snapshot may hide
        changed = dataclasses.replace(garbage_cfg, step=cfg.step)
        for n in range(length):
            live = cfg if n < 4 else changed
            self.sample(live, 1, 1 if (sync_pulse and n == settle) else 0, profile[n])
        self.idle(GAP, garbage_cfg)
        self.sweeps.append((name, cfg, begin, start, len(self.cycles)))


def loop_byte(cfg):
    return ((cfg.ki & 0xF) << 4) | (cfg.kp & 0xF)


def build(seed):
    stimulus = Stimulus(seed)
    garbage = model.Config(offset_i=0x5A5A, offset_q=-0x3C3C, gain_i=0x1234, gain_q=0xFEDC,
                           kp=9, ki=1, init_inc=0xDEADBEEF, step=0)

    # Settle the loop at the initial increment, then chirp
    chirp = model.Config(offset_i=1200, offset_q=-800, gain_i=0x4000, gain_q=0x4100, kp=2, ki=6,
                         init_inc=int(0.050 * TURN), step=int(0.070 * TURN))
    stimulus.sweep("chirp", chirp, "chirp", 600, 2200, True, garbage)

    # Cross the step and go negative, with other offsets so that sample a needs the live values
    clamp = model.Config(offset_i=-1500, offset_q=2500, gain_i=0x3F00, gain_q=0x4000, kp=2, ki=6,
                         init_inc=int(0.060 * TURN), step=int(0.100 * TURN))
    stimulus.sweep("clamp", clamp, "clamp", 600, 2600, True, garbage)

    # A zero step never lets the sync through, so the sweep gives nothing
    zero = model.Config(offset_i=1200, offset_q=-800, gain_i=0x4000, gain_q=0x4000, kp=2, ki=6,
                        init_inc=int(0.050 * TURN), step=0)
    stimulus.sweep("zero step", zero, "chirp", 600, 1200, True, garbage)

    # Saturate the offset and gain stages, with other loop gains
    saturate = model.Config(offset_i=-9000, offset_q=6000, gain_i=0x6000, gain_q=0x5800, kp=3, ki=7,
                            init_inc=int(0.031 * TURN), step=int(0.045 * TURN))
    stimulus.sweep("saturate", saturate, "wobble", 700, 1800, True, garbage)
    return stimulus


def column(cycles, name, lo, hi):
    return [cycle[name] for cycle in cycles[lo:hi]]


def expect(stimulus):
    cycles = stimulus.cycles
    total = len(cycles)
    timing = [dict(strobe=0, flush=0, first=0, mu=0, x=0, y=0, high=0, low=0) for _ in range(total + 64)]
    tracking = [dict(active=0, sync=0, start=0, increment=0) for _ in range(total + 64)]
    flags = [0] * total
    summary = []

    for name, cfg, begin, start, end_of_slice in stimulus.sweeps:
        active = column(cycles, "active", begin, end_of_slice)
        sync = column(cycles, "sync", begin, end_of_slice)
        result = model.simulate_sweep(cfg, column(cycles, "adc_x", begin, end_of_slice),
                                      column(cycles, "adc_y", begin, end_of_slice),
                                      column(cycles, "adc_i", begin, end_of_slice),
                                      column(cycles, "adc_q", begin, end_of_slice), active, sync)
        a = begin + result.start
        e = begin + result.end
        s = None if result.sync is None else begin + result.sync
        if a != start:
            raise RuntimeError(f"{name}: the model starts at {a}, the stimulus at {start}")

        # Sequencer flags of each sample
        for n in range(a, e + 1):
            flags[n] |= 1
        flags[a] |= 2
        if s is not None:
            flags[s] |= 4

        # Increments of the tracking unit
        for index, f in enumerate(result.increments):
            entry = tracking[a + index + INCREMENT_LATENCY]
            entry.update(active=1, start=int(index == 0), sync=int(s == a + index), increment=f)

        # Strobes with their taps, then the flush entries
        for index, strobe in enumerate(result.strobes):
            n = begin + strobe.n
            x = [cycles[m]["adc_x"] * 4 for m in (n + 1, n, n - 1, n - 2)]
            y = [cycles[m]["adc_y"] * 4 for m in (n + 1, n, n - 1, n - 2)]
            timing[n + STROBE_LATENCY].update(strobe=1, first=int(index == 0), mu=strobe.mu,
                                              x=pack_taps(x), y=pack_taps(y))
        if s is not None:
            for n in range(e + 1, e + 1 + FLUSH_ENTRIES):
                timing[n + STROBE_LATENCY]["flush"] = 1

        # Clamp events of the counted samples
        highs = 0
        lows = 0
        if s is not None:
            for n in range(s + 1, e + 1):
                _, high, low = model.clamp(result.increments[n - a], cfg.step & model.MASK32)
                timing[n + CLAMP_LATENCY]["high"] = int(high)
                timing[n + CLAMP_LATENCY]["low"] = int(low)
                highs += int(high)
                lows += int(low)
        summary.append(f"{name}: samples {a} to {e}, sync {s}, {len(result.strobes)} strobes, "
                       f"{highs} high and {lows} low clamps")

    return timing, tracking, flags, summary


def pack_taps(samples):
    value = 0
    for sample in reversed(samples):
        value = (value << 16) | (sample & 0xFFFF)
    return value


def main():
    out_dir = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out_dir.mkdir(parents=True, exist_ok=True)

    stimulus = build(seed)
    timing, tracking, flags, summary = expect(stimulus)

    # Write one word per cycle
    with open(out_dir / "stimulus.hex", "w") as handle:
        for cycle, flag in zip(stimulus.cycles, flags):
            cfg = cycle["cfg"]
            fields = [
                (cfg.step, 32), (cfg.init_inc, 32), (loop_byte(cfg), 8),
                (cfg.gain_q, 16), (cfg.gain_i, 16), (cfg.offset_q, 16), (cfg.offset_i, 16),
                (flag, 4),
                (cycle["adc_y"], 16), (cycle["adc_x"], 16), (cycle["adc_q"], 16), (cycle["adc_i"], 16),
            ]
            handle.write(f"{pack(fields):051x}\n")

    with open(out_dir / "expect_timing.hex", "w") as handle:
        for entry in timing:
            fields = [
                ((entry["low"] << 3) | (entry["high"] << 2) | (entry["flush"] << 1) | entry["strobe"], 4),
                (entry["first"], 4), (entry["mu"], 12), (entry["x"], 64), (entry["y"], 64),
            ]
            handle.write(f"{pack(fields):037x}\n")

    with open(out_dir / "expect_tracking.hex", "w") as handle:
        for entry in tracking:
            fields = [((entry["start"] << 2) | (entry["sync"] << 1) | entry["active"], 4),
                      (entry["increment"], 36)]
            handle.write(f"{pack(fields):010x}\n")

    with open(out_dir / "length.hex", "w") as handle:
        handle.write(f"{len(stimulus.cycles):08x}\n")

    for line in summary:
        print(f"vectors: {line}")
    print(f"vectors: {len(stimulus.cycles)} cycles written to {out_dir}")


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


if __name__ == "__main__":
    main()
