# Chios-OFDR reference model

import math
from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional

import numpy as np

FFT_SIZE = 512
FRAME_STROBES = 1024
FRAME_SPACING = 256

MASK32 = (1 << 32) - 1


# Number formats

def _wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def to_signed16(value):
    return _wrap(int(value), 16)


def sat16(value):
    return np.clip(value, -32768, 32767)


def _out(value):
    if np.ndim(value) == 0:
        return int(value)
    return np.asarray(value, dtype=np.int64)


def _array(value):
    return np.asarray(value, dtype=np.int64)


def rev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REV8 = np.array([rev(index, 8) for index in range(256)], dtype=np.int64)
REV9 = np.array([rev(index, 9) for index in range(512)], dtype=np.int64)


# Configuration

@dataclass
class Config:
    # Engines of the block, 2 or 1 for the single-engine derivative
    fft_engines: int = 2
    offset_i: int = 0
    offset_q: int = 0
    gain_i: int = 0x4000
    gain_q: int = 0x4000
    kp: int = 2
    ki: int = 6
    init_inc: int = 0
    step: int = 0
    frame_limit: int = 0
    # The window memory has no reset value. Zeros make a forgotten load show up as empty spectra.
    window: List[int] = field(default_factory=lambda: [0] * FRAME_STROBES)

    def window_words(self):
        if len(self.window) != FRAME_STROBES:
            raise ValueError("the window needs 1024 coefficients")
        return [(self.window[n] & 0xFFFF) | ((self.window[n + 512] & 0xFFFF) << 16)
                for n in range(512)]

    def loop_word(self):
        return ((self.ki & 0xF) << 8) | (self.kp & 0xF)

    def register_writes(self):
        return [
            (0x008, self.offset_i & 0xFFFF),
            (0x00C, self.offset_q & 0xFFFF),
            (0x010, self.gain_i & 0xFFFF),
            (0x014, self.gain_q & 0xFFFF),
            (0x018, self.loop_word()),
            (0x01C, self.init_inc & MASK32),
            (0x020, self.step & MASK32),
            (0x024, self.frame_limit & 0xFFF),
        ]


def hann_window():
    return [int(math.floor(65535 * math.sin(math.pi * (n + 0.5) / FRAME_STROBES) ** 2 + 0.5))
            for n in range(FRAME_STROBES)]


# Offset and gain

def offset_gain(adc, offset, gain):
    adc = _array(adc)
    offset = _wrap(_array(offset), 16)
    gain = _array(gain) & 0xFFFF
    difference = sat16(adc * 4 - offset)
    product = difference * gain
    return _out(sat16((product + 8192) >> 14))


# CORDIC

def _cordic_angles():
    angles = [int(math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
              for i in range(16)]
    expected = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                652, 326, 163, 81, 41, 20, 10, 5]
    if angles != expected:
        raise RuntimeError("CORDIC angle table differs from the specification")
    return angles


CORDIC_ANGLES = _cordic_angles()


def cordic(ic, qc):
    ic = _array(ic)
    qc = _array(qc)

    # Pre-rotate the left half-plane
    negative = ic < 0
    x = np.where(negative, -ic, ic)
    y = np.where(negative, -qc, qc)
    z = np.where(negative, 0x80000, 0)

    # Vector towards the x axis
    for i, angle in enumerate(CORDIC_ANGLES):
        upper = y >= 0
        x_next = np.where(upper, x + (y >> i), x - (y >> i))
        y_next = np.where(upper, y - (x >> i), y + (x >> i))
        z_next = np.where(upper, z + angle, z - angle)
        x = _wrap(x_next, 18)
        y = _wrap(y_next, 18)
        z = z_next & 0xFFFFF

    return _out(((z + 8) >> 4) & 0xFFFF)


def phase_difference(theta, previous):
    return _out(_wrap(_array(theta) - _array(previous), 16))


# Tracking loop

class TrackingLoop:
    def __init__(self, cfg):
        self.kp = cfg.kp & 0xF
        self.ki = cfg.ki & 0xF
        self.init_inc = cfg.init_inc & MASK32
        self.prime()

    def prime(self):
        self.error = 0
        self.integrator = self.init_inc
        self.output = self.init_inc
        return self.output

    def step(self, dtheta):
        drive = int(dtheta) * 65536
        integrator = _wrap(self.integrator + (self.error >> self.ki), 36)
        error = _wrap(self.error + drive - self.output, 36)
        output = _wrap(integrator + (error >> self.kp), 36)
        self.integrator = integrator
        self.error = error
        self.output = output
        return output


# Timing unit

def clamp(f, step):
    if f < 0:
        return 0, False, True
    if f > step - 1:
        return step - 1, True, False
    return f, False, False


def divide(acc, inc):
    # A restoring divider returns all ones for a zero divisor.
    if inc == 0:
        return 4095
    return min(4095, (acc << 12) // inc)


# Farrow resampler

def farrow_terms(xm, x0, x1, x2, t):
    xm = _array(xm)
    x0 = _array(x0)
    x1 = _array(x1)
    x2 = _array(x2)
    t = _array(t)
    k3 = -xm + 3 * x0 - 3 * x1 + x2
    k2 = 3 * xm - 6 * x0 + 3 * x1
    k1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    h2 = k2 + ((k3 * t) >> 12)
    h1 = k1 + ((h2 * t) >> 12)
    h0 = (h1 * t) >> 12
    r = sat16(x0 + ((h0 * 10923 + 32768) >> 16))
    return k3, k2, k1, h2, h1, h0, r


def farrow(xm, x0, x1, x2, t):
    return _out(farrow_terms(xm, x0, x1, x2, t)[-1])


# Window fold

def _fold_part(w_lo, w_hi, old, new):
    return sat16((w_lo * old + w_hi * new + 32768) >> 16)


def fold(w_lo, w_hi, s_old, s_new):
    w_lo = _array(w_lo) & 0xFFFF
    w_hi = _array(w_hi) & 0xFFFF
    real = _fold_part(w_lo, w_hi, _array(s_old[0]), _array(s_new[0]))
    imaginary = _fold_part(w_lo, w_hi, _array(s_old[1]), _array(s_new[1]))
    return _out(real), _out(imaginary)


# Twiddles

def twiddle(k):
    angle = 2 * math.pi * k / FFT_SIZE
    return (int(math.floor(32768 * math.cos(angle) + 0.5)),
            int(math.floor(32768 * math.sin(angle) + 0.5)))


TWIDDLE_COS = np.array([twiddle(k)[0] for k in range(256)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(k)[1] for k in range(256)], dtype=np.int64)


def rotate(d_re, d_im, k):
    d_re = _array(d_re)
    d_im = _array(d_im)
    k = _array(k)
    c = TWIDDLE_COS[k]
    s = TWIDDLE_SIN[k]
    re = sat16((d_re * c + d_im * s + 16384) >> 15)
    im = sat16((d_im * c - d_re * s + 16384) >> 15)

    # Bypass the multipliers at k = 0 and k = 128
    re = np.where(k == 0, d_re, np.where(k == 128, d_im, re))
    im = np.where(k == 0, d_im, np.where(k == 128, sat16(-d_re), im))
    return _out(re), _out(im)


# FFT engine

def fft_stage(re, im, m):
    length = FFT_SIZE >> (m - 1)
    half = length // 2
    re = _array(re).reshape(-1, length)
    im = _array(im).reshape(-1, length)
    a_re, b_re = re[:, :half], re[:, half:]
    a_im, b_im = im[:, :half], im[:, half:]

    top_re = (a_re + b_re + 1) >> 1
    top_im = (a_im + b_im + 1) >> 1
    bottom_re = sat16((a_re - b_re + 1) >> 1)
    bottom_im = sat16((a_im - b_im + 1) >> 1)

    k = np.broadcast_to(np.arange(half, dtype=np.int64) << (m - 1), bottom_re.shape)
    bottom_re, bottom_im = rotate(bottom_re, bottom_im, k)

    out_re = np.concatenate([top_re, _array(bottom_re)], axis=1).reshape(-1)
    out_im = np.concatenate([top_im, _array(bottom_im)], axis=1).reshape(-1)
    return out_re, out_im


def fft_arrays(re, im):
    re = _array(re)
    im = _array(im)
    for m in range(1, 10):
        re, im = fft_stage(re, im, m)

    # Undo the bit-reversed output order
    return re[REV9], im[REV9]


def fft_engine(u):
    u = _array(u).reshape(FFT_SIZE, 2)
    re, im = fft_arrays(u[:, 0], u[:, 1])
    return list(zip(re.tolist(), im.tolist()))


# Result words and readout

def _pack(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def result_words(Z):
    words = []
    for j in range(256):
        low = Z[REV8[j]]
        high = Z[REV8[j] + 256]
        words.append(_pack(*low) | (_pack(*high) << 32))
    return words


def beat_order():
    words = [0, 1]
    for q in range(1, 8):
        for r in range(1 << (q - 1)):
            words.append((1 << q) + r)
            words.append((1 << (q + 1)) - 1 - r)
    return [(j, int(REV8[j])) for j in words]


def separate(Z, k):
    if k == 0:
        return (Z[0][0], Z[256][0]), (Z[0][1], Z[256][1])
    a, b = Z[k]
    c, d = Z[FFT_SIZE - k]
    x = (int(sat16((a + c + 1) >> 1)), int(sat16((b - d + 1) >> 1)))
    y = (int(sat16((b + d + 1) >> 1)), int(sat16((c - a + 1) >> 1)))
    return x, y


def beat_value(Z, k):
    x, y = separate(Z, k)
    return _pack(*x) | (_pack(*y) << 32)


def readout_beats(Z):
    return [beat_value(Z, k) for _, k in beat_order()]


def unpack_beat(beat):
    fields = [to_signed16((beat >> shift) & 0xFFFF) for shift in (0, 16, 32, 48)]
    return (fields[0], fields[1]), (fields[2], fields[3])


# Throughput figure

def samples_per_frame(frame_numbers):
    numbers = sorted(set(frame_numbers))
    if len(numbers) < 2:
        raise ValueError("the figure needs at least two delivered frames")
    return FRAME_SPACING * (numbers[-1] - numbers[0]) / (len(numbers) - 1)


# Sweep

class Strobe(NamedTuple):
    n: int
    inc: int
    acc: int
    mu: int


class Frame(NamedTuple):
    number: int
    u: list
    Z: list
    beats: list


@dataclass
class SweepResult:
    # Sample numbers index the stimulus arrays, and phases and increments start at sample a
    start: Optional[int] = None
    sync: Optional[int] = None
    end: Optional[int] = None
    phases: list = field(default_factory=list)
    increments: list = field(default_factory=list)
    strobes: List[Strobe] = field(default_factory=list)
    rx: list = field(default_factory=list)
    ry: list = field(default_factory=list)
    clamp_high: bool = False
    clamp_low: bool = False
    zero_step: bool = False
    frames: dict = field(default_factory=dict)
    incomplete_frames: list = field(default_factory=list)
    limited_frames: list = field(default_factory=list)

    @property
    def strobe_count(self):
        return len(self.strobes)

    @property
    def T(self):
        return len(self.strobes)


def _find_start(sweep_active, enable):
    # Sample 0 has no earlier low sample, because the previous-level registers reset to 1
    for n in range(1, len(sweep_active)):
        if sweep_active[n] and not sweep_active[n - 1] and enable[n]:
            return n
    return None


def _find_end(sweep_active, enable, start):
    for n in range(start + 1, len(sweep_active)):
        if not (sweep_active[n] and enable[n]):
            return n - 1
    raise ValueError("sweep_active must fall before the stimulus ends")


def _frames(cfg, rx, ry, result):
    total = len(rx)
    if total == 0:
        return
    window = _array(cfg.window) & 0xFFFF
    if window.size != FRAME_STROBES:
        raise ValueError("the window needs 1024 coefficients")
    s_re = _array(rx)
    s_im = _array(ry)
    limit = cfg.frame_limit & 0xFFF

    for number in range((total - 1) // FRAME_SPACING + 1):
        first = FRAME_SPACING * number
        if first + FRAME_STROBES - 1 >= total:
            result.incomplete_frames.append(number)
            continue
        if limit and number >= limit:
            result.limited_frames.append(number)
            continue

        old = slice(first, first + 512)
        new = slice(first + 512, first + 1024)
        u_re, u_im = fold(window[:512], window[512:],
                          (s_re[old], s_im[old]), (s_re[new], s_im[new]))
        z_re, z_im = fft_arrays(u_re, u_im)
        u = list(zip(u_re.tolist(), u_im.tolist()))
        Z = list(zip(z_re.tolist(), z_im.tolist()))
        result.frames[number] = Frame(number, u, Z, readout_beats(Z))


def simulate_sweep(cfg, adc_x, adc_y, adc_i, adc_q, sweep_active, sweep_sync, enable=None):
    adc_x = _array(adc_x)
    adc_y = _array(adc_y)
    adc_i = _array(adc_i)
    adc_q = _array(adc_q)
    sweep_active = _array(sweep_active)
    sweep_sync = _array(sweep_sync)
    cycles = len(sweep_active)
    if enable is None:
        enable = np.ones(cycles, dtype=np.int64)
    enable = _array(enable)
    for name, values in (("adc_x", adc_x), ("adc_y", adc_y), ("adc_i", adc_i),
                         ("adc_q", adc_q), ("sweep_sync", sweep_sync), ("enable", enable)):
        if len(values) != cycles:
            raise ValueError(f"{name} has {len(values)} cycles, sweep_active has {cycles}")

    if cfg.fft_engines not in (1, 2):
        raise ValueError(f"the block has 1 or 2 FFT engines, not {cfg.fft_engines}")

    result = SweepResult()
    start = _find_start(sweep_active, enable)
    if start is None:
        return result
    end = _find_end(sweep_active, enable, start)
    result.start = start
    result.end = end

    # Take the phase of every sample of the sweep
    span = slice(start, end + 1)
    ic = offset_gain(adc_i[span], cfg.offset_i, cfg.gain_i)
    qc = offset_gain(adc_q[span], cfg.offset_q, cfg.gain_q)
    theta = _array(cordic(ic, qc))
    dtheta = _array(phase_difference(theta[1:], theta[:-1])).tolist()
    result.phases = theta.tolist()

    # Pick the sync pulse
    pulses = [n for n in range(start, end + 1) if sweep_sync[n]]
    if pulses and cfg.step & MASK32 == 0:
        result.zero_step = True
    elif pulses:
        result.sync = pulses[0]
    sync = result.sync
    step = cfg.step & MASK32

    # Run the tracking loop and the accumulator
    loop = TrackingLoop(cfg)
    increments = [loop.output]
    acc = 0
    for n in range(start + 1, end + 1):
        f = loop.step(dtheta[n - start - 1])
        increments.append(f)
        if sync is None or n <= sync:
            continue
        inc, high, low = clamp(f, step)
        result.clamp_high |= high
        result.clamp_low |= low
        total = acc + inc
        if total >= step:
            acc = total - step
            result.strobes.append(Strobe(n, inc, acc, divide(acc, inc)))
        else:
            acc = total
    result.increments = increments

    # Resample both beat channels
    if result.strobes:
        n = _array([strobe.n for strobe in result.strobes])
        mu = _array([strobe.mu for strobe in result.strobes])
        if n[-1] + 1 >= cycles:
            raise ValueError("the last strobe needs x[n+1], so extend the stimulus")
        if n[0] < 2:
            raise ValueError("the first strobe needs x[n-2]")
        x = adc_x * 4
        y = adc_y * 4
        result.rx = _array(farrow(x[n + 1], x[n], x[n - 1], x[n - 2], mu)).tolist()
        result.ry = _array(farrow(y[n + 1], y[n], y[n - 1], y[n - 2], mu)).tolist()

    _frames(cfg, result.rx, result.ry, result)

    # Keep engine A's even frames alone with one engine, since engine B's odd frames do not exist
    if cfg.fft_engines == 1:
        for name, numbers in list(vars(result).items()):
            if name.endswith("_frames"):
                setattr(result, name, [number for number in numbers if number % 2 == 0])
        result.frames = {number: frame for number, frame in result.frames.items() if number % 2 == 0}
    return result
